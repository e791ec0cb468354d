// Captures the buffer and word domain counters and copies them into a control-domain shadow.
module snapshot #(
  parameter int WAIT_CYCLES = 255     // capture step given up after this many control clocks
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic [1:0]  kept,               // the last snapshot left this domain's shadow as it was

  // capture, index 0 the buffer domain and 1 the word domain
  output logic [1:0]       capture_valid,
  output logic [1:0][1:0]  capture_tag,
  input  logic [1:0]       capture_ready,
  input  logic [1:0]       capture_done,
  input  logic [1:0][1:0]  done_tag,
  input  logic [1:0]       domain_up,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [15:0] request_addr,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_status,

  input  logic [8:0]  shadow_addr,        // 0x3000 + shadow_addr
  output logic [31:0] shadow_data         // two cycles after shadow_addr
);

  typedef enum logic [2:0] {IDLE, CAPTURE, PASS, WALK, FINISH} state_t;

  localparam int TW = $clog2(WAIT_CYCLES + 1);

  state_t        state;
  logic [TW-1:0] timer;
  logic          timed_out;
  logic          fire;
  logic [1:0]    taken;          // captured, and every read so far answered
  logic [1:0]    pending;        // capture not yet complete in the far domain
  logic [1:0]    still_pending;
  logic [1:0][1:0] tag;          // last tag sent to each domain
  logic [1:0]    done;
  logic          domain;
  logic [5:0]    offset;         // counter address less 0x10
  logic          waiting;
  logic          last_read;

  assign busy      = state != IDLE;
  assign timed_out = timer == TW'(WAIT_CYCLES);

  // CAPTURE REQUESTS
  // Both domains are asked in the same cycle, which bounds the distance between their capture
  // edges. A domain in reset is left out. If one is up but its handshake does not come ready,
  // the other is captured alone when the wait runs out.
  assign fire          = state == CAPTURE && (&(capture_ready | ~domain_up) || timed_out);
  assign capture_valid = fire ? (capture_ready & domain_up) : 2'b00;
  assign still_pending = pending & ~done & domain_up;

  // CAPTURE TAGS
  // A far clock that stops in mid-pass and restarts can send the end of an old pass just after
  // the next request. Each request carries a tag, and only a completion with the last tag counts.
  // Two bits, because the end of the pass before last can cross in the cycles after the newest
  // request leaves.
  for (genvar d = 0; d < 2; d++) begin : g_tag
    assign capture_tag[d] = tag[d] + 2'd1;
    assign done[d]        = capture_done[d] && done_tag[d] == tag[d];
  end

  // WALK
  // Counter addresses 0x10 to 0x3F of the buffer domain, then 0x10 to 0x2F of the word domain.
  assign request_valid = state == WALK && taken[domain] && !waiting;
  assign request_addr  = {domain ? 4'h2 : 4'h1, 6'b000000, offset + 6'h10};
  assign last_read     = offset == (domain ? 6'h1F : 6'h2F);

  // SHADOW HALVES
  // Each domain has two halves in the shadow EBR. The walk fills the hidden one, and the halves
  // swap only when every read of the domain succeeded, so a shadow range never mixes two
  // captures. The selection survives a control reset, as the EBR contents do.
  logic [1:0] shown;

  initial shown = 2'b00;

  always_ff @(posedge clk)
    if (state == FINISH) shown <= shown ^ taken;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state   <= IDLE;
      timer   <= '0;
      taken   <= '0;
      pending <= '0;
      tag     <= '0;
      kept    <= '0;
      domain  <= 1'b0;
      offset  <= '0;
      waiting <= 1'b0;
    end else begin
      if (!timed_out) timer <= timer + 1'b1;

      case (state)
        IDLE:
          if (start) begin
            state <= CAPTURE;
            timer <= '0;
          end

        CAPTURE:
          if (fire) begin
            taken   <= capture_valid;
            pending <= capture_valid;
            timer   <= '0;
            for (int d = 0; d < 2; d++)
              if (capture_valid[d]) tag[d] <= capture_tag[d];
            if (capture_valid == 2'b00) begin
              state <= IDLE;
              kept  <= 2'b11;
            end else begin
              state <= PASS;
            end
          end

        // A domain that goes into reset or does not complete in time is dropped.
        PASS: begin
          pending <= still_pending;
          taken   <= taken & domain_up;
          if (timed_out) begin
            pending <= '0;
            taken   <= taken & domain_up & ~still_pending;
          end
          if (still_pending == 2'b00 || timed_out) begin
            state   <= WALK;
            domain  <= 1'b0;
            offset  <= '0;
            waiting <= 1'b0;
          end
        end

        // A failed read drops the rest of its domain.
        WALK:
          if (!taken[domain]) begin
            domain <= 1'b1;
            offset <= '0;
            if (domain) state <= FINISH;
          end else if (request_valid && request_ready) begin
            waiting <= 1'b1;
          end else if (waiting && response_valid) begin
            waiting <= 1'b0;
            offset  <= offset + 1'b1;
            if (response_status != 2'b00) taken[domain] <= 1'b0;
            if (response_status != 2'b00 || last_read) begin
              domain <= 1'b1;
              offset <= '0;
              if (domain) state <= FINISH;
            end
          end

        FINISH: begin
          state <= IDLE;
          kept  <= ~taken;
        end

        default:
          state <= IDLE;
      endcase
    end

  // SHADOW
  (* no_rw_check *)
  logic [31:0] shadow [512];

  // Zero at configuration, as an EBR is. A control reset leaves the copy alone.
  initial
    for (int i = 0; i < 512; i++) shadow[i] = '0;

  always_ff @(posedge clk)
    if (state == WALK && waiting && response_valid && response_status == 2'b00)
      shadow[{domain, !shown[domain], 7'(offset) + 7'h10}] <= response_data;

  // Host addresses 0x80 to 0xFF of each range hold no counter and read as zero. The second
  // register is the EBR's own output register, which takes the EBR clock-to-out delay off the
  // sequencer's path.
  logic [31:0] shadow_word;
  logic        outside;

  always_ff @(posedge clk) begin
    shadow_word <= shadow[{shadow_addr[8], shown[shadow_addr[8]], shadow_addr[6:0]}];
    outside     <= shadow_addr[7];
    shadow_data <= outside ? '0 : shadow_word;
  end

endmodule
