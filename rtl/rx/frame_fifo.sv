// Store-and-forward frame FIFO from phy_rxc to buf_clk, released one committed frame at a time.
module frame_fifo #(
  parameter int AW         = 11,
  parameter int LEN_W      = 11,
  parameter int LEN_AW     = 5,
  parameter int FLUSH_HOLD = 6
) (
  // RECEIVE SIDE
  input  logic              wclk,
  input  logic              rx_rst_n,
  output logic              fifo_rst_n,
  input  logic              mem_we,
  input  logic [AW-1:0]     mem_waddr,
  input  logic [31:0]       mem_wdata,
  output logic [AW:0]       rd_gray,
  input  logic              len_push,
  input  logic [LEN_W-1:0]  len_data,
  output logic              len_ready,
  output logic [LEN_AW:0]   len_level,
  input  logic              mac_fcs_error,
  input  logic              mac_too_long,
  input  logic              mac_overflow,

  // BUFFER SIDE
  input  logic              rclk,
  input  logic              rrst_n,
  output logic              flush,
  output logic              word_valid,
  output logic [31:0]       word_data,
  output logic              word_first,
  output logic              word_last,
  output logic [LEN_W-1:0]  word_len,
  input  logic              word_take,
  output logic              fcs_error,
  output logic              too_long,
  output logic              overflow
);

  localparam int WORD_W = LEN_W - 1;   // words of the longest frame

  // FLUSH CONTROL
  // The receive side's FIFO state is reset only after the flush has started here, and
  // the flush outlasts that reset by FLUSH_HOLD cycles. The reader therefore never acts on
  // the commit count or event toggles while they fall back to zero.
  logic       rx_live;
  logic [2:0] flush_hold;
  logic       fifo_clear_n;

  cdc_sync u_rx_live (.clk(rclk), .rst_n(rrst_n), .d(rx_rst_n), .q(rx_live));

  assign flush = !rx_live || flush_hold != 3'd0;

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      flush_hold   <= 3'(FLUSH_HOLD);
      fifo_clear_n <= 1'b0;
    end else begin
      if (!rx_live)                flush_hold <= 3'(FLUSH_HOLD);
      else if (flush_hold != 3'd0) flush_hold <= flush_hold - 1'b1;
      fifo_clear_n <= !flush;
    end

  reset_sync u_fifo_rst (.clk(wclk), .arst_n(fifo_clear_n), .rst_n(fifo_rst_n));

  // FRAME LENGTHS
  logic             len_valid;
  logic             len_pop;
  logic [LEN_W-1:0] len_head;

  cdc_fifo #(.W(LEN_W), .AW(LEN_AW)) u_len (
    .wclk(wclk), .wrst_n(fifo_rst_n), .wvalid(len_push), .wready(len_ready), .wdata(len_data),
    .wlevel(len_level),
    .rclk(rclk), .rrst_n(rrst_n), .rvalid(len_valid), .rready(len_pop), .rdata(len_head)
  );

  // WORD MEMORY
  logic [31:0] mem [1 << AW];
  logic [31:0] mem_rdata;
  logic [AW:0] rd_ptr;
  logic        fetch;

  always_ff @(posedge wclk)
    if (mem_we) mem[mem_waddr] <= mem_wdata;

  always_ff @(posedge rclk)
    if (fetch) mem_rdata <= mem[rd_ptr[AW-1:0]];

  // READER
  logic [WORD_W-1:0] words_left;
  logic [LEN_W-1:0]  frame_len;
  logic              first_pending;
  logic              fetch_d1;
  logic              fetch_first;
  logic              fetch_last;
  logic [LEN_W-1:0]  fetch_len;
  logic [2:0]        queue_count;

  assign len_pop = len_valid && words_left == '0;
  assign fetch   = words_left != '0 && !flush && queue_count + 3'(fetch_d1) <= 3'd3;

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      words_left    <= '0;
      frame_len     <= '0;
      first_pending <= 1'b0;
      fetch_d1      <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_last    <= 1'b0;
      fetch_len     <= '0;
      rd_ptr        <= '0;
      rd_gray       <= '0;
    end else begin
      fetch_d1    <= fetch;
      fetch_first <= first_pending;
      fetch_last  <= words_left == WORD_W'(1);
      fetch_len   <= frame_len;

      if (flush) begin
        words_left    <= '0;
        first_pending <= 1'b0;
      end else if (len_pop) begin
        words_left    <= WORD_W'((32'(len_head) + 32'd3) >> 2);
        frame_len     <= len_head;
        first_pending <= 1'b1;
      end else if (fetch) begin
        words_left    <= words_left - 1'b1;
        first_pending <= 1'b0;
      end

      // The pointers go back to zero only once the receive side is held in reset,
      // so its synchronizer never samples the jump.
      if (flush && !fifo_clear_n) begin
        rd_ptr  <= '0;
        rd_gray <= '0;
      end else if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= (rd_ptr + 1'b1) ^ ((rd_ptr + 1'b1) >> 1);
      end
    end

  // WORD QUEUE
  logic [31:0]      queue_data  [4];
  logic             queue_first [4];
  logic             queue_last  [4];
  logic [LEN_W-1:0] queue_len   [4];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic             queue_push;

  assign queue_push = fetch_d1 && !flush;

  always_ff @(posedge rclk)
    if (queue_push) begin
      queue_data[queue_tail]  <= mem_rdata;
      queue_first[queue_tail] <= fetch_first;
      queue_last[queue_tail]  <= fetch_last;
      queue_len[queue_tail]   <= fetch_len;
    end

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (flush) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (word_take)  queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(queue_push) - 3'(word_take);
    end

  assign word_valid = queue_count != 3'd0;
  assign word_data  = queue_data[queue_head];
  assign word_first = queue_first[queue_head];
  assign word_last  = queue_last[queue_head];
  assign word_len   = queue_len[queue_head];

  // RECEIVE EVENTS
  logic fcs_error_sync;
  logic too_long_sync;
  logic overflow_sync;

  cdc_pulse u_fcs_event (.src_clk(wclk), .src_rst_n(fifo_rst_n), .src_pulse(mac_fcs_error),
                         .dst_clk(rclk), .dst_rst_n(rrst_n), .dst_pulse(fcs_error_sync));
  cdc_pulse u_long_event (.src_clk(wclk), .src_rst_n(fifo_rst_n), .src_pulse(mac_too_long),
                          .dst_clk(rclk), .dst_rst_n(rrst_n), .dst_pulse(too_long_sync));
  cdc_pulse u_ovf_event (.src_clk(wclk), .src_rst_n(fifo_rst_n), .src_pulse(mac_overflow),
                         .dst_clk(rclk), .dst_rst_n(rrst_n), .dst_pulse(overflow_sync));

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      fcs_error <= 1'b0;
      too_long  <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      fcs_error <= fcs_error_sync && !flush;
      too_long  <= too_long_sync && !flush;
      overflow  <= overflow_sync && !flush;
    end

endmodule
