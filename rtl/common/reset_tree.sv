// Registered copies of a synchronized reset, one per group of loads.
module reset_tree #(
  parameter int COPIES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [COPIES-1:0]  rst_n_copy
);

  // Every copy asserts with rst_n and releases on the same edge as the others.
  // keep sits on the process, so that synthesis does not merge the copies.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) rst_n_copy[i] <= 1'b0;
      else        rst_n_copy[i] <= 1'b1;
  end

endmodule
