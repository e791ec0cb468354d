// Unit testbench of the symbol timing, time copy, link framers and link serializers.
`timescale 1ps / 1ps

module tb_link;

  import dl_pkg::*;
  import link_pkg::*;

  // CLOCKS
  localparam int ECLK_HALF_PS = 2035;
  localparam int WORD_PS      = 4 * ECLK_HALF_PS;

  int   sclk_offset_ps;
  int   quick;
  int   first_case;
  int   prbs_first;
  int   prbs_next;
  int   rule;
  logic eclk     = 1'b0;
  logic word_clk = 1'b0;
  logic eclk_r   = 1'b0;
  logic sclk_r   = 1'b0;

  initial begin
    if (!$value$plusargs("offset=%d", sclk_offset_ps)) sclk_offset_ps = 150;
    if (!$value$plusargs("quick=%d", quick))           quick = 0;
    if (!$value$plusargs("first=%d", first_case))      first_case = 0;
    if (!$value$plusargs("carrier=%d", prbs_first))    prbs_first = NPRB;
    if (!$value$plusargs("carrier_next=%d", prbs_next)) prbs_next = prbs_first;
    if (!$value$plusargs("rule=%d", rule))             rule = 0;
    sclk_offset_ps = sclk_offset_ps % WORD_PS;
  end

  initial forever #(ECLK_HALF_PS) eclk = ~eclk;

  initial begin
    #(ECLK_HALF_PS);
    forever begin
      word_clk = ~word_clk;
      #(2 * ECLK_HALF_PS);
    end
  end

  // The right edge clock and its divider follow the left ones by a fixed offset, so
  // sclk_r rises on an eclk_r rising edge at 0 or 180 degrees to word_clk.
  initial begin
    #1;
    #(ECLK_HALF_PS + (sclk_offset_ps % (2 * ECLK_HALF_PS)) - 1);
    forever begin
      eclk_r = ~eclk_r;
      #(ECLK_HALF_PS);
    end
  end

  initial begin
    #1;
    #(ECLK_HALF_PS + sclk_offset_ps - 1);
    forever begin
      sclk_r = ~sclk_r;
      #(2 * ECLK_HALF_PS);
    end
  end

  // RESETS
  // The host word reset, and the hold of a carrier change, reach the framers on both sides
  // and the right time copy, as in the image. The time base and serializers run on.
  logic tb_rst_n        = 1'b0;
  logic host_word_rst_n = 1'b1;
  logic right_rst_n     = 1'b1;   // framer and time copy on sclk_r only
  logic rst_w;
  logic rst_r;
  logic word_rst_w;
  logic word_rst_r;

  reset_sync u_rst_w    (.clk(word_clk), .arst_n(tb_rst_n), .rst_n(rst_w));
  reset_sync u_rst_r    (.clk(sclk_r),   .arst_n(tb_rst_n), .rst_n(rst_r));
  reset_sync u_word_rst (.clk(word_clk), .arst_n(tb_rst_n & host_word_rst_n), .rst_n(word_rst_w));
  reset_sync u_right_rst (.clk(sclk_r),  .arst_n(tb_rst_n & host_word_rst_n & right_rst_n),
                          .rst_n(word_rst_r));

  // CARRIER
  // The word domain's carrier changes only while the framers are held. The right framer
  // gets it through the time copy.
  int       prbs_now;
  carrier_t word_carrier;
  carrier_t r_carrier;

  initial prbs_now = prbs_first;

  assign word_carrier = carrier_tables(6'(prbs_now));

  function automatic int groups_of(input int prbs);
    return (prbs + 3) / 4;
  endfunction

  function automatic int frame_words(input int prbs);
    return LINK_HDR_WORDS + groups_of(prbs) * LINK_GROUP_WORDS + 2;
  endfunction

  // Least spacing of two sent markers, in ticks of air time and in word clocks at a framer
  function automatic int least_ticks(input int prbs);
    return 2 + 56 * groups_of(prbs) + (groups_of(prbs) + 3) / 4;
  endfunction

  function automatic int least_words(input int prbs);
    return 7 + 224 * groups_of(prbs) + 4 * ((groups_of(prbs) + 3) / 4);
  endfunction

  // DUT
  logic        pps_pin      = 1'b0;
  logic        strobe_pin   = 1'b0;
  logic        pps;
  logic        strobe;
  logic        ref_present  = 1'b1;
  logic        links_enable = 1'b1;
  logic [15:0] output_offset = 16'd2192;
  logic [7:0]  load_frame   = 8'd0;
  logic        load_arm     = 1'b0;
  logic        load_done;

  logic        time_valid;
  logic        send_enable;
  logic        sym_start;
  logic        marker;
  sym_pos_t    pos;
  logic        epoch;
  logic        copy_send;
  logic        copy_slot;
  time_copy_t  copy_data;
  logic [8:0]  copy_last;
  logic        start_safe;
  logic        start_gate;

  logic        r_time_valid;
  logic        r_send_enable;
  logic        r_sym_start;
  logic        r_marker;
  sym_pos_t    r_pos;
  logic        r_epoch;

  logic        fb_valid [2];
  logic [35:0] fb_data [2];
  logic [1:0]  fb_room;
  logic [15:0] link_word [2];
  logic [1:0]  ev_sent;
  logic [1:0]  ev_msched;
  logic [1:0]  ev_mframer;
  logic [1:0]  ev_stale;
  logic [3:0]  pin_data [2];
  logic [1:0]  pin_clk;

  initial begin
    fb_valid[0] = 1'b0;
    fb_valid[1] = 1'b0;
    fb_data[0]  = '0;
    fb_data[1]  = '0;
  end

  cdc_sync #(.W(2)) u_strobe_sync (
    .clk   (word_clk),
    .rst_n (rst_w),
    .d     ({pps_pin, strobe_pin}),
    .q     ({pps, strobe})
  );

  symbol_timing u_timing (
    .clk           (word_clk),
    .rst_n         (rst_w),
    .pps           (pps),
    .strobe        (strobe),
    .ref_present   (ref_present),
    .links_enable  (links_enable),
    .output_offset (output_offset),
    .load_frame    (load_frame),
    .load_arm      (load_arm),
    .load_done     (load_done),
    .time_valid    (time_valid),
    .send_enable   (send_enable),
    .sym_start     (sym_start),
    .marker        (marker),
    .pos           (pos),
    .epoch         (epoch),
    .copy_send     (copy_send),
    .copy_slot     (copy_slot),
    .copy_data     (copy_data),
    .copy_last     (copy_last),
    .start_safe    (start_safe)
  );

  time_copy #(.FRAMERS(1'b1)) u_copy (
    .src_clk     (word_clk),
    .src_rst_n   (rst_w),
    .copy_send   (copy_send),
    .copy_slot   (copy_slot),
    .copy_data   (copy_data),
    .copy_last   (copy_last),
    .copy_nprb   (word_carrier.nprb),
    .start_safe  (start_safe),
    .gate_rst_n  (word_rst_w),
    .links_on    (links_enable),
    .start_gate  (start_gate),
    .clk         (sclk_r),
    .rst_n       (word_rst_r),
    .time_valid  (r_time_valid),
    .send_enable (r_send_enable),
    .sym_start   (r_sym_start),
    .marker      (r_marker),
    .pos         (r_pos),
    .epoch       (r_epoch),
    .carrier     (r_carrier)
  );

  // Framer input stage, as in the data path
  logic     l_sym_start, l_marker, l_send_enable, l_time_valid, l_epoch;
  sym_pos_t l_pos;
  logic     rl_sym_start, rl_marker, rl_send_enable, rl_time_valid, rl_epoch;
  sym_pos_t rl_pos;

  always_ff @(posedge word_clk or negedge word_rst_w)
    if (!word_rst_w) begin
      l_sym_start   <= 1'b0;
      l_marker      <= 1'b0;
      l_send_enable <= 1'b0;
      l_time_valid  <= 1'b0;
      l_epoch       <= 1'b0;
      l_pos         <= '0;
    end else begin
      l_sym_start   <= sym_start;
      l_marker      <= marker;
      l_send_enable <= send_enable && start_gate;
      l_time_valid  <= time_valid;
      l_epoch       <= epoch;
      l_pos         <= pos;
    end

  always_ff @(posedge sclk_r or negedge word_rst_r)
    if (!word_rst_r) begin
      rl_sym_start   <= 1'b0;
      rl_marker      <= 1'b0;
      rl_send_enable <= 1'b0;
      rl_time_valid  <= 1'b0;
      rl_epoch       <= 1'b0;
      rl_pos         <= '0;
    end else begin
      rl_sym_start   <= r_sym_start;
      rl_marker      <= r_marker;
      rl_send_enable <= r_send_enable;
      rl_time_valid  <= r_time_valid;
      rl_epoch       <= r_epoch;
      rl_pos         <= r_pos;
    end

  link_framer #(.LINK(0)) u_framer_left (
    .wr_clk             (word_clk),
    .wr_rst_n           (word_rst_w),
    .fb_valid           (fb_valid[0]),
    .fb_data            (fb_data[0]),
    .fb_room            (fb_room[0]),
    .rd_clk             (word_clk),
    .rd_rst_n           (word_rst_w),
    .sym_start          (l_sym_start),
    .marker             (l_marker),
    .send_enable        (l_send_enable),
    .time_valid         (l_time_valid),
    .epoch              (l_epoch),
    .pos                (l_pos),
    .carrier            (word_carrier),
    .link_word          (link_word[0]),
    .ev_symbol_sent     (ev_sent[0]),
    .ev_muted_scheduler (ev_msched[0]),
    .ev_muted_framer    (ev_mframer[0]),
    .ev_stale           (ev_stale[0])
  );

  link_framer #(.LINK(2)) u_framer_right (
    .wr_clk             (word_clk),
    .wr_rst_n           (word_rst_w),
    .fb_valid           (fb_valid[1]),
    .fb_data            (fb_data[1]),
    .fb_room            (fb_room[1]),
    .rd_clk             (sclk_r),
    .rd_rst_n           (word_rst_r),
    .sym_start          (rl_sym_start),
    .marker             (rl_marker),
    .send_enable        (rl_send_enable),
    .time_valid         (rl_time_valid),
    .epoch              (rl_epoch),
    .pos                (rl_pos),
    .carrier            (r_carrier),
    .link_word          (link_word[1]),
    .ev_symbol_sent     (ev_sent[1]),
    .ev_muted_scheduler (ev_msched[1]),
    .ev_muted_framer    (ev_mframer[1]),
    .ev_stale           (ev_stale[1])
  );

  link_tx u_tx_left (
    .eclk     (eclk),
    .sclk     (word_clk),
    .rst_n    (rst_w),
    .word     (link_word[0]),
    .data_out (pin_data[0]),
    .clk_out  (pin_clk[0])
  );

  link_tx u_tx_right (
    .eclk     (eclk_r),
    .sclk     (sclk_r),
    .rst_n    (rst_r),
    .word     (link_word[1]),
    .data_out (pin_data[1]),
    .clk_out  (pin_clk[1])
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int error_prints = 0;

  int monitor_errors = 0;

  function automatic void report(input string what);
    if (error_prints < 40) $display("FAIL %0t: %s", $time, what);
    error_prints++;
  endfunction

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      report(what);
    end
  endfunction

  // Around a close forward move that a link does not mark on time, the frame checks only
  // record what they see
  bit close_lenient = 0;
  int close_notes   = 0;

  function automatic void judge(input bit ok, input string what);
    if (!close_lenient) begin
      check(ok, what);
    end else if (!ok) begin
      if (close_notes < 40) $display("NOTE %0t: %s", $time, what);
      close_notes++;
    end
  endfunction

  // Cycle monitors count only their mismatches, and are judged once at the end
  function automatic void watch(input bit ok, input string what);
    if (!ok) begin
      monitor_errors++;
      report(what);
    end
  endfunction

  // TIME BASE MODEL
  localparam longint FRAME_TICKS = 307200;
  localparam longint SLOT_TICKS  = 15360;
  localparam longint CONV_CYCLES = 32;
  localparam longint LEAD_TICKS  = 2;

  longint cyc = 0;

  always @(posedge word_clk) cyc <= cyc + 1;

  typedef struct {
    longint c0;          // first cycle of the new timeline, phase 0
    longint air0;        // air tick at c0, counted from the start of frame0
    realtime pin0;       // strobe or 1PPS edge at its pin, tick 0 of frame0
    int     frame0;
    longint offset;
    bit     first;       // the conversion that first makes time valid
    bit     cancelled;
    bit     moves_air;   // a load or strobe, or an offset change that abandoned one
    bit     epoch;
  } timeline_t;

  timeline_t lines[$];
  int        last_abs = -1;

  function automatic longint next_start(input longint m);
    longint fr, b, s, q, cand;
    fr = (m / FRAME_TICKS) * FRAME_TICKS;
    b  = m % FRAME_TICKS;
    s  = b % SLOT_TICKS;
    if (s == 0)    return m;
    if (s <= 1112) return fr + (b / SLOT_TICKS) * SLOT_TICKS + 1112;
    q    = (s - 1112 + 1095) / 1096;
    cand = 1112 + q * 1096;
    return fr + (b / SLOT_TICKS) * SLOT_TICKS + cand;
  endfunction

  function automatic bit is_start(input longint m);
    return next_start(m) == m;
  endfunction

  typedef struct {
    longint cycle;
    int     frame;
    int     slot;
    int     symbol;
    int     abs_sym;
    bit     epoch;
    realtime due;        // marker due at the pads
  } mark_t;

  function automatic mark_t describe(input timeline_t t, input longint m, input longint cycle);
    mark_t  r;
    longint b, s;
    r.cycle   = cycle;
    r.frame   = (t.frame0 + int'(m / FRAME_TICKS)) % 256;
    b         = m % FRAME_TICKS;
    r.slot    = int'(b / SLOT_TICKS);
    s         = b % SLOT_TICKS;
    r.symbol  = (s < 1112) ? 0 : int'(1 + (s - 1112) / 1096);
    r.abs_sym = (r.frame * 280 + r.slot * 14 + r.symbol) % 256;
    r.epoch   = t.epoch;
    r.due     = t.pin0 + real'(m - t.offset) * 4.0 * WORD_PS;
    return r;
  endfunction

  function automatic int active_line(input longint t);
    int best;
    best = -1;
    foreach (lines[i])
      if (!lines[i].cancelled && lines[i].c0 + CONV_CYCLES <= t) best = i;
    return best;
  endfunction

  // Landing of the marker time on a symbol start in cycle t, as the RTL should see it
  function automatic bit model_landing(input longint t, output mark_t mk);
    int        i;
    timeline_t tl;
    longint    k, m;
    i = active_line(t);
    if (i < 0) return 0;
    tl = lines[i];
    if ((t - tl.c0) % 4 != 0) return 0;
    k = (t - tl.c0) / 4;
    m = tl.air0 + k + tl.offset + LEAD_TICKS;
    if (!is_start(m)) return 0;
    if (tl.first && t == tl.c0 + CONV_CYCLES) return 0;
    mk = describe(tl, m, t);
    return 1;
  endfunction

  // Predicted markers, indexed from the first marker after the load
  mark_t  pred[$];
  int     next_index = 0;

  function automatic void predict_from(input int index, input longint from_cycle);
    int        i;
    timeline_t tl;
    longint    k, m, b;
    i = lines.size() - 1;
    while (i >= 0 && lines[i].cancelled) i--;
    if (i < 0) return;
    tl = lines[i];
    k  = (from_cycle - tl.c0 + 3) / 4;
    if (k < CONV_CYCLES / 4) k = CONV_CYCLES / 4;
    if (tl.first && k == CONV_CYCLES / 4) k++;
    m = tl.air0 + k + tl.offset + LEAD_TICKS;
    while (pred.size() > index) void'(pred.pop_back());
    for (int n = 0; n < 400; n++) begin
      b = next_start(m);
      if (!(n == 0 && describe(tl, b, 0).abs_sym == last_abs))
        pred.push_back(describe(tl, b, tl.c0 + 4 * (b - tl.offset - LEAD_TICKS - tl.air0)));
      m = b + 1;
    end
  endfunction

  function automatic longint pred_cycle(input int n);
    if (n >= pred.size()) predict_from(pred.size(), pred[pred.size()-1].cycle + 1);
    return pred[n].cycle;
  endfunction

  function automatic bit pos_ok_at(input longint t);
    foreach (lines[i])
      if (!lines[i].cancelled && lines[i].c0 + CONV_CYCLES <= t) return 1;
    return 0;
  endfunction

  // A realignment in cycle e starts a conversion in the next first cycle of a tick, c0,
  // and one still running is abandoned. A load or strobe restarts the count at phase 2.
  // The epoch toggles when a load or strobe lands away from where the count would be. The
  // count runs on in the restarted phase, so a load is in step when the old marker time is
  // on the loaded tick in the cycle after the load, c0 - 2, whatever its phase.
  localparam longint WRAP_TICKS = 256 * FRAME_TICKS;

  function automatic void add_line(input longint e, input longint c0, input longint air0,
                                   input int frame0, input longint offset, input realtime pin0,
                                   input bit moves_air);
    timeline_t tl;
    timeline_t old;
    bit        in_step;
    int        last;
    tl.moves_air = moves_air;
    foreach (lines[i])
      if (!lines[i].cancelled && lines[i].c0 + CONV_CYCLES > e + 1) begin
        lines[i].cancelled = 1;
        tl.moves_air       = tl.moves_air | lines[i].moves_air;
      end
    last = lines.size() - 1;
    while (last >= 0 && lines[last].cancelled) last--;
    in_step = 0;
    if (last >= 0) begin
      old     = lines[last];
      in_step = (longint'(frame0) * FRAME_TICKS + air0 - 1 + offset) % WRAP_TICKS ==
                (longint'(old.frame0) * FRAME_TICKS + old.air0 + (c0 - 2 - old.c0) / 4 +
                 old.offset) % WRAP_TICKS;
    end
    tl.epoch     = (last >= 0) ? old.epoch : 1'b0;
    if (tl.moves_air && !in_step) tl.epoch = !tl.epoch;
    tl.c0        = c0;
    tl.air0      = air0;
    tl.pin0      = pin0;
    tl.frame0    = frame0;
    tl.offset    = offset;
    tl.first     = !pos_ok_at(c0 + CONV_CYCLES);
    tl.cancelled = 0;
    lines.push_back(tl);
    predict_from(next_index, e + 1);
  endfunction

  // A load or strobe whose conversion, and the right copy after it, are still to land
  function automatic bit air_move_pending(input longint t);
    foreach (lines[i])
      if (!lines[i].cancelled && lines[i].moves_air && lines[i].c0 + CONV_CYCLES + 32 > t)
        return pos_ok_at(t);
    return 0;
  endfunction

  function automatic void air_at(input longint e, output longint air, output int frame);
    int        i;
    timeline_t tl;
    longint    lin;
    i = lines.size() - 1;
    while (i >= 0 && lines[i].cancelled) i--;
    tl    = lines[i];
    lin   = tl.air0 + (e - tl.c0) / 4;
    frame = (tl.frame0 + int'(lin / FRAME_TICKS)) % 256;
    air   = lin % FRAME_TICKS;
  endfunction

  // SCENARIO
  typedef enum int {
    A_DATA, A_MUTE, A_MISS, A_LATE_PART, A_LATE_MUTE, A_LATE_DATA, A_OLD_THEN_DATA
  } action_t;

  typedef enum int {P_ALL, P_B, P_C, P_D, P_NONE} pattern_t;

  localparam int LOAD_FRAME = 37;

  function automatic pattern_t pattern_of(input int n, input int link);
    mark_t mk;
    pattern_t p;
    mk = pred[n];
    if (n <= 17) begin
      unique case (n)
        1, 8, 15:  p = P_B;
        2, 5, 14:  p = P_C;
        3, 12, 16: p = P_D;
        default:   p = P_ALL;
      endcase
    end else if (mk.frame == (LOAD_FRAME + 1) % 256 && mk.slot == 0 && mk.symbol >= 3) begin
      unique case (mk.symbol)
        4:       p = P_B;
        5:       p = P_C;
        default: p = P_ALL;
      endcase
    end else begin
      p = P_NONE;
    end
    if (link == 1) begin
      if (p == P_B)      p = P_D;
      else if (p == P_D) p = P_C;
      else if (p == P_C) p = P_B;
    end
    return p;
  endfunction

  // The last group of the frame's carrier takes the actions given to it first
  function automatic action_t action_of(input int n, input int link, input int g, input int prbs);
    pattern_t p;
    int       last;
    if (rule != 0) return A_DATA;
    p    = pattern_of(n, link);
    last = groups_of(prbs) - 1;
    unique case (p)
      P_B: if (g == last) return A_LATE_DATA;
           else unique case (g)
             2:       return A_MUTE;
             5:       return A_MISS;
             7:       return A_LATE_PART;
             default: return A_DATA;
           endcase
      P_C: if (g == 0 || g == last) return A_MISS;
           else unique case (g)
             4:       return A_LATE_MUTE;
             6:       return A_OLD_THEN_DATA;
             9, 10:   return A_MUTE;
             default: return A_DATA;
           endcase
      P_D: if (g == 0 || g == last) return A_MUTE;
           else unique case (g)
             1:       return A_LATE_PART;
             3:       return A_MISS;
             11:      return A_LATE_MUTE;
             default: return A_DATA;
           endcase
      P_NONE:        return A_MISS;
      default:       return A_DATA;
    endcase
  endfunction

  function automatic logic [15:0] payload_word(input int link, input int abs_sym, input int g,
                                               input int k, input bit entry_epoch);
    logic [31:0] h;
    h = {entry_epoch, 7'(link), 8'(abs_sym), 8'(g), 8'(k)} * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    return h[15:0];
  endfunction

  function automatic logic [35:0] tag_entry(input bit mute, input int abs_sym, input int g,
                                            input bit entry_epoch);
    logic [35:0] t;
    t = {1'b1, mute, 8'(abs_sym), 4'(g), 22'b0};
    t[ENTRY_EPOCH_BIT] = entry_epoch;
    return t;
  endfunction

  // WRITER, standing in for the precode array
  // Each entry carries the epoch of the marker it was written for. Groups in the buffer
  // are also kept in write order for the framer model of the rule runs.
  typedef struct {
    int     abs_sym;
    int     g;
    bit     epoch;
    bit     mute;
    longint tag_cycle;
    longint done;
  } held_t;

  held_t held [2][$];
  bit    group_epoch [2][int];    // epoch of each group's own tag, by n * 16 + g
  int    tags_written [2][int];   // tags of every kind, by n

  function automatic void note_tag(input int link, input int n, input int g, input bit entry_epoch);
    if (!tags_written[link].exists(n)) tags_written[link][n] = 0;
    tags_written[link][n]++;
    if (g >= 0) group_epoch[link][n * 16 + g] = entry_epoch;
  endfunction

  function automatic longint send_cycle(input int n, input int g);
    return pred_cycle(n) + 6 + 225 * g;
  endfunction

  task automatic write_group(input int link, input int abs_sym, input int g, input bit entry_epoch,
                             input int upto, input int from, output bit ok);
    ok = 1;
    for (int j = from; j < upto; j++) begin
      if (!word_rst_w) begin
        ok = 0;
        fb_valid[link] = 1'b0;
        return;
      end
      fb_valid[link] = 1'b1;
      if (j == 0) fb_data[link] = tag_entry(1'b0, abs_sym, g, entry_epoch);
      else        fb_data[link] = {2'b00, payload_word(link, abs_sym, g, 2*(j-1), entry_epoch),
                                    2'b00, payload_word(link, abs_sym, g, 2*(j-1)+1, entry_epoch)};
      @(negedge word_clk);
    end
    fb_valid[link] = 1'b0;
  endtask

  task automatic write_tag(input int link, input int abs_sym, input int g, input bit entry_epoch,
                           output bit ok);
    ok = word_rst_w;
    if (!ok) return;
    fb_valid[link] = 1'b1;
    fb_data[link]  = tag_entry(1'b1, abs_sym, g, entry_epoch);
    @(negedge word_clk);
    fb_valid[link] = 1'b0;
  endtask

  task automatic wait_room(input int link, output bit ok);
    ok = 1;
    while (!fb_room[link]) begin
      if (!word_rst_w) begin
        ok = 0;
        return;
      end
      @(negedge word_clk);
    end
  endtask

  // Nothing is decided while a load or strobe is on its way, as in the buffer domain
  task automatic wait_quiet();
    while (air_move_pending(cyc)) @(negedge word_clk);
  endtask

  task automatic wait_until(input int n, input int g, input int after, output bit ok);
    ok = 1;
    while (cyc < send_cycle(n, g) + after) begin
      if (!word_rst_w) begin
        ok = 0;
        return;
      end
      @(negedge word_clk);
    end
  endtask

  task automatic write_symbol(input int link, input int n, output bit ok);
    action_t act;
    int      abs_sym;
    bit      ep;
    longint  tag_cycle;
    ok = 1;
    // Stay within one symbol of the link, as the array does
    while (cyc + 5000 < pred_cycle(n)) begin
      @(negedge word_clk);
      if (!word_rst_w) begin
        ok = 0;
        return;
      end
    end
    for (int g = 0; g < groups_of(prbs_now) && ok; g++) begin
      act = action_of(n, link, g, prbs_now);
      if (act != A_MISS) wait_quiet();
      abs_sym   = pred[n].abs_sym;
      ep        = pred[n].epoch;
      unique case (act)
        A_DATA: begin
          wait_room(link, ok);
          tag_cycle = cyc;
          if (ok) write_group(link, abs_sym, g, ep, 113, 0, ok);
          if (ok) note_tag(link, n, g, ep);
          if (ok && rule != 0) held[link].push_back('{abs_sym, g, ep, 1'b0, tag_cycle, cyc});
        end
        A_MUTE: begin
          wait_room(link, ok);
          if (ok) write_tag(link, abs_sym, g, ep, ok);
          if (ok) note_tag(link, n, g, ep);
        end
        A_MISS: ;
        A_LATE_PART: begin
          wait_room(link, ok);
          if (ok) write_group(link, abs_sym, g, ep, 51, 0, ok);
          if (ok) note_tag(link, n, g, ep);
          if (ok) wait_until(n, g, 10, ok);
          if (ok) write_group(link, abs_sym, g, ep, 113, 51, ok);
        end
        A_LATE_MUTE: begin
          wait_until(n, g, 10, ok);
          if (ok) wait_room(link, ok);
          if (ok) write_tag(link, pred[n].abs_sym, g, pred[n].epoch, ok);
          if (ok) note_tag(link, n, -1, pred[n].epoch);
        end
        A_LATE_DATA: begin
          wait_until(n, g, 10, ok);
          if (ok) wait_room(link, ok);
          if (ok) write_group(link, pred[n].abs_sym, g, pred[n].epoch, 113, 0, ok);
          if (ok) note_tag(link, n, -1, pred[n].epoch);
        end
        A_OLD_THEN_DATA: begin
          wait_room(link, ok);
          if (ok) write_tag(link, (abs_sym + 253) % 256, 1, ep, ok);
          if (ok) note_tag(link, n, -1, ep);
          if (ok) wait_room(link, ok);
          if (ok) write_group(link, abs_sym, g, ep, 113, 0, ok);
          if (ok) note_tag(link, n, g, ep);
        end
      endcase
    end
  endtask

  int last_symbol = 1 << 30;

  // The writer runs in the main scenario and in the run with moved markers. The other
  // rule runs write their groups from the scenario itself.
  task automatic writer(input int link);
    int n;
    bit ok;
    n = 0;
    while (pred.size() == 0) @(negedge word_clk);
    if (rule > 1) return;
    forever begin
      if (!word_rst_w) begin
        fb_valid[link] = 1'b0;
        while (!word_rst_w) @(negedge word_clk);
        // The reset emptied the framer buffer, which may have held symbols written ahead
        while (n > 0 && pred_cycle(n - 1) > cyc + 1000) n--;
        while (pred_cycle(n) <= cyc + 1000) n++;
      end
      if (n > last_symbol + 1) begin
        @(negedge word_clk);
      end else begin
        write_symbol(link, n, ok);
        if (ok) n++;
      end
    end
  endtask

  initial begin
    fork
      writer(0);
      writer(1);
    join_none
  end

  // Whole groups written by the rule scenarios, in order on each link
  task automatic put_group(input int link, input int abs_sym, input int g, input bit entry_epoch,
                           input bit mute);
    bit     ok;
    longint tag_cycle;
    wait_room(link, ok);
    tag_cycle = cyc;
    if (ok && mute)  write_tag(link, abs_sym, g, entry_epoch, ok);
    if (ok && !mute) write_group(link, abs_sym, g, entry_epoch, 113, 0, ok);
    if (ok) held[link].push_back('{abs_sym, g, entry_epoch, mute, tag_cycle, cyc});
    check(ok, $sformatf("link %0d group %0d/%0d not written", link, abs_sym, g));
  endtask

  task automatic put_symbol(input int link, input int abs_sym, input bit entry_epoch,
                            input int count);
    for (int g = 0; g < count; g++) put_group(link, abs_sym, g, entry_epoch, 1'b0);
  endtask

  task automatic put_both(input int abs_sym, input bit entry_epoch, input int count);
    fork
      put_symbol(0, abs_sym, entry_epoch, count);
      put_symbol(1, abs_sym, entry_epoch, count);
    join
  endtask

  // EXPECTED FRAMES
  typedef struct {
    int     n;
    mark_t  mk;
    int     prbs;        // carrier of the frame
  } expect_t;

  expect_t expect_q [2][$];
  int      want_sent [2];
  int      want_msched [2];
  int      want_mframer [2];
  int      want_stale [2];
  int      got_sent [2];
  int      got_msched [2];
  int      got_mframer [2];
  int      got_stale [2];
  realtime mark_time [2][int];
  int      frames_checked [2];
  int      aligned_checked = 0;
  realtime skew_min = 1.0e12;
  realtime skew_max = -1.0e12;
  realtime lead_min [2] = '{1.0e12, 1.0e12};
  realtime lead_max [2] = '{-1.0e12, -1.0e12};
  bit      framer_down = 0;
  bit      framer_held = 0;   // frames lost to a hold, neither written nor sent

  // A framer takes a symbol start only when the frame before it is out. Starts closer than
  // least_words() to the last start taken are left out, and their groups go stale.
  longint taken_cycle [2] = '{-1, -1};
  int     left_out [2];

  typedef enum int {F_SENT, F_UNSENT, F_LEFT_OUT} fate_t;

  typedef struct {
    int    link;
    int    n;
    int    prbs;
    bit    epoch;
    fate_t fate;
  } fate_rec_t;

  fate_rec_t fates[$];

  function automatic void mark_landed(input int n, input mark_t mk, input bit sending);
    bit taken;
    for (int link = 0; link < 2; link++) begin
      taken = taken_cycle[link] < 0 || mk.cycle - taken_cycle[link] >= least_words(prbs_now);
      if (taken) taken_cycle[link] = mk.cycle;
      else       left_out[link]++;
      if (n <= last_symbol && !framer_held) begin
        if (!taken) begin
          fates.push_back('{link, n, prbs_now, mk.epoch, F_LEFT_OUT});
        end else if (sending && !framer_down) begin
          expect_q[link].push_back('{n: n, mk: mk, prbs: prbs_now});
          fates.push_back('{link, n, prbs_now, mk.epoch, F_SENT});
        end else begin
          fates.push_back('{link, n, prbs_now, mk.epoch, F_UNSENT});
        end
      end
    end
  endfunction

  // Main scenario: what each group of a frame should show and count. A group written
  // under another epoch than its frame's is dropped as stale. A frame that is not sent
  // still consumes its groups and counts only what goes stale.
  typedef struct {
    bit data;
    int msched;
    int mframer;
    int stale;
  } outcome_t;

  function automatic outcome_t group_outcome(input int link, input int n, input int g, input int prbs,
                                             input bit frame_epoch, input bit sent);
    outcome_t o;
    action_t  act;
    bit       other;
    act   = action_of(n, link, g, prbs);
    other = (act inside {A_DATA, A_MUTE, A_LATE_PART, A_OLD_THEN_DATA}) &&
            group_epoch[link].exists(n * 16 + g) && group_epoch[link][n * 16 + g] != frame_epoch;
    o.stale   = int'(act inside {A_LATE_MUTE, A_LATE_DATA, A_OLD_THEN_DATA}) + int'(other);
    o.data    = sent && (act inside {A_DATA, A_OLD_THEN_DATA}) && !other;
    o.msched  = int'(sent && act == A_MUTE && !other);
    o.mframer = int'(sent && !o.data && o.msched == 0);
    return o;
  endfunction

  function automatic void count_fates();
    outcome_t o;
    foreach (fates[i]) begin
      if (fates[i].fate == F_LEFT_OUT) begin
        if (tags_written[fates[i].link].exists(fates[i].n))
          want_stale[fates[i].link] += tags_written[fates[i].link][fates[i].n];
        continue;
      end
      if (fates[i].fate == F_SENT) want_sent[fates[i].link]++;
      for (int g = 0; g < groups_of(fates[i].prbs); g++) begin
        o = group_outcome(fates[i].link, fates[i].n, g, fates[i].prbs, fates[i].epoch,
                          fates[i].fate == F_SENT);
        want_msched[fates[i].link]  += o.msched;
        want_mframer[fates[i].link] += o.mframer;
        want_stale[fates[i].link]   += o.stale;
      end
    end
  endfunction

  // Rule runs: the framer buffer in write order. A head entry of another epoch, of an
  // earlier group or symbol, or 16 or more symbols ahead is dropped as stale. An entry of
  // one of the 15 symbols after the expected one waits.
  typedef enum int {O_OLDER, O_MATCH, O_NEWER} order_t;

  function automatic order_t order_of(input held_t h, input int abs_sym, input int g,
                                      input bit frame_epoch, input int prbs);
    int ahead;
    if (h.g > groups_of(prbs) - 1 || h.epoch != frame_epoch) return O_OLDER;
    ahead = (h.abs_sym - abs_sym + 256) % 256;
    if (ahead == 0)  return (h.g == g) ? O_MATCH : (h.g > g) ? O_NEWER : O_OLDER;
    if (ahead <= 15) return O_NEWER;
    return O_OLDER;
  endfunction

  // Groups are judged against the buffer as it stood at their send times. A group that
  // the scenario finished within 40 word clocks of its send time is a scenario fault.
  task automatic buffer_frame(input int link, input expect_t e, output bit data [16]);
    longint decide;
    held_t  h;
    want_sent[link]++;
    for (int g = 0; g < 16; g++) data[g] = 0;
    for (int g = 0; g < groups_of(e.prbs); g++) begin
      decide = e.mk.cycle + 5 + 225 * g;
      while (held[link].size() != 0 && held[link][0].done < decide - 20 &&
             order_of(held[link][0], e.mk.abs_sym, g, e.mk.epoch, e.prbs) == O_OLDER) begin
        void'(held[link].pop_front());
        want_stale[link]++;
      end
      if (held[link].size() != 0 &&
          order_of(held[link][0], e.mk.abs_sym, g, e.mk.epoch, e.prbs) == O_MATCH &&
          held[link][0].tag_cycle < decide + 10) begin
        h = held[link].pop_front();
        if (h.done >= decide - 40)
          judge(0, $sformatf("scenario wrote link %0d group %0d/%0d only %0d word clocks before its send time",
                             link, h.abs_sym, g, decide - h.done));
        if (h.mute) want_msched[link]++;
        else        data[g] = 1;
      end else begin
        want_mframer[link]++;
      end
    end
  endtask

  // At the end, entries older than what the framers expect next are gone as well
  function automatic void settle_buffers(input bit now_epoch);
    for (int link = 0; link < 2; link++)
      while (held[link].size() != 0 &&
             order_of(held[link][0], (last_abs + 1) % 256, 0, now_epoch, prbs_now) == O_OLDER) begin
        void'(held[link].pop_front());
        want_stale[link]++;
      end
  endfunction

  // ENABLING COPY
  // Word clocks from the opening of the start gate, with the links enabled, to the right
  // side's send enable
  logic   gate_q = 1'b0;
  longint gate_cycle = -1;
  int     gate_latency = 0;
  int     gates_timed = 0;

  always @(posedge word_clk) begin
    if (start_gate && !gate_q && send_enable) gate_cycle = cyc;
    gate_q <= start_gate;
  end

  always @(posedge sclk_r)
    if (gate_cycle >= 0 && r_send_enable) begin
      gates_timed++;
      if (int'(cyc - gate_cycle) > gate_latency) gate_latency = int'(cyc - gate_cycle);
      gate_cycle = -1;
    end

  // TIME BASE CHECKS
  bit sending_model;
  int markers_seen = 0;
  int repeats_held = 0;       // symbol starts reached again right after their marker

  always @(posedge word_clk) begin
    mark_t mk;
    bit    land;
    if (!word_rst_w) taken_cycle[0] = -1;
    if (!word_rst_w || !word_rst_r) taken_cycle[1] = -1;
    if (rst_w) begin
      land = model_landing(cyc, mk);
      if (land && mk.abs_sym == last_abs) begin
        land = 0;
        repeats_held++;
      end
      if (time_valid != pos_ok_at(cyc))
        watch(0, $sformatf("time_valid %0b in cycle %0d", time_valid, cyc));
      if (sym_start != land)
        watch(0, $sformatf("sym_start %0b, model %0b in cycle %0d", sym_start, land, cyc));
      if (land) begin
        last_abs = mk.abs_sym;
        markers_seen++;
        if (!(pred.size() > next_index && pred[next_index].cycle == cyc &&
              pred[next_index].abs_sym == mk.abs_sym))
          watch(0, $sformatf("marker %0d not where predicted (cycle %0d)", next_index, cyc));
        if (!(pos.frame == 8'(mk.frame) && pos.slot == 5'(mk.slot) &&
              pos.symbol == 4'(mk.symbol) && pos.abs_sym == 8'(mk.abs_sym) && pos.tick == '0))
          watch(0, $sformatf("marker position %0d/%0d/%0d, model %0d/%0d/%0d", pos.frame,
                             pos.slot, pos.symbol, mk.frame, mk.slot, mk.symbol));
        if (epoch !== mk.epoch)
          watch(0, $sformatf("epoch %0b, model %0b at marker %0d", epoch, mk.epoch, next_index));
        sending_model = links_enable && ref_present;
        if (marker != sending_model)
          watch(0, $sformatf("marker %0b, model %0b in cycle %0d", marker, sending_model, cyc));
        mark_landed(next_index, mk, sending_model);
        next_index++;
      end else if (marker) begin
        watch(0, $sformatf("marker without a symbol start in cycle %0d", cyc));
      end
    end
  end

  // EVENT COUNTS
  always @(posedge word_clk) begin
    if (ev_sent[0])    got_sent[0]++;
    if (ev_msched[0])  got_msched[0]++;
    if (ev_mframer[0]) got_mframer[0]++;
    if (ev_stale[0])   got_stale[0]++;
  end

  always @(posedge sclk_r) begin
    if (ev_sent[1])    got_sent[1]++;
    if (ev_msched[1])  got_msched[1]++;
    if (ev_mframer[1]) got_mframer[1]++;
    if (ev_stale[1])   got_stale[1]++;
  end

  // REFERENCE FRAME, from the link frame layout
  localparam int FRAME_WORDS = LINK_FRAME_WORDS;   // the largest carrier's

  // After a frame's last word, before the next marker
  function automatic longint gap_word();
    return longint'(frame_words(prbs_now) + 70);
  endfunction

  function automatic logic [15:0] ref_crc(input logic [15:0] words [FRAME_WORDS], input int length);
    logic [15:0] c;
    logic        fb;
    c = 16'hFFFF;
    for (int w = 2; w <= length - 2; w++)
      for (int b = 15; b >= 0; b--) begin
        fb = c[15] ^ words[w][b];
        c  = {c[14:0], 1'b0};
        if (fb) c = c ^ 16'h1021;
      end
    return c;
  endfunction

  // PRBs of the last group past the carrier go out as zero words, whatever the writer put
  // in the framer buffer for them.
  task automatic build_frame(input int link, input expect_t e, input bit group_data [16],
                             output logic [15:0] words [FRAME_WORDS]);
    bit          data;
    logic [15:0] mute_map;
    int          base;
    int          groups;
    int          length;
    groups = groups_of(e.prbs);
    length = frame_words(e.prbs);
    for (int i = 0; i < FRAME_WORDS; i++) words[i] = 16'hxxxx;
    words[0] = 16'hF628;
    words[1] = 16'h9D17;
    words[2] = {8'(e.mk.frame), 3'b000, 5'(e.mk.slot)};
    words[3] = {2'b00, (link == 0) ? 2'd0 : 2'd2, 4'(e.mk.symbol), 2'b00, 2'(e.prbs % 4), 4'(groups)};
    mute_map = '0;
    for (int g = 0; g < groups; g++) begin
      data = group_data[g];
      base = 4 + 225 * g;
      mute_map[g] = !data;
      words[base] = {!data, 11'b0, 4'(g)};
      for (int k = 0; k < 224; k++)
        words[base + 1 + k] = (data && 4 * g + k / 56 < e.prbs) ? payload_word(link, e.mk.abs_sym, g, k, e.mk.epoch)
                                                                : 16'h0000;
    end
    words[length - 2] = mute_map;
    words[length - 1] = ref_crc(words, length);
  endtask

  // LINK RECEIVERS
  // Both clock edges sample the four pairs, the clock pair being centred on the data. The
  // word boundary is found once from the idle pattern 1100 on every pair.
  logic [3:0]  rx_hist [2][4];
  int          rx_count [2];
  bit          rx_locked [2];
  realtime     rx_first [2];
  realtime     rx_time [2][4];
  int          rx_state [2];
  int          rx_index [2];
  realtime     rx_mark_time [2];
  realtime     rx_mark_start [2];
  realtime     rx_start [2][4];
  realtime     last_change [2];
  logic [15:0] rx_frame [2][FRAME_WORDS];
  bit          rx_cut [2];    // a reset cut the frame, skip to the next idle word

  // CLOSE MOVE FRAMES
  // Planned data groups of the first symbol after a close forward move and of the next one,
  // by symbol, with mute tags for the rest, and the frames each link sent in the move's
  // window
  typedef struct {
    int abs_sym;     // -1 for a frame that was not expected
    int data;        // groups sent with data
    int bad;         // words that differ from the plan
  } close_frame_t;

  logic [15:0]  close_plan [int];
  close_frame_t close_frames [2][$];
  bit           close_window = 0;

  // The plan stands in for the buffer model, which must agree with it
  function automatic void close_expected(input int link, input expect_t e, inout bit data [16]);
    if (!close_plan.exists(e.mk.abs_sym)) return;
    for (int g = 0; g < groups_of(e.prbs); g++) begin
      judge(data[g] == close_plan[e.mk.abs_sym][g],
            $sformatf("scenario: link %0d group %0d/%0d is %0s in the buffer model, planned %0s", link,
                      e.mk.abs_sym, g, data[g] ? "data" : "muted", close_plan[e.mk.abs_sym][g] ? "data" : "muted"));
      data[g] = close_plan[e.mk.abs_sym][g];
    end
  endfunction

  function automatic void close_received(input int link, input expect_t e, input int bad);
    int data;
    data = 0;
    for (int g = 0; g < groups_of(e.prbs); g++)
      if (!rx_frame[link][4 + 225 * g][15]) data++;
    close_frames[link].push_back('{e.mk.abs_sym, data, bad});
  endfunction

  // A reset of a framer in mid-frame cuts the frame it sends and empties its buffer
  function automatic void cut_link(input int link);
    while (expect_q[link].size() != 0 && expect_q[link][0].mk.cycle < cyc)
      void'(expect_q[link].pop_front());
    rx_state[link] = 0;
    rx_cut[link]   = 1;
    held[link].delete();
  endfunction

  task automatic rx_word(input int link, input logic [15:0] w, input realtime t);
    expect_t     e;
    logic [15:0] ref_words [FRAME_WORDS];
    bit          group_data [16];
    outcome_t    o;
    int          bad;
    int          length;
    if (rx_cut[link]) begin
      rx_cut[link] = (w != LINK_IDLE);
      return;
    end
    unique case (rx_state[link])
      0: if (w == 16'hF628) begin
           rx_state[link]      = 1;
           rx_mark_time[link]  = t;
           rx_mark_start[link] = rx_start[link][0];
         end else if (w != 16'hCCCC) begin
           judge(0, $sformatf("link %0d sent 0x%04h between frames", link, w));
         end
      1: begin
           check(w == 16'h9D17, $sformatf("link %0d second marker word 0x%04h", link, w));
           rx_frame[link][0] = 16'hF628;
           rx_frame[link][1] = w;
           rx_index[link]    = 2;
           rx_state[link]    = (w == 16'h9D17) ? 2 : 0;
         end
      default: begin
        rx_frame[link][rx_index[link]] = w;
        rx_index[link]++;
        length = (expect_q[link].size() != 0) ? frame_words(expect_q[link][0].prbs) : frame_words(prbs_now);
        if (rx_index[link] == length) begin
          rx_state[link] = 0;
          if (expect_q[link].size() == 0) begin
            judge(0, $sformatf("link %0d sent a frame that was not expected", link));
            if (close_window) close_frames[link].push_back('{-1, 0, -1});
          end else begin
            e = expect_q[link].pop_front();
            if (rule != 0) begin
              buffer_frame(link, e, group_data);
              if (rule == 6) close_expected(link, e, group_data);
            end else begin
              for (int g = 0; g < 16; g++) begin
                o = group_outcome(link, e.n, g, e.prbs, e.mk.epoch, 1'b1);
                group_data[g] = (g < groups_of(e.prbs)) && o.data;
              end
            end
            build_frame(link, e, group_data, ref_words);
            bad = 0;
            for (int i = 0; i < length; i++)
              if (rx_frame[link][i] !== ref_words[i]) begin
                if (bad < 4)
                  $display("  link %0d frame %0d word %0d: got 0x%04h, want 0x%04h",
                           link, e.n, i, rx_frame[link][i], ref_words[i]);
                bad++;
              end
            judge(bad == 0, $sformatf("link %0d frame %0d (symbol %0d/%0d/%0d, %0d PRBs): %0d words differ",
                                      link, e.n, e.mk.frame, e.mk.slot, e.mk.symbol, e.prbs, bad));
            if (close_window) close_received(link, e, bad);
            frames_checked[link]++;
            mark_time[link][e.n] = rx_mark_time[link];
            check_lead(link, e, rx_mark_start[link]);
            if (mark_time[0].exists(e.n) && mark_time[1].exists(e.n)) begin
              realtime skew;
              skew = mark_time[1][e.n] - mark_time[0][e.n];
              if (skew < skew_min) skew_min = skew;
              if (skew > skew_max) skew_max = skew;
              judge(skew < 2.0 * WORD_PS && skew > -2.0 * WORD_PS,
                    $sformatf("frame %0d markers %0.0f ps apart", e.n, skew));
              aligned_checked++;
            end
          end
        end
      end
    endcase
  endtask

  // Marker against its due time at the pads: within half a word clock either way on the
  // word_clk link, and from one and a half before to two after on the sclk_r link, plus
  // 0.1 ns of clock rounding
  task automatic check_lead(input int link, input expect_t e, input realtime start);
    realtime error;
    realtime early;
    realtime late;
    error = start - e.mk.due;
    early = ((link == 0) ? 0.5 : 1.5) * WORD_PS + 100.0;
    late  = ((link == 0) ? 0.5 : 2.0) * WORD_PS + 100.0;
    if (error < lead_min[link]) lead_min[link] = error;
    if (error > lead_max[link]) lead_max[link] = error;
    judge(error > -early && error <= late,
          $sformatf("link %0d frame %0d marker %0.0f ps from its due time, limits -%0.0f and %0.0f ps",
                    link, e.n, error, early, late));
  endtask

  task automatic rx_sample(input int link, input logic [3:0] bits);
    logic [15:0] w;
    bit          idle;
    for (int i = 0; i < 4; i++) rx_hist[link][i] = {rx_hist[link][i][2:0], bits[i]};
    rx_time[link][0] = rx_time[link][1];
    rx_time[link][1] = rx_time[link][2];
    rx_time[link][2] = rx_time[link][3];
    rx_time[link][3] = $realtime;
    rx_start[link][0] = rx_start[link][1];
    rx_start[link][1] = rx_start[link][2];
    rx_start[link][2] = rx_start[link][3];
    rx_start[link][3] = last_change[link];
    rx_count[link]++;
    if (!rx_locked[link]) begin
      idle = !pin_clk[link];
      for (int i = 0; i < 4; i++) idle = idle && (rx_hist[link][i] === 4'b1100);
      if (idle) begin
        rx_locked[link] = 1;
        rx_count[link]  = 0;
      end
    end else if (rx_count[link] == 4) begin
      rx_count[link] = 0;
      for (int i = 0; i < 4; i++) w[4*i +: 4] = rx_hist[link][i];
      rx_word(link, w, rx_time[link][0]);
    end
  endtask

  // The forwarded clock must sit well inside every data bit
  localparam realtime EYE_LIMIT_PS = 0.4 * (2 * ECLK_HALF_PS / 2);

  realtime last_edge [2];
  realtime min_setup [2] = '{1.0e9, 1.0e9};
  realtime min_hold [2]  = '{1.0e9, 1.0e9};

  task automatic eye_edge(input int link);
    if (rx_locked[link] && $realtime - last_change[link] < min_setup[link])
      min_setup[link] = $realtime - last_change[link];
    last_edge[link] = $realtime;
  endtask

  task automatic eye_change(input int link);
    if (rx_locked[link] && $realtime - last_edge[link] < min_hold[link])
      min_hold[link] = $realtime - last_edge[link];
    last_change[link] = $realtime;
  endtask

  always @(pin_data[0]) eye_change(0);
  always @(pin_data[1]) eye_change(1);

  always @(posedge pin_clk[0] or negedge pin_clk[0]) if (rst_w) begin
    eye_edge(0);
    rx_sample(0, pin_data[0]);
  end

  always @(posedge pin_clk[1] or negedge pin_clk[1]) if (rst_r) begin
    eye_edge(1);
    rx_sample(1, pin_data[1]);
  end

  // STIMULUS
  task automatic cycles(input longint n);
    repeat (n) @(negedge word_clk);
  endtask

  task automatic until_cycle(input longint t);
    while (cyc < t) @(negedge word_clk);
  endtask

  // Other inputs change at the falling edge, so an input driven in cycle t is seen in
  // cycle t. The 1PPS and strobe pins pass the synchronizer, so a pin edge in cycle t - 2
  // is seen in cycle t. Successive pulses step the pin edge through that cycle, from 1 ps
  // to 8,139 ps before the edge that samples it.
  int pin_index = 0;

  task automatic drive_pin(input longint t, input bit is_strobe, output realtime at);
    realtime leads [5] = '{4070.0, 1.0, 2035.0, 6105.0, 8139.0};
    realtime lead;
    lead = leads[pin_index % 5];
    pin_index++;
    until_cycle(t - 3);
    #(1.5 * WORD_PS - lead);
    at = $realtime;
    if (is_strobe) strobe_pin = 1'b1;
    else           pps_pin = 1'b1;
  endtask

  task automatic release_pins();
    cycles(9);
    pps_pin    = 1'b0;
    strobe_pin = 1'b0;
  endtask

  task automatic pulse_pps(input longint t, input bit model_load);
    realtime at;
    drive_pin(t, 0, at);
    if (model_load) add_line(t, t + 3, 1, int'(load_frame), longint'(output_offset), at, 1'b1);
    release_pins();
  endtask

  task automatic pulse_strobe(input longint t);
    realtime at;
    longint  air;
    int      frame;
    drive_pin(t, 1, at);
    air_at(t, air, frame);
    add_line(t, t + 3, 1, (air >= FRAME_TICKS / 2) ? (frame + 1) % 256 : frame,
             longint'(output_offset), at, 1'b1);
    release_pins();
  endtask

  // A new offset is taken at the end of its tick and lands with its conversion. The compare
  // is registered, so a value seen in the last cycle of a tick waits for the next tick's end.
  function automatic longint offset_taken(input longint t);
    timeline_t tl;
    longint    e;
    tl = lines[lines.size() - 1];
    e  = t + 1;
    while ((e - tl.c0) % 4 != 3) e++;
    return e;
  endfunction

  task automatic change_offset(input longint t, input logic [15:0] value);
    timeline_t tl;
    longint    e;
    until_cycle(t);
    output_offset = value;
    tl = lines[lines.size() - 1];
    e  = offset_taken(t);
    add_line(e, e + 1, tl.air0 + (e + 1 - tl.c0) / 4, tl.frame0, longint'(value), tl.pin0, 1'b0);
  endtask

  // RULE RUNS
  // Each run loads time as the main scenario does and then works one rule of the time
  // moves through both framers.
  int planned_left_out = 0;

  typedef struct {
    longint cycle;
    int     abs_sym;
  } start_t;

  start_t right_starts[$];
  start_t repeats[$];        // reset cycle and the symbol that must not be marked again

  always @(posedge sclk_r) if (r_sym_start) right_starts.push_back('{cyc, int'(r_pos.abs_sym)});

  task automatic at_cycle(input longint t, input string what);
    if (cyc > t) check(0, $sformatf("scenario %0d word clocks late for %s", cyc - t, what));
    until_cycle(t);
  endtask

  function automatic int frame_ticks();
    return (frame_words(prbs_now) + 3) / 4;
  endfunction

  function automatic int ahead_groups();
    return (groups_of(prbs_now) < 7) ? groups_of(prbs_now) : 7;
  endfunction

  // Marker n + 1 brought to exactly span ticks after marker n by a raised offset, taken
  // two ticks after marker n
  task automatic move_next_marker(input int n, input int span);
    int gap;
    until_cycle(pred_cycle(n) + 8);
    gap = int'((pred_cycle(n + 1) - pred_cycle(n)) / 4);
    change_offset(cyc + 1, output_offset + 16'(gap - span));
    check(pred_cycle(n + 1) - pred_cycle(n) == 4 * span,
          $sformatf("scenario put marker %0d %0d ticks after marker %0d, not %0d",
                    n + 1, (pred_cycle(n + 1) - pred_cycle(n)) / 4, n, span));
  endtask

  task automatic rule_close_markers();
    int least;
    least = least_ticks(prbs_now);

    // A strobe 20 ticks into the frame of marker 1 takes air time back to tick 0, so
    // marker time comes back onto symbol 2 while that frame is still being sent
    pulse_strobe(pred_cycle(1) + 80);
    planned_left_out++;

    // Offset moves: one tick short of the threshold, exactly on it, and deep in the frame
    move_next_marker(4, least - 1);
    planned_left_out++;
    move_next_marker(7, least);
    move_next_marker(9, least / 2);
    planned_left_out++;

    last_symbol = 12;
    until_cycle(pred_cycle(12) + 3500);
  endtask

  // Groups of the symbols that a forward offset move steps over are dropped, and the next
  // marker's groups, written after the move, go out with their data
  task automatic rule_stepped(input int steps);
    bit     ep;
    int     written;
    int     count;
    int     next;
    int     want;
    longint t;
    longint land;
    ep = pred[2].epoch;
    put_both(pred[2].abs_sym, ep, groups_of(prbs_now));
    written = 0;
    for (int s = 1; s <= steps; s++) begin
      count = ahead_groups() - written;
      if (count > 0) put_both(pred[2 + s].abs_sym, ep, count);
      written += (count > 0) ? count : 0;
    end

    // The move lands 150 ticks before the marker after the stepped ones
    next = 3 + steps;
    want = pred[next].abs_sym;
    t    = pred_cycle(2) + 4 * (frame_ticks() + 20);
    at_cycle(t, "the forward move");
    land = offset_taken(t) + 1 + CONV_CYCLES;
    change_offset(t, output_offset + 16'((pred_cycle(next) - land) / 4 - 150));
    check(pred[next_index].abs_sym == want,
          $sformatf("scenario: marker after the move is symbol %0d, not %0d", pred[next_index].abs_sym, want));

    next = next_index;
    until_cycle(land + 8);
    put_both(pred[next].abs_sym, ep, groups_of(prbs_now));
    put_both(pred[next + 1].abs_sym, ep, groups_of(prbs_now));
    last_symbol = next + 1;
    until_cycle(pred_cycle(next + 1) + 3500);
  endtask

  // Between frames, a group 16 symbols after the expected one is dropped, and groups up to
  // 15 ahead wait for their markers. The framers only judge the head of the buffer, so the
  // first part puts a group exactly 15 ahead there, and the second a group 3 ahead with
  // groups up to 15 ahead behind it. Only group 0 carries data, the rest are mute tags, so
  // the buffer holds them all.
  task automatic window_groups(input int n, input bit ep, input bit full);
    int expected;
    int last;
    at_cycle(pred_cycle(n - 1) + 4 * (frame_ticks() + 20), "the groups ahead");
    expected = pred[n].abs_sym;
    last     = groups_of(prbs_now) - 1;
    for (int link = 0; link < 2; link++) begin
      put_group(link, (expected + 16) % 256, 0, ep, 1'b0);
      put_group(link, (expected + 16) % 256, last, ep, 1'b1);
      for (int k = full ? 3 : 15; k <= 15; k++)
        put_group(link, (expected + k) % 256, 0, ep, !(k inside {3, 9, 15}));
      if (last > 0) put_group(link, (expected + 15) % 256, last, ep, 1'b1);
    end
    check(cyc + 100 < pred_cycle(n), "scenario wrote the groups ahead too late");
  endtask

  task automatic rule_window();
    bit ep;
    ep = pred[2].epoch;
    put_both(pred[2].abs_sym, ep, groups_of(prbs_now));
    window_groups(3, ep, 1'b0);
    window_groups(19, ep, 1'b1);
    last_symbol = 34;
    until_cycle(pred_cycle(34) + 3500);
  endtask

  // A strobe, and then a load, take time back so that groups written under the old epoch
  // carry the number of a coming symbol. They are dropped, and the groups written for it
  // under the new epoch go out. A load at the frame end in step with the count keeps the
  // epoch, so groups written before it go out.
  task automatic rule_epoch();
    bit     ep;
    int     first;
    int     old_abs;
    int     j;
    longint t;
    longint frame_end;
    timeline_t tl;

    ep = pred[1].epoch;
    put_both(pred[1].abs_sym, ep, groups_of(prbs_now));
    put_both(pred[2].abs_sym, ep, groups_of(prbs_now));
    put_both(pred[3].abs_sym, ep, ahead_groups());
    old_abs = pred[3].abs_sym;
    t = pred_cycle(2) + 4 * (frame_ticks() + 20);
    at_cycle(t - 4, "the strobe");
    pulse_strobe(t);
    first = next_index;
    check(pred[first + 3].abs_sym == old_abs && pred[first + 3].epoch != ep,
          "scenario: the strobe did not bring the written symbol back under a new epoch");
    wait_quiet();
    ep = pred[first].epoch;
    put_both(pred[first + 3].abs_sym, ep, groups_of(prbs_now));
    put_both(pred[first + 4].abs_sym, ep, groups_of(prbs_now));
    put_both(pred[first + 5].abs_sym, ep, ahead_groups());

    old_abs = pred[first + 5].abs_sym;
    t = pred_cycle(first + 4) + 4 * (frame_ticks() + 20);
    at_cycle(t - 4, "the load");
    load_frame = 8'(LOAD_FRAME);
    load_arm   = 1'b1;
    pulse_pps(t, 1);
    first = next_index;
    check(pred[first + 5].abs_sym == old_abs && pred[first + 5].epoch != ep,
          "scenario: the load did not bring the written symbol back under a new epoch");
    wait_quiet();
    ep = pred[first].epoch;
    put_both(pred[first + 5].abs_sym, ep, groups_of(prbs_now));

    tl        = lines[lines.size() - 1];
    frame_end = tl.c0 + 4 * (FRAME_TICKS - tl.air0);
    j = next_index;
    while (pred_cycle(j) < frame_end + 200) j++;
    at_cycle(pred_cycle(j - 2) + 4 * (frame_ticks() + 20), "the groups before the load in step");
    fork
      begin
        put_both(pred[j].abs_sym, ep, groups_of(prbs_now));
        put_both(pred[j + 1].abs_sym, ep, groups_of(prbs_now));
      end
    join_none
    load_frame = 8'(LOAD_FRAME + 1);
    load_arm   = 1'b1;
    pulse_pps(frame_end + 1, 1);
    check(lines[lines.size() - 1].epoch == ep, "scenario: the load at the frame end is not in step");
    last_symbol = j + 1;
    until_cycle(pred_cycle(j + 1) + 3500);
  endtask

  // A reset just after marker n, then an offset move that takes marker time back to 60
  // ticks before symbol n, which must not be marked again on either side
  task automatic reset_and_repeat(input int n, input bit word_domain);
    longint t;
    longint land;
    at_cycle(pred_cycle(n) + 40, "the reset");
    if (word_domain) begin
      host_word_rst_n = 1'b0;
      cut_link(0);
    end else begin
      right_rst_n = 1'b0;
    end
    cut_link(1);
    repeats.push_back('{cyc, pred[n].abs_sym});
    cycles(64);
    host_word_rst_n = 1'b1;
    right_rst_n     = 1'b1;

    t = pred_cycle(n) + 4 * 200;
    at_cycle(t, "the move back");
    land = offset_taken(t) + 1 + CONV_CYCLES;
    change_offset(t, output_offset - 16'((land - pred_cycle(n)) / 4 + 60));
    check(pred[next_index].abs_sym == (pred[n].abs_sym + 1) % 256,
          $sformatf("scenario: next marker after the move back is symbol %0d", pred[next_index].abs_sym));
  endtask

  task automatic rule_reset_copy();
    bit ep;
    int next;
    ep = pred[1].epoch;
    put_both(pred[1].abs_sym, ep, groups_of(prbs_now));
    put_both(pred[2].abs_sym, ep, ahead_groups());
    reset_and_repeat(2, 1'b0);

    next = next_index;
    put_both(pred[next].abs_sym, ep, groups_of(prbs_now));
    put_both(pred[next + 1].abs_sym, ep, ahead_groups());
    reset_and_repeat(next + 1, 1'b1);

    next = next_index;
    put_both(pred[next].abs_sym, ep, groups_of(prbs_now));
    last_symbol = next;
    until_cycle(pred_cycle(next) + 3500);

    check(repeats_held == repeats.size(),
          $sformatf("scenario brought %0d symbols due again, planned %0d", repeats_held, repeats.size()));

    foreach (repeats[i]) begin
      int k;
      k = 0;
      while (k < right_starts.size() && right_starts[k].cycle <= repeats[i].cycle) k++;
      check(k < right_starts.size() && right_starts[k].abs_sym == (repeats[i].abs_sym + 1) % 256,
            $sformatf("right side's first marker after its reset is symbol %0d, want %0d",
                      (k < right_starts.size()) ? right_starts[k].abs_sym : -1,
                      (repeats[i].abs_sym + 1) % 256));
    end
  endtask

  // Groups of the symbols that a forward move steps over are held ahead of the complete
  // groups of the first symbol after it and of the next. The offset write sweeps every
  // word clock across the point where the links stop marking that first symbol, and the
  // offset then moves back, which brings the stepped symbols due again.
  localparam int CLOSE_LEAD      = 150;   // ticks from the planned first marker to the old one
  localparam int CLOSE_POSITIONS = 20;
  localparam int CLOSE_LATE      = 4;     // positions past the last one marked on link 0

  int close_tried   = 0;
  int close_both    = 0;
  int close_writers = 0;

  function automatic int close_steps(input int variant);
    unique case (variant)
      0:       return 8;
      1:       return 17;
      2:       return 1;
      3:       return 3;
      4:       return 1;
      default: return 2;
    endcase
  endfunction

  // Group g of the s-th symbol stepped over: 0 not held, 1 a data group, 2 a mute tag
  function automatic int close_stale(input int variant, input int s, input int g);
    if (g >= groups_of(prbs_now)) return 0;
    unique case (variant)
      0:       return int'(g == 0);
      1:       return (g != 0) ? 0 : (s % 3 == 0) ? 1 : 2;
      2:       return 1;
      3:       return ((s == 0 && g inside {0, 3}) || (s == 2 && g == 1)) ? 1 : 2;
      4:       return int'(g < 7);
      default: return (s == 0 && g % 2 == 0) ? 1 : 2;
    endcase
  endfunction

  task automatic close_writer(input int link, input int variant, input int abs_first, input bit ep);
    int steps;
    int kind;
    int abs_sym;
    close_writers++;
    steps = close_steps(variant);
    for (int s = 0; s < steps; s++)
      for (int g = 0; g < groups_of(prbs_now); g++) begin
        kind = close_stale(variant, s, g);
        if (kind != 0) put_group(link, (abs_first + s) % 256, g, ep, kind == 2);
      end
    for (int s = steps; s <= steps + 1; s++) begin
      abs_sym = (abs_first + s) % 256;
      for (int g = 0; g < groups_of(prbs_now); g++) put_group(link, abs_sym, g, ep, !close_plan[abs_sym][g]);
    end
    close_writers--;
  endtask

  task automatic close_move(input int variant, input int position);
    int          steps;
    int          stale;
    int          mutes;
    int          n_first;
    int          abs_first;
    int          abs_target;
    int          abs_next;
    bit          ep;
    longint      due;
    longint      shift;
    longint      t_left;
    longint      t;
    longint      land;
    logic [15:0] base;
    bit          marked [2];
    int          held_before [2];
    int          sent0 [2], msched0 [2], mframer0 [2], stale0 [2];
    int          sent [2], msched [2], mframer [2], stale_seen [2];
    int          want0 [4][2];
    string       frames [2];

    steps = close_steps(variant);
    base  = output_offset;
    n_first = next_index + 2;
    until_cycle(pred_cycle(n_first - 1) + 8);
    void'(pred_cycle(n_first + steps + 1));
    ep         = pred[n_first].epoch;
    abs_first  = pred[n_first].abs_sym;
    abs_target = pred[n_first + steps].abs_sym;
    abs_next   = pred[n_first + steps + 1].abs_sym;
    due        = pred_cycle(n_first) - 4 * CLOSE_LEAD;
    shift      = (pred_cycle(n_first + steps) - due) / 4;

    // The last write at which link 0 still marks the target lands its conversion on the
    // target's new due cycle
    t_left = due;
    while (offset_taken(t_left) + 1 + CONV_CYCLES > due) t_left--;
    t = t_left - (CLOSE_POSITIONS - CLOSE_LATE) + 1 + position;

    close_plan.delete();
    stale = 0;
    for (int s = 0; s < steps; s++)
      for (int g = 0; g < groups_of(prbs_now); g++) stale += int'(close_stale(variant, s, g) != 0);
    close_plan[abs_target] = '0;
    close_plan[abs_next]   = '0;
    for (int g = 0; g < groups_of(prbs_now); g++) begin
      close_plan[abs_target][g] = !(variant == 5 && g == 0);
      close_plan[abs_next][g]   = 1'b1;
    end
    mutes = int'(variant == 5);

    fork
      close_writer(0, variant, abs_first, ep);
      close_writer(1, variant, abs_first, ep);
    join_none

    // Counts from the move on
    at_cycle(t, "the close forward move");
    for (int link = 0; link < 2; link++) begin
      held_before[link] = held[link].size();
      check(held_before[link] > stale,
            $sformatf("scenario held %0d groups on link %0d before the move, %0d stale and the target's first",
                      held_before[link], link, stale));
      sent0[link]    = got_sent[link];
      msched0[link]  = got_msched[link];
      mframer0[link] = got_mframer[link];
      stale0[link]   = got_stale[link];
      want0[0][link] = want_sent[link];
      want0[1][link] = want_msched[link];
      want0[2][link] = want_mframer[link];
      want0[3][link] = want_stale[link];
    end

    land = offset_taken(t) + 1 + CONV_CYCLES;
    for (int link = 0; link < 2; link++) close_frames[link].delete();
    close_window = 1;
    change_offset(t, base + 16'(shift));
    marked[0] = pred[next_index].abs_sym == abs_target;
    check(marked[0] || pred[next_index].abs_sym == abs_next,
          $sformatf("scenario: first marker after the move is symbol %0d, not %0d or %0d",
                    pred[next_index].abs_sym, abs_target, abs_next));

    // Link 2 marks the target, or not, within a word clock or two of link 0
    until_cycle(((land > due) ? land : due) + 24);
    marked[1] = 0;
    foreach (right_starts[i])
      if (right_starts[i].cycle >= t && right_starts[i].abs_sym == abs_target) marked[1] = 1;
    close_lenient = !(marked[0] && marked[1]);
    if (marked[0] && !marked[1])
      for (int i = expect_q[1].size() - 1; i >= 0; i--)
        if (expect_q[1][i].mk.abs_sym == abs_target) expect_q[1].delete(i);

    check(pred[next_index].abs_sym == abs_next,
          $sformatf("scenario: marker after the target is symbol %0d, not %0d", pred[next_index].abs_sym, abs_next));
    until_cycle(pred_cycle(next_index) + 4 * (frame_ticks() + 30));

    for (int link = 0; link < 2; link++) begin
      sent[link]       = got_sent[link] - sent0[link];
      msched[link]     = got_msched[link] - msched0[link];
      mframer[link]    = got_mframer[link] - mframer0[link];
      stale_seen[link] = got_stale[link] - stale0[link];
      frames[link]     = "";
      foreach (close_frames[link][i])
        frames[link] = {frames[link], $sformatf(" %0d:%0d/%0d", close_frames[link][i].abs_sym,
                                                close_frames[link][i].data, groups_of(prbs_now)),
                        (close_frames[link][i].bad != 0) ? "*" : ""};
    end
    $display("close move %0d.%0d: %0d groups held, landed %0d word clocks before the due cycle, target %0d marked %0b/%0b, frames%0s |%0s, stale %0d/%0d, muted by scheduler %0d/%0d, by framer %0d/%0d",
             variant, position, held_before[0], due - land, abs_target, marked[0], marked[1], frames[0], frames[1],
             stale_seen[0], stale_seen[1], msched[0], msched[1], mframer[0], mframer[1]);
    check(close_writers == 0, $sformatf("scenario: close move %0d.%0d still writing at the end of its window",
                                        variant, position));

    if (!close_lenient) begin
      close_both++;
      for (int link = 0; link < 2; link++) begin
        check(close_frames[link].size() == 2 && close_frames[link][0].abs_sym == abs_target &&
              close_frames[link][1].abs_sym == abs_next,
              $sformatf("close move %0d.%0d: link %0d sent frames%0s, want %0d and %0d",
                        variant, position, link, frames[link], abs_target, abs_next));
        foreach (close_frames[link][i])
          check(close_frames[link][i].bad == 0 &&
                close_frames[link][i].data == groups_of(prbs_now) - ((i == 0) ? mutes : 0),
                $sformatf("close move %0d.%0d: link %0d frame of symbol %0d with %0d data groups, %0d words off the plan",
                          variant, position, link, close_frames[link][i].abs_sym, close_frames[link][i].data,
                          close_frames[link][i].bad));
        check(stale_seen[link] == stale,
              $sformatf("close move %0d.%0d: link %0d STALE %0d, want %0d", variant, position, link,
                        stale_seen[link], stale));
        check(msched[link] == mutes && mframer[link] == 0 && sent[link] == 2,
              $sformatf("close move %0d.%0d: link %0d MUTED_SCHEDULER %0d, MUTED_FRAMER %0d, SYMBOLS_SENT %0d, want %0d, 0, 2",
                        variant, position, link, msched[link], mframer[link], sent[link], mutes));
        check(held[link].size() == 0 && expect_q[link].size() == 0,
              $sformatf("close move %0d.%0d: link %0d model still holds %0d groups and %0d frames",
                        variant, position, link, held[link].size(), expect_q[link].size()));
      end
    end else begin
      // Taken as seen, so the counts at the end still judge the rest of the run
      for (int link = 0; link < 2; link++) begin
        want_sent[link]    = want0[0][link] + sent[link];
        want_msched[link]  = want0[1][link] + msched[link];
        want_mframer[link] = want0[2][link] + mframer[link];
        want_stale[link]   = want0[3][link] + stale_seen[link];
        held[link].delete();
        expect_q[link].delete();
      end
    end
    close_tried++;
    close_lenient = 0;
    close_window  = 0;
    close_plan.delete();
    for (int link = 0; link < 2; link++) close_frames[link].delete();

    // Back to the base offset after the frame
    land = offset_taken(cyc + 1) + 1 + CONV_CYCLES;
    change_offset(cyc + 1, base);
    until_cycle(land + 8);
  endtask

  task automatic rule_close_moves();
    int variants[$];
    unique case (groups_of(prbs_now))
      1:       variants = '{0, 1};
      4:       variants = '{2, 3};
      14:      variants = '{4, 5};
      default: check(0, $sformatf("no close forward moves at %0d PRBs", prbs_now));
    endcase
    foreach (variants[i])
      for (int position = 0; position < CLOSE_POSITIONS; position++) close_move(variants[i], position);
    last_symbol = next_index;
    until_cycle(pred_cycle(last_symbol) + 4 * (frame_ticks() + 30));
    $display("close forward moves: %0d positions tried, %0d marked the new symbol on both links, %0d notes",
             close_tried, close_both, close_notes);
  endtask

  task automatic main_scenario();
    longint frame_end;
    int     n_end;

    if (first_case == 0)
      check(next_index == 1 && pred[1].symbol == 3, "first marker or its repeat not as modelled");
    else
      check(next_index == 0 && pred[0].symbol == 3, "load marked the symbol it landed on");

    // Ordinary symbols, an unarmed 1PPS in a gap
    until_cycle(pred_cycle(3) + gap_word());
    pulse_pps(cyc + 4, 0);

    // Links disabled for two symbols
    until_cycle(pred_cycle(5) + gap_word());
    links_enable = 1'b0;
    until_cycle(pred_cycle(7) + gap_word());
    links_enable = 1'b1;

    // Host word reset alone, between frames
    until_cycle(pred_cycle(9) + gap_word());
    host_word_rst_n = 1'b0;
    framer_down = 1;
    cycles(100);
    host_word_rst_n = 1'b1;
    cycles(10);
    framer_down = 0;

    // Reference absent for one symbol
    until_cycle(pred_cycle(10) + gap_word());
    ref_present = 1'b0;
    until_cycle(pred_cycle(11) + gap_word());
    ref_present = 1'b1;

    // Hold of the word domain, as for a carrier change, with the carrier changed in it and
    // released ten word clocks before a marker. Both links skip that marker and start
    // together on the next one.
    until_cycle(pred_cycle(11) + gap_word() + 100);
    host_word_rst_n = 1'b0;
    framer_held = 1;
    cycles(50);
    prbs_now = prbs_next;
    until_cycle(pred_cycle(12) - 10);
    host_word_rst_n = 1'b1;
    until_cycle(pred_cycle(12) + 2);
    framer_held = 0;

    // Output offset raised by 100 ticks in the gap, so markers come 100 ticks earlier
    until_cycle(pred_cycle(13) + gap_word());
    change_offset(cyc + 1, output_offset + 16'd100);

    if (quick != 0) begin
      last_symbol = 17;
      until_cycle(pred_cycle(17) + 3500);
    end else begin
      // Strobe three ticks before the frame ends: the next frame starts early
      frame_end = lines[lines.size()-1].c0 + 4 * (FRAME_TICKS - lines[lines.size()-1].air0);
      n_end = 0;
      while (!(pred[n_end].frame == (LOAD_FRAME + 1) % 256 && pred[n_end].slot == 0 &&
               pred[n_end].symbol == 6)) n_end++;
      last_symbol = n_end;
      pulse_strobe(frame_end - 12);
      until_cycle(pred_cycle(n_end) + 3500);
    end
  endtask

  initial begin
    longint p0;

    cycles(20);
    tb_rst_n = 1'b1;
    cycles(40);

    // Unarmed 1PPS before any load
    pulse_pps(300, 0);
    cycles(200);
    check(!time_valid, "time valid after an unarmed 1PPS");

    // Armed load. At offset 2196 the first marker falls one tick after time becomes valid,
    // and a strobe a tick later, in the first half of the frame, restarts the frame and
    // brings marker time back onto the same symbol start, which must not be marked again.
    // At offset 2197 the load itself lands on a symbol start, which is not marked.
    output_offset = (first_case != 0) ? 16'd2197 : 16'd2196;
    load_frame    = 8'(LOAD_FRAME);
    load_arm      = 1'b1;
    p0 = 6000;
    lines.delete();
    add_line(p0, p0 + 3, 1, LOAD_FRAME, longint'(output_offset), 0.0, 1'b1);
    void'(lines.pop_back());
    pulse_pps(p0, 1);
    if (first_case == 0 && rule == 0) pulse_strobe(p0 + 43);
    cycles(40);
    check(!load_arm, "arm bit not cleared by the load");
    check(pos_ok_at(cyc) && time_valid, "time not valid after the armed 1PPS");

    unique case (rule)
      0: main_scenario();
      1: rule_close_markers();
      2: rule_stepped((prbs_now > 16) ? 1 : 2);
      3: rule_window();
      4: rule_epoch();
      5: rule_reset_copy();
      6: rule_close_moves();
      default: check(0, $sformatf("no rule run %0d", rule));
    endcase
    if (rule != 0) settle_buffers(lines[lines.size() - 1].epoch);
    else           count_fates();

    // COUNTERS
    for (int link = 0; link < 2; link++) begin
      check(expect_q[link].size() == 0,
            $sformatf("link %0d: %0d expected frames never arrived", link, expect_q[link].size()));
      check(got_sent[link] == want_sent[link],
            $sformatf("link %0d SYMBOLS_SENT %0d, want %0d", link, got_sent[link], want_sent[link]));
      check(got_msched[link] == want_msched[link],
            $sformatf("link %0d MUTED_SCHEDULER %0d, want %0d", link, got_msched[link], want_msched[link]));
      check(got_mframer[link] == want_mframer[link],
            $sformatf("link %0d MUTED_FRAMER %0d, want %0d", link, got_mframer[link], want_mframer[link]));
      check(got_stale[link] == want_stale[link],
            $sformatf("link %0d STALE %0d, want %0d", link, got_stale[link], want_stale[link]));
    end
    for (int link = 0; link < 2; link++)
      check(min_setup[link] >= EYE_LIMIT_PS && min_hold[link] >= EYE_LIMIT_PS,
            $sformatf("link %0d clock edge %0.0f ps after data, %0.0f ps before the next change",
                      link, min_setup[link], min_hold[link]));
    check(aligned_checked > ((rule == 0) ? 10 : 3), $sformatf("only %0d marker pairs compared", aligned_checked));
    for (int link = 0; link < 2; link++)
      check(left_out[link] == planned_left_out,
            $sformatf("scenario left out %0d markers on link %0d, planned %0d",
                      left_out[link], link, planned_left_out));
    check((rule != 0 || gates_timed >= 2) && gate_latency <= 17,
          $sformatf("right links enabled at most %0d word clocks after the start gate opened (%0d times), limit 17",
                    gate_latency, gates_timed));
    check(monitor_errors == 0,
          $sformatf("time base differed from the model in %0d cycles over %0d markers",
                    monitor_errors, markers_seen));

    if (rule != 0)
      $display("rule run %0d: %0d markers left out on each link, %0d repeats tried", rule,
               planned_left_out, repeats.size());
    $display("sclk_r offset %0d ps, carrier %0d then %0d PRBs: %0d frames checked on link 0, %0d on link 2, %0d marker pairs",
             sclk_offset_ps, prbs_first, prbs_next, frames_checked[0], frames_checked[1], aligned_checked);
    $display("link 2 marker minus link 0 marker: %0.0f to %0.0f ps", skew_min, skew_max);
    $display("right links enabled %0d word clocks or less after the start gate opened, %0d times",
             gate_latency, gates_timed);
    $display("marker minus due time: %0.0f to %0.0f ps (link 0), %0.0f to %0.0f ps (link 2)",
             lead_min[0], lead_max[0], lead_min[1], lead_max[1]);
    $display("clock edge after data change, least: %0.0f ps (link 0), %0.0f ps (link 2)",
             min_setup[0], min_setup[1]);
    $display("clock edge before next data change, least: %0.0f ps (link 0), %0.0f ps (link 2)",
             min_hold[0], min_hold[1]);
    $display("events link 0: sent %0d, muted by scheduler %0d, muted by framer %0d, stale %0d",
             got_sent[0], got_msched[0], got_mframer[0], got_stale[0]);
    $display("events link 2: sent %0d, muted by scheduler %0d, muted by framer %0d, stale %0d",
             got_sent[1], got_msched[1], got_mframer[1], got_stale[1]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link testbench failed");
    $finish;
  end

  // Arm bit, cleared by the load as the register block does
  always @(negedge word_clk) if (load_done) load_arm = 1'b0;

  initial begin
    #(64'd30_000_000_000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link testbench timed out");
  end

endmodule
