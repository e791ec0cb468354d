// Carrier changes: holds the data path while both far copies of CARRIER_PRBS are loaded.
module carrier_ctl
  import dl_pkg::*;
(
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        write,              // one cycle, CARRIER_PRBS written
  input  logic [31:0] wdata,
  output logic        refused,            // one cycle, the write changed nothing
  output logic        busy,               // change in progress
  output logic        hold,               // data path held, no reset
  output logic [5:0]  target,             // value being set while busy
  output logic [5:0]  buf_seen,           // copies as last answered
  output logic [5:0]  word_seen,

  input  logic        buf_clk,
  input  logic        buf_rst_n,          // register reset of the buffer domain
  output logic [5:0]  buf_copy,
  output carrier_t    buf_carrier,

  input  logic        word_clk,
  input  logic        word_rst_n,         // register reset of the word domain
  output logic [5:0]  word_copy,
  output carrier_t    word_carrier
);

  // FAR COPIES
  logic [1:0]      send_valid;
  logic [1:0]      send_ready;
  logic [1:0]      answer_valid;
  logic [1:0][5:0] answer_copy;
  logic [1:0]      far_up;
  logic [1:0]      want_load;

  carrier_cell u_buf (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .send_valid   (send_valid[0]),
    .send_ready   (send_ready[0]),
    .send_load    (want_load[0]),
    .send_value   (target),
    .answer_valid (answer_valid[0]),
    .answer_copy  (answer_copy[0]),
    .far_up       (far_up[0]),
    .far_clk      (buf_clk),
    .far_rst_n    (buf_rst_n),
    .copy         (buf_copy)
  );

  carrier_cell u_word (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .send_valid   (send_valid[1]),
    .send_ready   (send_ready[1]),
    .send_load    (want_load[1]),
    .send_value   (target),
    .answer_valid (answer_valid[1]),
    .answer_copy  (answer_copy[1]),
    .far_up       (far_up[1]),
    .far_clk      (word_clk),
    .far_rst_n    (word_rst_n),
    .copy         (word_copy)
  );

  // CARRIER TABLES
  // No reset: a copy changes only while the data path is held, and the tables follow it
  // within two clocks, long before the hold ends.
  always_ff @(posedge buf_clk)  buf_carrier  <= carrier_tables(buf_copy);
  always_ff @(posedge word_clk) word_carrier <= carrier_tables(word_copy);

  // SEQUENCER
  // After a control reset both copies are read back. A request lost to a far reset is sent
  // again once that domain is up, and a load may therefore be carried out twice.
  logic       accept;
  logic [1:0] want_query;
  logic [1:0] outstanding;
  logic [1:0] outstanding_load;
  logic       complete;
  logic       write_q;
  logic       value_ok;
  logic [5:0] value_q;

  // A write is judged one cycle late from registered data. The range check of the whole
  // 32-bit word, straight into every register below, set the control clock's worst path.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      write_q  <= 1'b0;
      value_ok <= 1'b0;
      value_q  <= '0;
    end else begin
      write_q  <= write;
      value_ok <= wdata[31:6] == '0 && wdata[5:0] != '0 && wdata[5:0] <= 6'(NPRB);
      value_q  <= wdata[5:0];
    end

  assign accept   = write_q && !busy && value_ok;
  assign refused  = write_q && !accept;
  assign complete = busy && want_load == '0 && outstanding == '0;

  for (genvar d = 0; d < 2; d++) begin : g_send
    assign send_valid[d] = (want_load[d] || want_query[d]) && !outstanding[d];
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      busy             <= 1'b0;
      target           <= '0;
      want_load        <= '0;
      want_query       <= '1;
      outstanding      <= '0;
      outstanding_load <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (send_valid[d] && send_ready[d]) begin
          outstanding[d]      <= 1'b1;
          outstanding_load[d] <= want_load[d];
        end else if (answer_valid[d]) begin
          outstanding[d] <= 1'b0;
          if (outstanding_load[d]) want_load[d]  <= 1'b0;
          else                     want_query[d] <= 1'b0;
        end else if (!far_up[d]) begin
          outstanding[d] <= 1'b0;
        end
      end

      if (accept) begin
        busy       <= 1'b1;
        target     <= value_q;
        want_load  <= '1;
        want_query <= '0;
      end else if (complete) begin
        busy   <= 1'b0;
        target <= '0;
      end
    end

  // HOLD AND READ-BACK
  // Neither has a reset, so a change that a control reset cuts short keeps the data path
  // held until a new change completes, and the last known copies stay readable.
  logic       hold_state = 1'b0;
  logic [5:0] buf_state  = 6'(NPRB);
  logic [5:0] word_state = 6'(NPRB);

  always_ff @(posedge ctl_clk) begin
    if (accept)        hold_state <= 1'b1;
    else if (complete) hold_state <= 1'b0;

    if (answer_valid[0]) buf_state  <= answer_copy[0];
    if (answer_valid[1]) word_state <= answer_copy[1];
  end

  assign hold      = hold_state;
  assign buf_seen  = buf_state;
  assign word_seen = word_state;

endmodule
