// Rounding right shift of a layer sum by PRECODE_SHIFT, saturated to 16 bits.
module scale_sat (
  input  logic        clk,
  input  logic [4:0]  shift,
  input  logic [35:0] sum,
  output logic [15:0] result,
  output logic [6:0]  magnitude   // result[14:8] XOR sign, for the compressor exponent
);

  logic [4:0]  shift_in, shift_r, shift_t;
  logic [2:0]  shift_u;
  logic [6:0]  beyond;        // shift_u > j
  logic [35:0] offset;
  logic [35:0] rounded;       // |sum| <= 2^34 and the offset is at most 2^30
  logic [35:0] coarse;
  logic [16:0] fine;          // sign, then bits 15 to 0 of the shifted sum
  logic        in_range;

  // The shift and its rounding offset follow the register value two cycles late.
  always_ff @(posedge clk) begin
    shift_in <= shift;
    shift_r  <= shift_in;
    offset   <= (shift_in == 5'd0) ? '0 : 36'(1) << (shift_in - 5'd1);
  end

  // ROUND HALF UP
  always_ff @(posedge clk) begin
    rounded <= sum + offset;
    shift_t <= shift_r;
  end

  // SHIFT BY 8, 16 OR 24
  always_ff @(posedge clk)
    coarse <= 36'(signed'(rounded) >>> {shift_t[4:3], 3'b000});

  // Every lane keeps its own copy of the last shift and its range mask, which would
  // otherwise be merged into one register whose fanout crosses the die.
  (* keep *)
  always_ff @(posedge clk) begin
    shift_u <= shift_t[2:0];
    for (int j = 0; j < 7; j++) beyond[j] <= shift_t[2:0] > 3'(j);
  end

  // SHIFT BY 0 TO 7 AND RANGE CHECK
  // The range check runs beside the shift, so the saturation stage is a single LUT. The
  // shifted bits 35 to 15 all equal the sign exactly when bits 15 + shift to 34 of coarse
  // do. Bits 22 to 34 always lie in that span, and bit 15 + j only while the shift is at
  // most j.
  always_ff @(posedge clk) begin
    logic [35:0] shifted;
    logic        fits;

    shifted = 36'(signed'(coarse) >>> shift_u);
    fits    = 1'b1;
    for (int i = 15; i < 35; i++)
      if (i < 22) fits &= coarse[i] == coarse[35] || beyond[i - 15];
      else        fits &= coarse[i] == coarse[35];
    fine     <= {shifted[35], shifted[15:0]};
    in_range <= fits;
  end

  // SATURATE
  always_ff @(posedge clk) begin
    result    <= in_range ? fine[15:0] : {fine[16], {15{!fine[16]}}};
    magnitude <= in_range ? fine[14:8] ^ {7{fine[15]}} : '1;
  end

endmodule
