// Eight-layer complex multiply and layer sum for one subcarrier, three multipliers per product.
module subcarrier_mac import dl_pkg::*; (
  input  logic                       clk,
  input  logic                       load,      // take the next quad's data
  input  logic                       high,      // multiplier constants
  input  logic                       low,
  input  logic [NLAYER-1:0][15:0]    re_in,
  input  logic [NLAYER-1:0][15:0]    im_in,
  input  logic [NLAYER-1:0][16:0]    sum_in,
  input  logic [WROW_BITS-1:0]       weights,   // registered weight row
  output logic [35:0]                re_out,
  output logic [35:0]                im_out
);

  // A layer term c*b + d*a reaches +2^31 when all four operands are -32,768, and k1 and
  // k3 reach it too, so the terms take 33 bits and the sums 34, 35 and 36.
  logic [WROW_BITS-1:0]    row;
  logic [NLAYER-1:0][35:0] k1, k2, k3;
  logic [32:0]             re0 [NLAYER];
  logic [32:0]             im0 [NLAYER];
  logic [33:0]             re1 [4];
  logic [33:0]             im1 [4];
  logic [34:0]             re2 [2];
  logic [34:0]             im2 [2];

  // A second register on the way to the multipliers. Synthesis merges the four
  // subcarriers' copies into one.
  always_ff @(posedge clk) row <= weights;

  // PRODUCTS
  for (genvar l = 0; l < NLAYER; l++) begin : g_layer
    logic [15:0] c;
    logic [16:0] d_minus_c;
    logic [16:0] c_plus_d;

    assign c         = row[WLAYER_BITS*l + 49 -: 16];
    assign d_minus_c = row[WLAYER_BITS*l + 33 -: 17];
    assign c_plus_d  = row[WLAYER_BITS*l + 16 -: 17];

    mult18 u_k1 (.clk, .ce_b(load), .high, .low, .a(18'(signed'(c))),         .b(18'(signed'(sum_in[l]))), .p(k1[l]));
    mult18 u_k2 (.clk, .ce_b(load), .high, .low, .a(18'(signed'(d_minus_c))), .b(18'(signed'(re_in[l]))),  .p(k2[l]));
    mult18 u_k3 (.clk, .ce_b(load), .high, .low, .a(18'(signed'(c_plus_d))),  .b(18'(signed'(im_in[l]))),  .p(k3[l]));

    // The products leave the multiplier rows on their own register, which the placer can
    // keep beside the block, before any carry chain.
    logic [32:0] p1, p2, p3;

    always_ff @(posedge clk) begin
      p1     <= k1[l][32:0];
      p2     <= k2[l][32:0];
      p3     <= k3[l][32:0];
      re0[l] <= p1 - p3;
      im0[l] <= p1 + p2;
    end
  end

  // LAYER SUM
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      re1[i] <= 34'(signed'(re0[2*i])) + 34'(signed'(re0[2*i + 1]));
      im1[i] <= 34'(signed'(im0[2*i])) + 34'(signed'(im0[2*i + 1]));
    end
    for (int i = 0; i < 2; i++) begin
      re2[i] <= 35'(signed'(re1[2*i])) + 35'(signed'(re1[2*i + 1]));
      im2[i] <= 35'(signed'(im1[2*i])) + 35'(signed'(im1[2*i + 1]));
    end
    re_out <= 36'(signed'(re2[0])) + 36'(signed'(re2[1]));
    im_out <= 36'(signed'(im2[0])) + 36'(signed'(im2[1]));
  end

endmodule
