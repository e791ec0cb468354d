// Host access on the control clock: SPI, the access sequencer, far-domain buses and snapshot.
module host_if #(
  parameter int ANSWER_CYCLES = 64     // far access given up after this many control clocks
) (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        host_sclk,
  input  logic        host_cs_n,
  input  logic        host_mosi,
  output logic        host_miso,
  output logic        host_miso_oe,

  // control-domain registers
  output logic        ctl_req,
  output logic        ctl_write,
  output logic [11:0] ctl_addr,
  output logic [31:0] ctl_wdata,
  input  logic [31:0] ctl_rdata,

  input  logic        snapshot_start,
  output logic        snapshot_busy,
  output logic [1:0]  snapshot_kept,      // buffer, word
  output logic        access_error,       // one cycle per write that was not carried out

  // buffer domain
  input  logic        buf_clk,
  input  logic        buf_rst_n,
  output logic        buf_req,
  output logic        buf_write,
  output logic        buf_snapshot,
  output logic [11:0] buf_addr,
  output logic [31:0] buf_wdata,
  input  logic [31:0] buf_rdata,
  output logic        buf_capture,
  input  logic        buf_captured,

  // word domain
  input  logic        word_clk,
  input  logic        word_rst_n,
  output logic        word_req,
  output logic        word_write,
  output logic        word_snapshot,
  output logic [11:0] word_addr,
  output logic [31:0] word_wdata,
  input  logic [31:0] word_rdata,
  output logic        word_capture,
  input  logic        word_captured
);

  localparam logic [31:0] NO_DATA    = 32'hDEADDEAD;
  localparam logic [1:0]  IN_RESET   = 2'b01;
  localparam logic [1:0]  NO_ANSWER  = 2'b10;

  // SPI
  logic        spi_valid;
  logic        spi_ready;
  logic        spi_write;
  logic [15:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_done;

  // SNAPSHOT
  logic        snap_valid;
  logic        snap_ready;
  logic [15:0] snap_addr;
  logic        snap_done;

  // SEQUENCER RESULT
  logic        done;
  logic [31:0] done_data;
  logic [1:0]  done_status;

  host_spi u_spi (
    .clk             (ctl_clk),
    .rst_n           (ctl_rst_n),
    .sclk_pin        (host_sclk),
    .cs_n_pin        (host_cs_n),
    .mosi_pin        (host_mosi),
    .miso            (host_miso),
    .miso_oe         (host_miso_oe),
    .request_valid   (spi_valid),
    .request_ready   (spi_ready),
    .request_write   (spi_write),
    .request_addr    (spi_addr),
    .request_wdata   (spi_wdata),
    .response_valid  (spi_done),
    .response_data   (done_data),
    .response_status (done_status)
  );

  logic [8:0]  shadow_addr;
  logic [31:0] shadow_data;
  logic [1:0]  capture_valid;
  logic [1:0][1:0] capture_tag;
  logic [1:0]  capture_ready;
  logic [1:0]  capture_done;
  logic [1:0][1:0] done_tag;
  logic [1:0]  far_up;

  snapshot u_snapshot (
    .clk             (ctl_clk),
    .rst_n           (ctl_rst_n),
    .start           (snapshot_start),
    .busy            (snapshot_busy),
    .kept            (snapshot_kept),
    .capture_valid   (capture_valid),
    .capture_tag     (capture_tag),
    .capture_ready   (capture_ready),
    .capture_done    (capture_done),
    .done_tag        (done_tag),
    .domain_up       (far_up),
    .request_valid   (snap_valid),
    .request_ready   (snap_ready),
    .request_addr    (snap_addr),
    .response_valid  (snap_done),
    .response_data   (done_data),
    .response_status (done_status),
    .shadow_addr     (shadow_addr),
    .shadow_data     (shadow_data)
  );

  // FAR PORTS
  logic        issue_valid [2];
  logic        issue_ready [2];
  logic        far_answer  [2];
  logic [31:0] far_data    [2];
  logic        domain_up   [2];

  logic        cur_write;
  logic [15:0] cur_addr;
  logic [31:0] cur_wdata;
  logic        from_spi;

  assign far_up = {domain_up[1], domain_up[0]};

  far_port u_buf (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .issue_valid    (issue_valid[0]),
    .issue_ready    (issue_ready[0]),
    .issue_write    (cur_write),
    .issue_snapshot (!from_spi),
    .issue_addr     (cur_addr[11:0]),
    .issue_wdata    (cur_wdata),
    .response_valid (far_answer[0]),
    .response_data  (far_data[0]),
    .domain_up      (domain_up[0]),
    .capture_valid  (capture_valid[0]),
    .capture_tag    (capture_tag[0]),
    .capture_ready  (capture_ready[0]),
    .capture_done   (capture_done[0]),
    .done_tag       (done_tag[0]),
    .far_clk        (buf_clk),
    .far_rst_n      (buf_rst_n),
    .far_req        (buf_req),
    .far_write      (buf_write),
    .far_snapshot   (buf_snapshot),
    .far_addr       (buf_addr),
    .far_wdata      (buf_wdata),
    .far_rdata      (buf_rdata),
    .far_capture    (buf_capture),
    .far_captured   (buf_captured)
  );

  far_port u_word (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .issue_valid    (issue_valid[1]),
    .issue_ready    (issue_ready[1]),
    .issue_write    (cur_write),
    .issue_snapshot (!from_spi),
    .issue_addr     (cur_addr[11:0]),
    .issue_wdata    (cur_wdata),
    .response_valid (far_answer[1]),
    .response_data  (far_data[1]),
    .domain_up      (domain_up[1]),
    .capture_valid  (capture_valid[1]),
    .capture_tag    (capture_tag[1]),
    .capture_ready  (capture_ready[1]),
    .capture_done   (capture_done[1]),
    .done_tag       (done_tag[1]),
    .far_clk        (word_clk),
    .far_rst_n      (word_rst_n),
    .far_req        (word_req),
    .far_write      (word_write),
    .far_snapshot   (word_snapshot),
    .far_addr       (word_addr),
    .far_wdata      (word_wdata),
    .far_rdata      (word_rdata),
    .far_capture    (word_capture),
    .far_captured   (word_captured)
  );

  // SEQUENCER
  // One access at a time, SPI ahead of the snapshot. A far access ends on its answer, on the
  // domain going into reset, or after ANSWER_CYCLES. An access given up while its request is
  // in the far domain leaves that domain stale, and the next access there waits until the
  // late answer has come back and been dropped.
  typedef enum logic [2:0] {
    IDLE, CTL_REQ, CTL_DATA, SHADOW_REQ, SHADOW_WAIT, SHADOW_DATA, ISSUE, WAIT
  } state_t;

  localparam int TW = $clog2(ANSWER_CYCLES + 1);

  state_t        state;
  logic          domain;
  logic [TW-1:0] timer;
  logic [1:0]    stale;
  logic          timed_out;
  logic          far_down;
  logic          accept;
  logic          accept_spi;

  assign accept_spi = state == IDLE && spi_valid;
  assign accept     = state == IDLE && (spi_valid || snap_valid);
  assign spi_ready  = accept_spi;
  assign snap_ready = state == IDLE && !spi_valid;
  assign timed_out  = timer == TW'(ANSWER_CYCLES - 1);
  assign far_down   = !domain_up[domain];

  assign issue_valid[0] = state == ISSUE && domain == 1'b0 && domain_up[0] && !stale[0];
  assign issue_valid[1] = state == ISSUE && domain == 1'b1 && domain_up[1] && !stale[1];

  assign ctl_req     = state == CTL_REQ;
  assign ctl_write   = cur_write;
  assign ctl_addr    = cur_addr[11:0];
  assign ctl_wdata   = cur_wdata;
  assign shadow_addr = cur_addr[8:0];

  assign spi_done  = done && from_spi;
  assign snap_done = done && !from_spi;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      state        <= IDLE;
      from_spi     <= 1'b0;
      domain       <= 1'b0;
      cur_write    <= 1'b0;
      cur_addr     <= '0;
      cur_wdata    <= '0;
      timer        <= '0;
      stale        <= '0;
      done         <= 1'b0;
      done_data    <= '0;
      done_status  <= '0;
      access_error <= 1'b0;
    end else begin
      done         <= 1'b0;
      access_error <= 1'b0;
      timer        <= timer + 1'b1;

      // late answers
      for (int d = 0; d < 2; d++)
        if (!domain_up[d] || far_answer[d]) stale[d] <= 1'b0;

      case (state)
        IDLE:
          if (accept) begin
            from_spi  <= accept_spi;
            cur_write <= accept_spi ? spi_write : 1'b0;
            cur_addr  <= accept_spi ? spi_addr  : snap_addr;
            cur_wdata <= spi_wdata;
            domain    <= (accept_spi ? spi_addr[13] : snap_addr[13]);
            timer     <= '0;
            case (accept_spi ? spi_addr[15:12] : snap_addr[15:12])
              4'h0:    state <= CTL_REQ;
              4'h1:    state <= ISSUE;
              4'h2:    state <= ISSUE;
              default: state <= SHADOW_REQ;
            endcase
          end

        CTL_REQ:
          state <= CTL_DATA;

        CTL_DATA: begin
          state       <= IDLE;
          done        <= 1'b1;
          done_data   <= ctl_rdata;
          done_status <= '0;
        end

        SHADOW_REQ:
          state <= SHADOW_WAIT;

        SHADOW_WAIT:
          state <= SHADOW_DATA;

        SHADOW_DATA: begin
          state       <= IDLE;
          done        <= 1'b1;
          done_data   <= (cur_addr[15:9] == 7'b0011_000) ? shadow_data : '0;
          done_status <= '0;
        end

        ISSUE:
          if (far_down) begin
            state        <= IDLE;
            done         <= 1'b1;
            done_data    <= NO_DATA;
            done_status  <= IN_RESET;
            access_error <= cur_write;
          end else if (issue_valid[domain] && issue_ready[domain]) begin
            state <= WAIT;
          end else if (timed_out) begin
            state        <= IDLE;
            done         <= 1'b1;
            done_data    <= NO_DATA;
            done_status  <= NO_ANSWER;
            access_error <= cur_write;
          end

        WAIT:
          if (far_answer[domain]) begin
            state       <= IDLE;
            done        <= 1'b1;
            done_data   <= far_data[domain];
            done_status <= '0;
          end else if (far_down) begin
            state        <= IDLE;
            done         <= 1'b1;
            done_data    <= NO_DATA;
            done_status  <= IN_RESET;
            access_error <= cur_write;
          end else if (timed_out) begin
            state         <= IDLE;
            stale[domain] <= 1'b1;
            done          <= 1'b1;
            done_data     <= NO_DATA;
            done_status   <= NO_ANSWER;
            access_error  <= cur_write;
          end

        default:
          state <= IDLE;
      endcase
    end

endmodule
