// Carrier copy of one far clock domain, loaded and read back by request and acknowledge.
module carrier_cell (
  input  logic       ctl_clk,
  input  logic       ctl_rst_n,
  input  logic       send_valid,
  output logic       send_ready,
  input  logic       send_load,          // 0 reads the copy back without changing it
  input  logic [5:0] send_value,
  output logic       answer_valid,       // one cycle
  output logic [5:0] answer_copy,        // the copy after the request
  output logic       far_up,             // far side out of reset, as seen on ctl_clk

  input  logic       far_clk,
  input  logic       far_rst_n,
  output logic [5:0] copy
);

  // RESETS
  // Either side's reset clears both toggles, so a request cut short is never carried out
  // later. The copy itself has no reset.
  logic both_n;
  logic ctl_live_n;
  logic far_live_n;

  assign both_n = ctl_rst_n & far_rst_n;

  reset_sync u_ctl_rst (.clk(ctl_clk), .arst_n(both_n), .rst_n(ctl_live_n));
  reset_sync u_far_rst (.clk(far_clk), .arst_n(both_n), .rst_n(far_live_n));

  // CONTROL SIDE
  logic       req;
  logic       ack;                       // far side
  logic       ack_sync;
  logic       ack_seen;
  logic [6:0] req_held;                  // load, value
  logic [5:0] answer_held;

  cdc_sync u_ack (.clk(ctl_clk), .rst_n(ctl_live_n), .d(ack), .q(ack_sync));
  cdc_sync u_up  (.clk(ctl_clk), .rst_n(ctl_live_n), .d(far_live_n), .q(far_up));

  assign send_ready = ctl_live_n && far_up && req == ack_sync && ack_seen == ack_sync;

  always_ff @(posedge ctl_clk or negedge ctl_live_n)
    if (!ctl_live_n) begin
      req          <= 1'b0;
      req_held     <= '0;
      ack_seen     <= 1'b0;
      answer_valid <= 1'b0;
      answer_copy  <= '0;
    end else begin
      answer_valid <= 1'b0;

      if (send_valid && send_ready) begin
        req      <= ~req;
        req_held <= {send_load, send_value};
      end

      // answer_held was set two far clocks before ack moved
      if (ack_sync != ack_seen) begin
        ack_seen     <= ack_sync;
        answer_valid <= 1'b1;
        answer_copy  <= answer_held;
      end
    end

  // FAR SIDE
  logic       req_sync;
  logic       pending;
  logic [6:0] request;

  cdc_sync u_req (.clk(far_clk), .rst_n(far_live_n), .d(req), .q(req_sync));

  always_ff @(posedge far_clk or negedge far_live_n)
    if (!far_live_n) begin
      ack         <= 1'b0;
      pending     <= 1'b0;
      request     <= '0;
      answer_held <= '0;
    end else begin
      pending <= 1'b0;

      // req_held is steady for two far clocks before req_sync moves
      if (req_sync != ack && !pending) begin
        pending <= 1'b1;
        request <= req_held;
      end

      if (pending) begin
        ack         <= ~ack;
        answer_held <= request[6] ? request[5:0] : copy;
      end
    end

  // COPY
  // The carrier at configuration is the largest one.
  logic [5:0] copy_value = 6'd56;

  always_ff @(posedge far_clk)
    if (pending && request[6]) copy_value <= request[5:0];

  assign copy = copy_value;

endmodule
