// Marker time kept on another clock from copies of the word-clock time base.
module time_copy
  import dl_pkg::*;
  import link_pkg::*;
#(
  parameter int CYCLES_PER_TICK = 4,
  // Phase given to a received copy before the cycle's own count, from the first cycle of
  // the named tick, CYCLES_PER_TICK - 1 to 2 * CYCLES_PER_TICK - 3. The handshake takes
  // three destination edges, so on sclk_r 3 matches the source at the first destination
  // edge after the source edge, and 4 at the last one at or before it. Right markers
  // use 4, which centres them on the left ones.
  parameter int LOAD_PHASE      = 4,
  // The right framers' copy also carries the carrier and gates the framers' start
  parameter bit FRAMERS         = 1'b0
) (
  input  logic       src_clk,
  input  logic       src_rst_n,
  input  logic       copy_send,
  input  logic       copy_slot,
  input  time_copy_t copy_data,
  input  logic [8:0] copy_last,      // last symbol marked at the source, with its valid bit
  input  logic [5:0] copy_nprb,
  input  logic       start_safe,     // a copy sent now lands before the next marker
  input  logic       gate_rst_n,     // framers' reset on the source clock
  input  logic       links_on,       // WORD_CONTROL bit 0, source clock
  output logic       start_gate,     // framers may start, source clock

  input  logic       clk,
  input  logic       rst_n,
  output logic       time_valid,
  output logic       send_enable,
  output logic       sym_start,
  output logic       marker,
  output sym_pos_t   pos,
  output logic       epoch,
  output carrier_t   carrier
);

  localparam int PW = (CYCLES_PER_TICK > 2) ? $clog2(CYCLES_PER_TICK) : 1;

  // A load phase past the tick wraps in the load cycle and lands on LOAD_NEXT
  localparam bit LOAD_WRAPS = (LOAD_PHASE >= CYCLES_PER_TICK);
  localparam int LOAD_BASE  = LOAD_WRAPS ? CYCLES_PER_TICK - 1 : LOAD_PHASE;
  localparam int LOAD_NEXT  = LOAD_WRAPS ? LOAD_PHASE - CYCLES_PER_TICK + 1 : 0;

  // The landing test below uses a registered end-of-symbol flag, which needs a cycle
  // between a load and the next wrap
  if (LOAD_PHASE < CYCLES_PER_TICK - 1 || LOAD_PHASE > 2 * CYCLES_PER_TICK - 3) begin : g_bad_phase
    $error("time_copy: LOAD_PHASE %0d out of range", LOAD_PHASE);
  end

  localparam int NPRB_BITS = FRAMERS ? 6 : 0;
  localparam int LAST_BITS = FRAMERS ? 9 : 0;
  localparam int W         = $bits(time_copy_t) + LAST_BITS + NPRB_BITS;

  logic         pending;
  logic         src_valid;
  logic         src_ready;
  logic [W-1:0] src_word;
  logic         dst_valid;
  logic [W-1:0] dst_word;
  time_copy_t   dst_data;
  logic         ask;
  logic         reopen;
  logic [8:0]   dst_last;

  // SOURCE
  assign src_valid = (pending | copy_send | ask) & copy_slot;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)                  pending <= 1'b0;
    else if (src_valid && src_ready) pending <= 1'b0;
    else if (copy_send || reopen)    pending <= 1'b1;

  cdc_handshake #(.W(W)) u_copy (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_data  (src_word),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_valid (dst_valid),
    .dst_data  (dst_word)
  );

  assign dst_data = dst_word[W-1 -: $bits(time_copy_t)];

  if (FRAMERS) begin : g_framers
    // START GATE
    // After a reset of the framers the left links wait for this gate, and the copies carry
    // the link enable only once it is open. It opens once a copy has reached the right side
    // since the reset and the symbol timing shows no marker near, so the copy that enables
    // the right links lands before the first marker that the left links send.
    logic flight_rst_n;
    logic in_flight;
    logic landed;

    // Reset like the handshake's own source side, so a transfer cut short by either reset
    // is never taken for a completed one
    reset_sync u_flight_rst (.clk(src_clk), .arst_n(src_rst_n & rst_n), .rst_n(flight_rst_n));

    always_ff @(posedge src_clk or negedge flight_rst_n)
      if (!flight_rst_n)               in_flight <= 1'b0;
      else if (src_valid && src_ready) in_flight <= 1'b1;
      else if (src_ready)              in_flight <= 1'b0;

    // Links disabled by the host close the gate as well, so links enabled close to a
    // marker also start on one marker on both sides.
    always_ff @(posedge src_clk or negedge gate_rst_n)
      if (!gate_rst_n) begin
        landed     <= 1'b0;
        start_gate <= 1'b0;
        reopen     <= 1'b0;
      end else if (!links_on) begin
        landed     <= 1'b0;
        start_gate <= 1'b0;
        reopen     <= 1'b0;
      end else begin
        if (in_flight && src_ready) landed <= 1'b1;
        if (landed && start_safe)   start_gate <= 1'b1;
        reopen <= landed && start_safe && !start_gate;
      end

    // Copies asked for by the gate itself go out only while no marker is near, so none of
    // them names the last tick of a symbol.
    assign ask      = !landed && start_safe && !in_flight && links_on;
    assign src_word = {copy_data.valid, copy_data.enable && start_gate, copy_data.epoch, copy_data.pos,
                       copy_last, copy_nprb};
    assign dst_last = dst_word[14:6];

    // CARRIER
    // No reset: the value changes only while the framers are held, and every copy since
    // the hold carries it, the first of them long before the first marker.
    logic [5:0] nprb = 6'(NPRB);

    always_ff @(posedge clk) begin
      if (dst_valid) nprb <= dst_word[5:0];
      carrier <= carrier_tables(nprb);
    end
  end else begin : g_plain
    logic unused;

    assign unused     = &{1'b0, copy_nprb, copy_last, start_safe, gate_rst_n, links_on};
    assign dst_last   = '0;
    assign ask        = 1'b0;
    assign reopen     = 1'b0;
    assign start_gate = 1'b1;
    assign src_word   = copy_data;
    assign carrier    = carrier_tables(6'(NPRB));
  end

  // LOCAL COUNT
  logic [PW-1:0] phase;
  logic [PW-1:0] base_phase;
  sym_pos_t      base_pos;
  sym_pos_t      next_pos;
  logic          wrap;
  logic          valid_next;
  logic          enable_next;
  logic          landing;
  logic          last_ok;
  logic [7:0]    last_abs;
  logic          last_tick;      // pos is on the last tick of its symbol
  logic          repeat_next;    // the symbol after pos was the last one marked
  logic          load_last;
  logic          load_repeat;
  logic          base_epoch;
  logic          fresh;          // no copy loaded since the reset
  logic          take_last;

  assign base_pos    = dst_valid ? dst_data.pos : pos;
  assign base_epoch  = dst_valid ? dst_data.epoch : epoch;
  assign base_phase  = dst_valid ? PW'(LOAD_BASE) : phase;
  assign valid_next  = dst_valid ? dst_data.valid : time_valid;
  assign enable_next = dst_valid ? dst_data.enable : send_enable;
  assign wrap        = (base_phase == PW'(CYCLES_PER_TICK - 1));
  assign next_pos    = wrap ? next_tick(base_pos) : base_pos;

  // Landing test kept off the load mux and next_tick, which set the critical path
  assign load_last   = (dst_data.pos.tick == symbol_ticks(dst_data.pos.symbol) - 11'd1);
  // The right framers' copy takes the last symbol marked from the source with its first
  // copy after a reset of this side alone, so the four links never repeat a symbol that
  // the time base marked while this side was held.
  assign take_last   = FRAMERS && fresh;
  assign load_repeat = take_last ? dst_last[8] && (dst_last[7:0] == dst_data.pos.abs_sym + 8'd1)
                                 : last_ok && (last_abs == dst_data.pos.abs_sym + 8'd1);

  // A copy loaded past its tick that wraps onto a symbol start in the load cycle marks
  // it one cycle late. Showing it in the load cycle would put the load multiplexer and
  // next_tick on the path to the framers.
  assign landing = wrap && valid_next && (dst_valid ? load_last && !load_repeat
                                                    : last_tick && !repeat_next);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase       <= '0;
      pos         <= '0;
      epoch       <= 1'b0;
      time_valid  <= 1'b0;
      send_enable <= 1'b0;
      last_ok     <= 1'b0;
      last_abs    <= '0;
      fresh       <= 1'b1;
      last_tick   <= 1'b0;
      repeat_next <= 1'b0;
      sym_start   <= 1'b0;
      marker      <= 1'b0;
    end else begin
      phase       <= !wrap ? base_phase + PW'(1) : dst_valid ? PW'(LOAD_NEXT) : '0;
      pos         <= next_pos;
      epoch       <= base_epoch;
      time_valid  <= valid_next;
      send_enable <= valid_next && enable_next;

      if (landing) begin
        last_ok  <= 1'b1;
        last_abs <= next_pos.abs_sym;
      end else if (dst_valid && take_last) begin
        last_ok  <= dst_last[8];
        last_abs <= dst_last[7:0];
      end
      if (dst_valid) fresh <= 1'b0;

      last_tick   <= (pos.tick == symbol_ticks(pos.symbol) - 11'd1);
      repeat_next <= last_ok && (last_abs == pos.abs_sym + 8'd1);

      sym_start <= landing;
      marker    <= landing && enable_next;
    end

endmodule
