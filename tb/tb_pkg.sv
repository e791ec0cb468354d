// Shared state and helpers of the top-level testbench.
`timescale 1ns/1ps
package tb_pkg;

  // CASE SETTINGS
  string cfg_case_dir   = "";
  bit    cfg_ready      = 0;
  bit    cfg_finishing  = 0;
  int    cfg_seed       = 1;
  int    cfg_nprb       = 56;
  int    cfg_ngroups    = 14;
  int    cfg_frame_words = 3156;
  real   cfg_compare_from = 0.0;
  real   cfg_compare_to   = -1.0;
  real   cfg_end_ns       = 0.0;
  real   cfg_ppm_port [4] = '{0.0, 0.0, 0.0, 0.0};
  real   cfg_ppm_ref    = 0.0;
  real   cfg_ppm_xtal   = 0.0;
  real   cfg_drift_amp  = 20.0;         // ppm, peak
  real   cfg_drift_period = 600000.0;   // ns
  int    cfg_sclk_r_phase = 0;
  int    cfg_corrupt_link = -1;          // +corrupt=link:entry:word:bit
  int    cfg_corrupt_entry = 0;
  int    cfg_corrupt_word = 0;
  int    cfg_corrupt_bit = 0;
  bit    cfg_corrupt_done = 0;

  localparam real WORD_NS  = 1000.0 / 122.88;
  localparam real MARKER_SPREAD_NS = 2.0 * WORD_NS;

  // RESULTS
  int checks_run    = 0;
  int checks_failed = 0;

  function automatic void report(input bit ok, input string what);
    checks_run++;
    if (!ok) checks_failed++;
    $display("%13.3f ns  %s  %s", $realtime, ok ? "PASS" : "FAIL", what);
  endfunction

  function automatic void note(input string what);
    $display("%13.3f ns  NOTE  %s", $realtime, what);
  endfunction

  // DISTURBED INTERVALS
  // Word domain resets, reference loss, disabled links and carrier changes may cut
  // a link frame or drop a marker. Structural faults inside such an interval are
  // noted rather than failed; the compare window is never relaxed. An interval
  // lasts while any of its reasons holds.
  localparam int DISTURB_WORD_RESET = 1;
  localparam int DISTURB_REF_LOST   = 2;
  localparam int DISTURB_LINKS_OFF  = 4;
  localparam int DISTURB_CARRIER    = 8;

  real disturb_from [$];
  real disturb_to [$];
  int  disturb_reasons = 0;
  real timing_event_at [$];

  function automatic void disturb_begin(input real t);
    disturb_from.push_back(t);
    disturb_to.push_back(1.0e18);
  endfunction

  function automatic void disturb_end(input real t);
    int last;
    last = disturb_to.size() - 1;
    if (last >= 0 && disturb_to[last] > 1.0e17) disturb_to[last] = t;
  endfunction

  function automatic void disturb_set(input int reason, input bit on, input real t);
    if (on && disturb_reasons == 0) disturb_begin(t);
    if (on) disturb_reasons = disturb_reasons | reason;
    else if ((disturb_reasons & reason) != 0) begin
      disturb_reasons = disturb_reasons & ~reason;
      if (disturb_reasons == 0) disturb_end(t);
    end
  endfunction

  function automatic bit disturbed(input real from, input real to);
    for (int i = 0; i < disturb_from.size(); i++)
      if (from <= disturb_to[i] + 5000.0 && to >= disturb_from[i]) return 1;
    return 0;
  endfunction

  // Inside an interval itself, without the 5 us after it. All four links start
  // together when a hold ends, so a marker set after that must be whole.
  function automatic bit held_at(input real t);
    for (int i = 0; i < disturb_from.size(); i++)
      if (t <= disturb_to[i] && t >= disturb_from[i]) return 1;
    return 0;
  endfunction

  function automatic void timing_event(input real t);
    timing_event_at.push_back(t);
  endfunction

  function automatic bit timing_event_between(input real from, input real to);
    for (int i = 0; i < timing_event_at.size(); i++)
      if (timing_event_at[i] >= from - 1000.0 && timing_event_at[i] <= to) return 1;
    return 0;
  endfunction

  function automatic bit in_compare_window(input real t);
    return t >= cfg_compare_from && t <= cfg_compare_to;
  endfunction

  function automatic string symbol_name(input int key);
    return $sformatf("frame %0d slot %0d symbol %0d", key / 280, (key % 280) / 14, key % 14);
  endfunction

  // CARRIER
  // The carrier in force from each accepted CARRIER_PRBS write, and from time 0
  // the nprb of config.txt.
  localparam int NPRB_MAX = 56;

  real carrier_from [$];
  int  carrier_value [$];

  function automatic void carrier_set(input real t, input int nprb);
    carrier_from.push_back(t);
    carrier_value.push_back(nprb);
  endfunction

  function automatic int carrier_at(input real t);
    int i;
    i = carrier_from.size() - 1;
    while (i > 0 && carrier_from[i] > t) i--;
    return i < 0 ? cfg_nprb : carrier_value[i];
  endfunction

  function automatic int groups_of(input int nprb);
    return (nprb + 3) / 4;
  endfunction

  function automatic int frame_words_of(input int groups);
    return 4 + 225 * groups + 2;
  endfunction

  // CARRIER HOLD
  // A hold runs from an accepted CARRIER_PRBS write to the last STATUS read that
  // still showed bit 14 or 16 set. No marker may leave inside it.
  real hold_from [$];
  real hold_to [$];
  real marker_log [$];
  int  marker_log_link [$];

  function automatic void hold_begin(input real t);
    hold_from.push_back(t);
    hold_to.push_back(t);
  endfunction

  function automatic void hold_seen(input real t);
    int last;
    last = hold_to.size() - 1;
    if (last >= 0 && t > hold_to[last]) hold_to[last] = t;
  endfunction

  function automatic void hold_check();
    int    count;
    string links;
    for (int i = 0; i < hold_from.size(); i++) begin
      if (hold_to[i] <= hold_from[i] + 1000.0) begin
        note($sformatf("carrier hold from %0.0f ns never seen in STATUS", hold_from[i]));
      end else begin
        count = 0;
        links = "";
        for (int k = 0; k < marker_log.size(); k++)
          if (marker_log[k] > hold_from[i] + 1000.0 && marker_log[k] < hold_to[i]) begin
            count++;
            links = {links, $sformatf(" %0d@%0.0f", marker_log_link[k], marker_log[k])};
          end
        report(count == 0, $sformatf("carrier hold from %0.0f to %0.0f ns, %0d markers sent%s",
                                     hold_from[i], hold_to[i], count, links));
      end
    end
  endfunction

  // FIRST MARKERS
  // After a hold of the word domain or a link disable, the first marker of every
  // link must belong to one symbol, so no symbol leaves on one side alone. Markers
  // within 1 us of the hold's start may still be on their way out and are skipped.
  real restart_from = -1.0;
  int  restart_key [4];
  real restart_at [4];
  int  restart_mask = 0;
  int  restart_checks = 0;

  function automatic void restart_report();
    string keys;
    bit    same;
    keys = "";
    same = restart_mask == 4'hF;
    for (int n = 0; n < 4; n++) begin
      if ((restart_mask >> n) & 1) begin
        keys = {keys, $sformatf(", link %0d %s at %0.1f ns", n, symbol_name(restart_key[n]), restart_at[n])};
        if (restart_key[n] != restart_key[0]) same = 0;
      end else begin
        keys = {keys, $sformatf(", link %0d none", n)};
      end
    end
    restart_checks++;
    report(same, $sformatf("first markers after the hold of %0.0f ns%s", restart_from, keys));
  endfunction

  function automatic void restart_arm(input real t);
    real latest;
    if (restart_from >= 0.0 && restart_mask != 0) begin
      latest = 0.0;
      for (int n = 0; n < 4; n++) if (((restart_mask >> n) & 1) && restart_at[n] > latest) latest = restart_at[n];
      if (latest < t - 2000.0) restart_report();
      else note($sformatf("first markers after the hold of %0.0f ns cut by a new hold", restart_from));
    end
    restart_from = t;
    restart_mask = 0;
  endfunction

  function automatic void restart_marker(input int link, input int key, input real t);
    if (restart_from < 0.0 || t < restart_from + 1000.0 || ((restart_mask >> link) & 1)) return;
    restart_key[link] = key;
    restart_at[link] = t;
    restart_mask = restart_mask | (1 << link);
    if (restart_mask == 4'hF) begin
      restart_report();
      restart_from = -1.0;
    end
  endfunction

  function automatic void restart_finish();
    if (restart_from >= 0.0 && restart_mask != 0) restart_report();
    else if (restart_from >= 0.0)
      note($sformatf("no marker after the hold of %0.0f ns before the end", restart_from));
  endfunction

  // MARKER ALIGNMENT
  int  marker_key [$];
  int  marker_mask [$];
  real marker_first [$];
  real marker_last [$];
  int  marker_sets = 0;

  function automatic void marker_flush(input real now, input bit all);
    int i;
    i = 0;
    while (i < marker_key.size()) begin
      if (all || now - marker_first[i] > 2000.0) begin
        if (now - marker_first[i] <= 2000.0)
          note($sformatf("markers %s seen on links mask %h only, at the end of the run",
                         symbol_name(marker_key[i]), marker_mask[i]));
        else if (held_at(marker_first[i]))
          note($sformatf("markers %s seen on links mask %h only, during a reset or reference loss",
                         symbol_name(marker_key[i]), marker_mask[i]));
        else
          report(0, $sformatf("markers %s seen on links mask %h only", symbol_name(marker_key[i]),
                              marker_mask[i]));
        marker_key.delete(i);
        marker_mask.delete(i);
        marker_first.delete(i);
        marker_last.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void marker_seen(input int link, input int key, input real t);
    int slot;
    real spread;
    marker_log.push_back(t);
    marker_log_link.push_back(link);
    restart_marker(link, key, t);
    slot = -1;
    for (int i = 0; i < marker_key.size(); i++)
      if (slot < 0 && marker_key[i] == key && ((marker_mask[i] >> link) & 1) == 0) slot = i;
    if (slot < 0) begin
      marker_key.push_back(key);
      marker_mask.push_back(0);
      marker_first.push_back(t);
      marker_last.push_back(t);
      slot = marker_key.size() - 1;
    end
    marker_mask[slot] = marker_mask[slot] | (1 << link);
    if (t < marker_first[slot]) marker_first[slot] = t;
    if (t > marker_last[slot]) marker_last[slot] = t;
    if (marker_mask[slot] == 4'hF) begin
      spread = marker_last[slot] - marker_first[slot];
      marker_sets++;
      report(spread <= MARKER_SPREAD_NS,
             $sformatf("markers %s spread %0.3f ns (limit %0.3f)", symbol_name(key), spread,
                       MARKER_SPREAD_NS));
      marker_key.delete(slot);
      marker_mask.delete(slot);
      marker_first.delete(slot);
      marker_last.delete(slot);
    end
    marker_flush(t, 0);
  endfunction

  // AIR TIME
  // Tick n of a time base lies n reference periods after the strobe or 1PPS edge
  // that set it, counted from the last reference edge at or before that edge.
  localparam real TICK_NS = 1000.0 / 30.72;
  localparam int  TICKS_FRAME = 307200;
  localparam int  BASE_SETTLE_TICKS = 12;     // markers nearer a new base may follow the old one
  localparam int  OFFSET_SETTLE_TICKS = 16;   // likewise after an OUTPUT_OFFSET write
  localparam int  OFFSET_RESET = 2192;
  localparam real SIM_ROUNDING_NS = 0.1;

  real ref_edge [$];
  real base_at [$];
  int  base_edge [$];
  int  base_frame [$];                        // -1 while time is not valid
  real offset_at [$];
  int  offset_value [$];
  bit  load_armed = 0;
  int  load_frame = 0;
  int  marker_offsets_checked = 0;

  function automatic int last_ref_edge(input real t);
    int i;
    i = ref_edge.size() - 1;
    while (i >= 0 && ref_edge[i] > t) i--;
    return i;
  endfunction

  function automatic bit time_valid();
    return base_frame.size() > 0 && base_frame[base_frame.size() - 1] >= 0;
  endfunction

  function automatic void time_base(input real t, input int frame);
    base_at.push_back(t);
    base_edge.push_back(last_ref_edge(t));
    base_frame.push_back(frame);
  endfunction

  function automatic void time_pps(input real t);
    if (!load_armed) return;
    load_armed = 0;
    time_base(t, load_frame);
  endfunction

  // A strobe in the second half of a frame starts the next frame.
  function automatic void time_strobe(input real t);
    int b;
    int n;
    int frame;
    if (!time_valid()) return;
    b = base_at.size() - 1;
    if (base_edge[b] < 0) return;
    n = last_ref_edge(t - base_at[b] + ref_edge[base_edge[b]]) - base_edge[b];
    frame = base_frame[b] + n / TICKS_FRAME;
    if (n % TICKS_FRAME >= TICKS_FRAME / 2) frame++;
    time_base(t, frame % 256);
  endfunction

  function automatic void time_lost(input real t);
    load_armed = 0;
    if (time_valid()) time_base(t, -1);
    output_offset_set(t, OFFSET_RESET);
  endfunction

  function automatic void output_offset_set(input real t, input int value);
    offset_at.push_back(t);
    offset_value.push_back(value);
  endfunction

  function automatic real air_time(input int b, input int n);
    int i;
    i = base_edge[b] + n;
    if (base_edge[b] < 0 || i < 0 || i >= ref_edge.size()) return -1.0;
    return base_at[b] + ref_edge[i] - ref_edge[base_edge[b]];
  endfunction

  function automatic int symbol_tick(input int key);
    int symbol;
    symbol = key % 14;
    return ((key % 280) / 14) * 15360 + (symbol == 0 ? 0 : 1112 + (symbol - 1) * 1096);
  endfunction

  // MARKER OFFSET
  // The marker of symbol S is due at air time A(S - OUTPUT_OFFSET). Near a new
  // base or offset the marker may still follow the one before, so both are tried.
  function automatic void marker_offset_check(input int link, input int key, input real marker);
    int    b;
    int    o;
    int    frames;
    int    n;
    int    best_base;
    int    best_offset;
    real   due;
    real   error;
    real   best_error;
    real   early;
    real   late;
    bit    found;
    bit    base_optional;
    bit    offset_optional;
    string name;

    // A right marker can leave one sclk_r cycle late when its time copy lands just
    // before a symbol start, so links 2 and 3 allow two word clocks late.
    early = (link < 2 ? 0.5 : 1.5) * WORD_NS + SIM_ROUNDING_NS;
    late  = (link < 2 ? 0.5 : 2.0) * WORD_NS + SIM_ROUNDING_NS;
    name = $sformatf("link %0d %s marker at %0.3f ns", link, symbol_name(key), marker);
    b = base_at.size() - 1;
    while (b >= 0 && base_at[b] > marker) b--;
    o = offset_at.size() - 1;
    while (o >= 0 && offset_at[o] > marker) o--;
    if (b < 0 || base_frame[b] < 0 || o < 0) begin
      report(0, {name, " with no valid time base"});
      return;
    end

    base_optional = 0;
    offset_optional = 0;
    found = 0;
    best_error = 0.0;
    best_base = b;
    best_offset = o;
    for (int bb = b; bb >= b - 1 && bb >= 0; bb--) begin
      for (int oo = o; oo >= o - 1 && oo >= 0; oo--) begin
        if ((bb == b || base_optional) && (oo == o || offset_optional) && base_frame[bb] >= 0) begin
          frames = (key / 280 - base_frame[bb]) % 256;
          if (frames < 0) frames += 256;
          if (frames >= 128) frames -= 256;
          n = frames * TICKS_FRAME + symbol_tick(key) - offset_value[oo];
          due = air_time(bb, n);
          if (bb == b && oo == o) begin
            base_optional = b > 0 && n < BASE_SETTLE_TICKS;
            offset_optional = o > 0 && due < offset_at[o] + OFFSET_SETTLE_TICKS * TICK_NS;
          end
          if (due >= 0.0) begin
            error = marker - due;
            if (!found || (error > 0.0 ? error : -error) < (best_error > 0.0 ? best_error : -best_error)) begin
              best_error = error;
              best_base = bb;
              best_offset = oo;
            end
            found = 1;
          end
        end
      end
    end
    if (!found) begin
      report(0, {name, ", air time not known"});
      return;
    end
    marker_offsets_checked++;
    name = $sformatf("%s, offset %0d, %0.3f ns from due time (limits -%0.2f, +%0.2f)", name,
                     offset_value[best_offset], best_error, early, late);
    if (best_base != b || best_offset != o) name = {name, ", following the previous setting"};
    report(best_error > -early && best_error <= late, name);
  endfunction

  // COUNTER SNAPSHOT
  // FCS_ERRORS of port n counts a frame 72.5 to 94.3 ns after its R0, and the
  // buffer capture edge lies 69.7 to 107.4 ns after the SNAPSHOT write's last
  // data bit. The bounds get the same 0.1 ns allowance as the markers.
  localparam real FCS_COUNT_MIN_NS = 72.5;
  localparam real FCS_COUNT_MAX_NS = 94.3;
  localparam real CAPTURE_MIN_NS = 69.7;
  localparam real CAPTURE_MAX_NS = 107.4;

  int  fcs_error_port [$];
  real fcs_error_at [$];
  real fcs_count_from = 0.0;

  function automatic void fcs_error_seen(input int port, input real at);
    fcs_error_port.push_back(port);
    fcs_error_at.push_back(at);
  endfunction

  // R0 of the k-th counted frame of a port, from 1, or -1 if there is none.
  function automatic real fcs_error_time(input int port, input int k);
    int seen;
    seen = 0;
    for (int i = 0; i < fcs_error_at.size(); i++)
      if (fcs_error_port[i] == port && fcs_error_at[i] > fcs_count_from) begin
        seen++;
        if (seen == k) return fcs_error_at[i];
      end
    return -1.0;
  endfunction

  function automatic int fcs_errors_before(input int port, input real t);
    int count;
    count = 0;
    for (int i = 0; i < fcs_error_at.size(); i++)
      if (fcs_error_port[i] == port && fcs_error_at[i] > fcs_count_from && fcs_error_at[i] <= t) count++;
    return count;
  endfunction

  // One capture instant T must explain the four FCS_ERRORS counts at once.
  function automatic void snapshot_fcs_check(input real written, input int count0, input int count1,
                                             input int count2, input int count3);
    int    count [4];
    real   from;
    real   to;
    real   at;
    string counts;
    count[0] = count0;
    count[1] = count1;
    count[2] = count2;
    count[3] = count3;
    from = written + CAPTURE_MIN_NS - SIM_ROUNDING_NS;
    to = written + CAPTURE_MAX_NS + SIM_ROUNDING_NS;
    counts = "";
    for (int n = 0; n < 4; n++) begin
      counts = {counts, $sformatf(" %0d (%0d to %0d)", count[n],
                                  fcs_errors_before(n, written - 24.6),
                                  fcs_errors_before(n, written + 34.9))};
      if (count[n] > 0) begin
        at = fcs_error_time(n, count[n]);
        if (at < 0.0) from = 1.0e18;
        else if (at + FCS_COUNT_MIN_NS - SIM_ROUNDING_NS > from) from = at + FCS_COUNT_MIN_NS - SIM_ROUNDING_NS;
      end
      at = fcs_error_time(n, count[n] + 1);
      if (at >= 0.0 && at + FCS_COUNT_MAX_NS + SIM_ROUNDING_NS < to) to = at + FCS_COUNT_MAX_NS + SIM_ROUNDING_NS;
    end
    if (from <= to)
      report(1, $sformatf("snapshot of %0.1f ns, FCS_ERRORS%s fit one capture at %0.1f to %0.1f ns",
                          written, counts, from - written, to - written));
    else
      report(0, $sformatf("snapshot of %0.1f ns, FCS_ERRORS%s fit no single capture instant",
                          written, counts));
  endfunction

  function automatic void snapshot_symbols_check(input real written, input int link0, input int link1,
                                                 input int link2, input int link3);
    report(link1 == link0 && link2 - link0 <= 1 && link0 - link2 <= 1 && link3 - link0 <= 1
           && link0 - link3 <= 1,
           $sformatf("snapshot of %0.1f ns, SYMBOLS_SENT %0d %0d %0d %0d", written, link0, link1, link2,
                     link3));
  endfunction

  // TEXT HELPERS
  function automatic int hex_value(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic bit is_space(input byte c);
    return c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13;
  endfunction

  function automatic string strip_comment(input string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] == "#") return line.substr(0, i - 1);
    return line;
  endfunction

  function automatic bit has_content(input string line);
    for (int i = 0; i < line.len(); i++)
      if (!is_space(line[i])) return 1;
    return 0;
  endfunction

  // Whitespace-separated fields. $sscanf return counts differ between
  // simulators when a line has fewer fields than conversions, so lines are split here.
  function automatic int field_count(input string line);
    int  count;
    bit  in_field;
    count = 0;
    in_field = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (is_space(line[i])) in_field = 0;
      else if (!in_field) begin
        in_field = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic string field(input string line, input int index);
    int first;
    int count;
    bit in_field;
    count = -1;
    in_field = 0;
    first = 0;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || is_space(line[i])) begin
        if (in_field && count == index) return line.substr(first, i - 1);
        in_field = 0;
      end else if (!in_field) begin
        in_field = 1;
        count++;
        first = i;
      end
    end
    return "";
  endfunction

  function automatic bit is_number(input string text);
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || text[i] == "-" || text[i] == "+" || text[i] == "."
            || text[i] == "e" || text[i] == "E"))
        return 0;
    return 1;
  endfunction

  // CRC-16, polynomial 0x1021, most significant bit first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--) begin
      if (c[15] ^ word[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else                 c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // CLOCK OFFSET
  // Triangle drift of cfg_drift_amp around the case offset, clipped to the
  // +-100 ppm that the board allows.
  function automatic real clock_ppm(input real base, input real phase, input real t);
    real x;
    real ppm;
    x = t / cfg_drift_period + phase;
    x = x - $floor(x);
    ppm = base + cfg_drift_amp * (x < 0.5 ? 4.0 * x - 1.0 : 3.0 - 4.0 * x);
    if (ppm > 100.0) ppm = 100.0;
    if (ppm < -100.0) ppm = -100.0;
    return ppm;
  endfunction

endpackage
