// Plain reference of scale_sat: saturation after the shift, in a stage of its own.
module scale_sat_ref (
  input  logic        clk,
  input  logic [4:0]  shift,
  input  logic [35:0] sum,
  output logic [15:0] result,
  output logic [6:0]  magnitude   // result[14:8] XOR sign, for the compressor exponent
);

  logic [4:0]  shift_in, shift_r, shift_t, shift_u;
  logic [35:0] offset;
  logic [35:0] rounded;       // |sum| <= 2^34 and the offset is at most 2^30
  logic [35:0] coarse;
  logic [35:0] fine;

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
  always_ff @(posedge clk) begin
    coarse  <= 36'(signed'(rounded) >>> {shift_t[4:3], 3'b000});
    shift_u <= shift_t;
  end

  // SHIFT BY 0 TO 7
  always_ff @(posedge clk)
    fine <= 36'(signed'(coarse) >>> shift_u[2:0]);

  // SATURATE
  always_ff @(posedge clk) begin
    logic [15:0] value;
    if (fine[35:15] == '0 || fine[35:15] == '1) value = fine[15:0];
    else                                         value = fine[35] ? 16'h8000 : 16'h7FFF;
    result    <= value;
    magnitude <= value[14:8] ^ {7{value[15]}};
  end

endmodule
