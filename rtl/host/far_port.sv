// Register bus from the control clock to one far clock domain, one handshake each way.
module far_port (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic        issue_write,
  input  logic        issue_snapshot,     // read the captured counters
  input  logic [11:0] issue_addr,
  input  logic [31:0] issue_wdata,
  output logic        response_valid,     // one cycle
  output logic [31:0] response_data,
  output logic        domain_up,          // far domain out of reset, as seen on ctl_clk
  input  logic        capture_valid,
  input  logic [1:0]  capture_tag,
  output logic        capture_ready,
  output logic        capture_done,       // one cycle, the far domain holds the capture
  output logic [1:0]  done_tag,           // with capture_done, the tag of that capture

  input  logic        far_clk,
  input  logic        far_rst_n,
  output logic        far_req,
  output logic        far_write,
  output logic        far_snapshot,
  output logic [11:0] far_addr,
  output logic [31:0] far_wdata,
  input  logic [31:0] far_rdata,
  output logic        far_capture,        // one cycle
  input  logic        far_captured        // one cycle
);

  // DOMAIN STATE
  // The reset_sync catches a far reset of any length, and the cdc_sync after it gives the
  // sequencer a clean copy. Release is seen five control clocks after the far reset ends.
  logic far_live_ctl;

  reset_sync u_far_live (.clk(ctl_clk), .arst_n(far_rst_n & ctl_rst_n), .rst_n(far_live_ctl));
  cdc_sync u_domain_up (.clk(ctl_clk), .rst_n(ctl_rst_n), .d(far_live_ctl), .q(domain_up));

  // REQUEST
  logic [45:0] request;

  cdc_handshake #(.W(46)) u_request (
    .src_clk   (ctl_clk),
    .src_rst_n (ctl_rst_n),
    .src_valid (issue_valid),
    .src_ready (issue_ready),
    .src_data  ({issue_snapshot, issue_write, issue_addr, issue_wdata}),
    .dst_clk   (far_clk),
    .dst_rst_n (far_rst_n),
    .dst_valid (far_req),
    .dst_data  (request)
  );

  assign {far_snapshot, far_write, far_addr, far_wdata} = request;

  // ANSWER
  // Every request is answered, a write too. The answer waits here if the response handshake
  // is still busy. The hold is cleared by either side's reset, like the handshakes, so an
  // answer from before a reset is never sent after it.
  logic        shim_rst_n;
  logic        answer_due;
  logic        answer_held;
  logic [31:0] held_data;
  logic        answer_valid;
  logic        answer_ready;
  logic [31:0] answer_data;

  reset_sync u_shim_rst (.clk(far_clk), .arst_n(far_rst_n & ctl_rst_n), .rst_n(shim_rst_n));

  assign answer_valid = answer_due || answer_held;
  assign answer_data  = answer_due ? far_rdata : held_data;

  always_ff @(posedge far_clk or negedge shim_rst_n)
    if (!shim_rst_n) begin
      answer_due  <= 1'b0;
      answer_held <= 1'b0;
      held_data   <= '0;
    end else begin
      answer_due <= far_req;
      if (answer_due && !answer_ready) begin
        answer_held <= 1'b1;
        held_data   <= far_rdata;
      end else if (answer_held && answer_ready) begin
        answer_held <= 1'b0;
      end
    end

  cdc_handshake #(.W(32)) u_response (
    .src_clk   (far_clk),
    .src_rst_n (far_rst_n),
    .src_valid (answer_valid),
    .src_ready (answer_ready),
    .src_data  (answer_data),
    .dst_clk   (ctl_clk),
    .dst_rst_n (ctl_rst_n),
    .dst_valid (response_valid),
    .dst_data  (response_data)
  );

  // CAPTURE
  // The request and its completion have handshakes of their own, so the sequencer can start
  // both domains' captures in one cycle while a register access is open.
  logic [1:0] far_tag;
  logic [1:0] counters_tag;           // tag of the capture that the counters hold
  logic       done_ready_unused;

  cdc_handshake #(.W(2)) u_capture (
    .src_clk   (ctl_clk),
    .src_rst_n (ctl_rst_n),
    .src_valid (capture_valid),
    .src_ready (capture_ready),
    .src_data  (capture_tag),
    .dst_clk   (far_clk),
    .dst_rst_n (far_rst_n),
    .dst_valid (far_capture),
    .dst_data  (far_tag)
  );

  // The counters take the capture one edge after far_capture rises, and a pass that ends in
  // that cycle still belongs to the capture before, so the tag moves on the same edge.
  always_ff @(posedge far_clk or negedge shim_rst_n)
    if (!shim_rst_n)      counters_tag <= '0;
    else if (far_capture) counters_tag <= far_tag;

  // A completion that finds the handshake busy is lost, and the sequencer times out.
  cdc_handshake #(.W(2)) u_captured (
    .src_clk   (far_clk),
    .src_rst_n (far_rst_n),
    .src_valid (far_captured),
    .src_ready (done_ready_unused),
    .src_data  (counters_tag),
    .dst_clk   (ctl_clk),
    .dst_rst_n (ctl_rst_n),
    .dst_valid (capture_done),
    .dst_data  (done_tag)
  );

endmodule
