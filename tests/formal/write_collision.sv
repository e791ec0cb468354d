// Flags two granted buffer writes of buf_ctl on one layer and bank in the same cycle.
module write_collision
  import dl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic collision
);

  logic [NPORT-1:0]       valid;
  logic [NPORT-1:0][2:0]  layer;
  logic [NPORT-1:0][12:0] addr;

  // Every other input stays open, and the proof drives it freely.
  buf_ctl u_ctl (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (valid),
    .wr_layer (layer),
    .wr_addr  (addr)
  );

  // BANK KEY AS IN SYM_BUFFERS
  always_comb begin
    collision = 1'b0;
    for (int p = 0; p < NPORT; p++)
      for (int q = p + 1; q < NPORT; q++)
        if (valid[p] && valid[q] && {layer[p], addr[p][1:0]} == {layer[q], addr[q][1:0]})
          collision = 1'b1;
  end

endmodule
