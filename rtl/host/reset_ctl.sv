// Resets of every clock domain of the image.
module reset_ctl #(
  parameter int NPORT = 4
) (
  input  logic             ctl_clk,
  input  logic             pll_a_lock,
  input  logic             pll_b_lock,
  input  logic             ref_lost,          // reference monitor, control clock
  input  logic [5:0]       domain_reset,      // DOMAIN_RESET, control clock
  input  logic             carrier_hold,      // control clock, carrier change

  input  logic [NPORT-1:0] rx_clk,
  input  logic             buf_clk,
  input  logic             word_clk,
  input  logic             sclk_r,

  output logic             ctl_rst_n,
  output logic [NPORT-1:0] rx_rst_n,
  output logic             buf_rst_n,         // registers
  output logic             buf_path_rst_n,    // data path, also held for a carrier change
  output logic             word_rst_n,
  output logic             word_path_rst_n,
  output logic             sclk_r_rst_n,      // right framers and time copy, data path
  output logic             timebase_rst_n,    // word clock, symbol timing counters
  output logic             divider_reset      // both CLKDIVF, active high
);

  // CONTROL CLOCK
  reset_sync u_ctl (.clk(ctl_clk), .arst_n(pll_a_lock), .rst_n(ctl_rst_n));

  // Set once after configuration and never cleared, so a control reset alone does not reach
  // the data path. Every other domain is held from configuration until it is set. The value
  // at configuration comes from the declaration, which has no reset to replace it.
  logic powered = 1'b0;

  always_ff @(posedge ctl_clk)
    if (ctl_rst_n) powered <= 1'b1;

  // RECEIVE PORTS
  for (genvar n = 0; n < NPORT; n++) begin : g_rx
    reset_sync u_rx (.clk(rx_clk[n]), .arst_n(powered && !domain_reset[n]), .rst_n(rx_rst_n[n]));
  end

  // REFERENCE DOMAINS
  // PLL B lock enters without a register so a lock loss resets the domains at once.
  logic reference_ok;

  assign reference_ok = powered && pll_b_lock && !ref_lost;

  // A carrier change holds the data path of both domains and leaves their registers alone
  logic buf_up, word_up;

  assign buf_up  = reference_ok && !domain_reset[4];
  assign word_up = reference_ok && !domain_reset[5];

  reset_sync u_buf       (.clk(buf_clk),  .arst_n(buf_up),                   .rst_n(buf_rst_n));
  reset_sync u_buf_path  (.clk(buf_clk),  .arst_n(buf_up && !carrier_hold),  .rst_n(buf_path_rst_n));
  reset_sync u_word      (.clk(word_clk), .arst_n(word_up),                  .rst_n(word_rst_n));
  reset_sync u_word_path (.clk(word_clk), .arst_n(word_up && !carrier_hold), .rst_n(word_path_rst_n));
  reset_sync u_sclk_r    (.clk(sclk_r),   .arst_n(word_up && !carrier_hold), .rst_n(sclk_r_rst_n));
  reset_sync u_timebase  (.clk(word_clk), .arst_n(reference_ok),             .rst_n(timebase_rst_n));

  // EDGE CLOCK
  // No fabric flop can run on the edge clock, so the dividers' reset is released on the
  // control clock. The dividers stop while it is held, and the word and sclk_r resets can
  // only end once they run again.
  logic dividers_run;

  reset_sync u_dividers (.clk(ctl_clk), .arst_n(reference_ok), .rst_n(dividers_run));

  assign divider_reset = !dividers_run;

endmodule
