// Decompressor for one layer, one buffer word (two subcarriers) per cycle.
module decompress (
  input  logic             clk,
  input  logic [35:0]      word,
  input  logic [2:0]       exponent,
  input  logic             keep,       // lane tag matched, else the PRB reads as zero
  input  logic             load,       // word is a data word of the group
  input  logic             half,       // 0: subcarriers 0 and 1 of the quad, 1: 2 and 3
  output logic [3:0][15:0] re,         // valid two cycles after the second load of a quad
  output logic [3:0][15:0] im,
  output logic [3:0][16:0] sum         // re + im, the data operand of k1
);

  // TAKE THE WORD
  // The buffer word arrives through the bank pick and OR straight from the EBR rows,
  // so it is only masked here and registered as it is.
  logic [35:0] mantissa;   // I(2k), Q(2k), I(2k+1), Q(2k+1)
  logic [2:0]  shift;

  always_ff @(posedge clk) begin
    mantissa <= keep ? word : '0;
    shift    <= exponent;
  end

  // ZONE COPIES AND STAGING
  // Each subcarrier's multipliers sit in a zone of their own on the DSP rows, so each
  // zone takes its own copy of its two mantissas and the shift, which the floorplan
  // places beside the zone. The route from the buffers then ends on a flop, and the
  // shift, the pair sum and the staging register behind it stay inside the zone.
  // keep sits on the processes, because synthesis would otherwise merge the copies of
  // subcarriers that share their source bits.
  for (genvar k = 0; k < 4; k++) begin : g_zone
    logic [20:0]       copy;         // I, Q, shift
    logic              take;         // copy the word registered beside it
    logic signed [8:0] i_part, q_part;
    logic [2:0]        copy_shift;

    // Each zone registers its own load enable. One enable shared by every zone had to
    // reach all four zones from wherever it was placed, and set the array's worst path.
    (* keep *)
    always_ff @(posedge clk) take <= load && half == (k >= 2);

    (* keep *)
    always_ff @(posedge clk)
      if (take)
        copy <= {mantissa[35 - 18*(k%2) -: 18], shift};

    assign i_part     = copy[20:12];
    assign q_part     = copy[11:3];
    assign copy_shift = copy[2:0];

    // Both samples of a subcarrier share the shift, so their sum is the shifted sum
    // of the mantissas and needs no wider adder.
    (* keep *)
    always_ff @(posedge clk) begin
      re[k]  <= 16'(16'(i_part) <<< copy_shift);
      im[k]  <= 16'(16'(q_part) <<< copy_shift);
      sum[k] <= 17'(17'(10'(i_part) + 10'(q_part)) <<< copy_shift);
    end
  end

endmodule
