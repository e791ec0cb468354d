// Two-flop synchronizer for level signals.
module cdc_sync #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0,
  parameter bit           RESET = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  (* async_reg = "true" *) logic [W-1:0] meta;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        meta <= INIT;
        q    <= INIT;
      end else begin
        meta <= d;
        q    <= meta;
      end
  end else begin : g_free
    always_ff @(posedge clk) begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
