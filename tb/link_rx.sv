// LVDS link receiver, checking symbol frames against the expected words.
`timescale 1ns/1ps
module link_rx #(
  parameter int LINK = 0
) (
  input logic       link_clk,
  input logic [3:0] data
);
  import tb_pkg::*;

  localparam logic [15:0] IDLE    = 16'hCCCC;
  localparam logic [15:0] MARKER0 = 16'hF628;
  localparam logic [15:0] MARKER1 = 16'h9D17;
  localparam int LOCK_WORDS = 16;
  localparam int MAX_WORDS  = 4 + 225 * 14 + 2;
  localparam real GUARD_NS  = 0.15;
  localparam real MATCH_NS  = 15000.0;   // an expected frame's marker against the case's time

  // EXPECTED FRAMES
  int          exp_key [$];
  real         exp_marker_ns [$];
  bit          exp_used [$];
  int          exp_first [$];           // index of the frame's word 0 in exp_words
  int          exp_length [$];
  logic [15:0] exp_words [$];

  task automatic load_expected();
    string path;
    string line;
    int    fd;
    int    line_no;
    int    frame;
    int    slot;
    int    symbol;
    int    count;
    int    pos;
    int    digit;
    int    value;
    int    digits;
    real   marker_ns;
    bit    want_words;
    bit    ok;

    path = {cfg_case_dir, "/", $sformatf("link%0d.txt", LINK)};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report(0, $sformatf("link%0d.txt cannot be opened", LINK));
      return;
    end
    line_no = 0;
    want_words = 0;
    while ($fgets(line, fd) != 0) begin
      line_no++;
      line = strip_comment(line);
      if (has_content(line)) begin
        if (!want_words) begin
          if (field_count(line) == 8 && is_number(field(line, 1)) && is_number(field(line, 3))
              && is_number(field(line, 5)) && is_number(field(line, 7)) && field(line, 0) == "frame" && field(line, 2) == "slot"
              && field(line, 4) == "symbol" && field(line, 6) == "marker_ns"
              && $sscanf(field(line, 1), "%d", frame) == 1 && $sscanf(field(line, 3), "%d", slot) == 1
              && $sscanf(field(line, 5), "%d", symbol) == 1
              && $sscanf(field(line, 7), "%f", marker_ns) == 1) begin
            exp_key.push_back(frame * 280 + slot * 14 + symbol);
            exp_marker_ns.push_back(marker_ns);
            exp_used.push_back(0);
            exp_first.push_back(exp_words.size());
            want_words = 1;
          end else begin
            report(0, $sformatf("link%0d.txt line %0d is not a frame line", LINK, line_no));
          end
        end else begin
          count = 0;
          ok = 1;
          pos = 0;
          digits = 0;
          value = 0;
          while (ok && pos <= line.len()) begin
            if (pos == line.len() || is_space(line[pos])) begin
              if (digits > 0) begin
                exp_words.push_back(value[15:0]);
                count++;
              end
              digits = 0;
              value = 0;
            end else begin
              digit = hex_value(line[pos]);
              if (digit < 0 || digits == 4) ok = 0;
              value = value * 16 + digit;
              digits++;
            end
            pos++;
          end
          if (!ok || count < frame_words_of(1) || count > MAX_WORDS || (count - 6) % 225 != 0) begin
            report(0, $sformatf("link%0d.txt line %0d holds %0d words, not a frame of 1 to 14 groups",
                                LINK, line_no, count));
            repeat (count) void'(exp_words.pop_back());
            count = cfg_frame_words;
            repeat (count) exp_words.push_back(16'h0000);
          end
          exp_length.push_back(count);
          want_words = 0;
        end
      end
    end
    $fclose(fd);
    if (want_words) begin
      report(0, $sformatf("link%0d.txt ends inside a frame", LINK));
      void'(exp_key.pop_back());
      void'(exp_marker_ns.pop_back());
      void'(exp_used.pop_back());
      void'(exp_first.pop_back());
    end

    if (cfg_corrupt_link == LINK) begin
      if (cfg_corrupt_entry < exp_key.size() && cfg_corrupt_word < exp_length[cfg_corrupt_entry]) begin
        pos = exp_first[cfg_corrupt_entry] + cfg_corrupt_word;
        exp_words[pos] = exp_words[pos] ^ (16'h0001 << cfg_corrupt_bit);
        cfg_corrupt_done = 1;
        note($sformatf("link %0d expected frame %0d word %0d bit %0d flipped on request", LINK,
                       cfg_corrupt_entry, cfg_corrupt_word, cfg_corrupt_bit));
      end
    end
  endtask

  // SAMPLING
  // The sample point is placed half a bit after the measured data transitions,
  // so the receiver works with the clock centred on the data or edge-aligned.
  real last_edge = -1.0e9;
  real bit_ns = 1000.0 / 491.52;
  real data_phase = 0.0;
  real delay;
  bit  clock_lost = 0;

  real data_change_at = 0.0;

  always @(data) begin
    data_phase = $realtime - last_edge;
    data_change_at = $realtime;
  end

  always @(link_clk) begin
    if ($realtime - last_edge > 20.0) clock_lost = 1;
    else bit_ns = $realtime - last_edge;
    last_edge = $realtime;
    delay = data_phase + bit_ns / 2.0;
    delay = delay - bit_ns * $floor(delay / bit_ns);
    if (delay < GUARD_NS || delay > bit_ns - GUARD_NS) delay = 0.0;
    if (delay > 0.0) #(delay);
    take_sample(data);
  end

  // WORD BOUNDARY
  logic [3:0] history [4];
  real        bit_start [4];             // start of the bits in history, newest first
  int         sample_count = 0;
  int         idle_run [4];
  bit         locked = 0;
  int         phase = 0;
  longint     word_count = 0;

  task automatic take_sample(input logic [3:0] bits);
    logic [15:0] word;
    int          p;
    if (clock_lost) begin
      clock_lost = 0;
      lose_lock("the link clock stopped");
    end
    for (int i = 0; i < 4; i++) history[i] = {history[i][2:0], bits[i]};
    for (int i = 3; i > 0; i--) bit_start[i] = bit_start[i - 1];
    bit_start[0] = $realtime - (($realtime - data_change_at)
                                - bit_ns * $floor(($realtime - data_change_at) / bit_ns));
    word = {history[3], history[2], history[1], history[0]};
    sample_count++;
    p = sample_count % 4;
    if (!locked) begin
      if (word == IDLE) idle_run[p]++;
      else idle_run[p] = 0;
      if (idle_run[p] >= LOCK_WORDS) begin
        locked = 1;
        phase = p;
        for (int i = 0; i < 4; i++) idle_run[i] = 0;
      end
    end else if (p == phase) begin
      word_count++;
      take_word(word);
    end
  endtask

  // FRAME ASSEMBLY
  typedef enum int {BETWEEN, AFTER_MARKER0, INSIDE} state_t;
  state_t      state = BETWEEN;
  logic [15:0] words [MAX_WORDS];
  int          fill = 0;
  int          frame_groups = 14;       // from header word 3, or the carrier when that is out of range
  int          frame_length = MAX_WORDS;
  real         marker_at;
  real         marker_start;            // first bit of word 0 at the pins
  longint      marker_word;
  bit          gap_fault = 0;
  int          frames_seen = 0;
  int          frames_compared = 0;
  int          groups_muted = 0;
  int          prev_key = -1;
  real         prev_marker_at = 0.0;
  longint      prev_marker_word = 0;

  task automatic lose_lock(input string why);
    if (state != BETWEEN) begin
      if (disturbed(marker_at, $realtime) && !in_compare_window(marker_at))
        note($sformatf("link %0d frame cut after %0d words, %s", LINK, fill, why));
      else
        report(0, $sformatf("link %0d frame cut after %0d words, %s", LINK, fill, why));
    end
    state = BETWEEN;
    locked = 0;
    prev_key = -1;
    for (int i = 0; i < 4; i++) idle_run[i] = 0;
  endtask

  task automatic take_word(input logic [15:0] word);
    case (state)
      BETWEEN: begin
        if (word == MARKER0) begin
          state = AFTER_MARKER0;
          marker_at = $realtime;
          marker_start = bit_start[3];
          marker_word = word_count;
          gap_fault = 0;
        end else if (word != IDLE && !gap_fault) begin
          gap_fault = 1;
          if (disturbed($realtime, $realtime))
            note($sformatf("link %0d word %h between frames", LINK, word));
          else
            report(0, $sformatf("link %0d word %h between frames", LINK, word));
        end
      end
      AFTER_MARKER0: begin
        if (word == MARKER1) begin
          words[0] = MARKER0;
          words[1] = MARKER1;
          fill = 2;
          state = INSIDE;
        end else begin
          state = BETWEEN;
          if (disturbed(marker_at, $realtime))
            note($sformatf("link %0d marker word %h follows 0xF628", LINK, word));
          else
            report(0, $sformatf("link %0d marker word %h follows 0xF628", LINK, word));
        end
      end
      INSIDE: begin
        words[fill] = word;
        fill++;
        if (fill == 4) begin
          frame_groups = int'(words[3][3:0]);
          if (frame_groups < 1 || frame_groups > 14) frame_groups = groups_of(carrier_at(marker_at));
          frame_length = frame_words_of(frame_groups);
        end
        if (fill == frame_length) begin
          state = BETWEEN;
          finish_frame();
        end
      end
    endcase
  endtask

  // FRAME CHECKS
  function automatic int symbol_words(input int key);
    return (key % 14 == 0) ? 4448 : 4384;
  endfunction

  // Returns an empty string when the frame is well formed. Faults are kept in
  // a variable rather than returned from inside the loops, which Icarus mishandles.
  function automatic string structure_fault();
    logic [15:0] crc;
    logic [15:0] mute_map;
    logic [15:0] group_word;
    string       fault;
    int          base;
    int          trailer;
    int          nprb;
    int          at;
    nprb = carrier_at(marker_at);
    trailer = 4 + 225 * frame_groups;
    fault = "";
    if (words[3][13:12] != 2'(LINK))
      fault = $sformatf("link field %0d", words[3][13:12]);
    else if (words[3][3:0] != 4'(groups_of(nprb)))
      fault = $sformatf("group count %0d, %0d expected at %0d PRBs", words[3][3:0], groups_of(nprb), nprb);
    else if (words[3][5:4] != 2'(nprb % 4))
      fault = $sformatf("PRB field %0d, %0d expected at %0d PRBs", words[3][5:4], nprb % 4, nprb);
    else if (words[3][15:14] != 2'b00 || words[3][7:6] != 2'b00)
      fault = $sformatf("header word 3 %h has reserved bits set", words[3]);
    else if (words[2][4:0] > 19 || words[3][11:8] > 13)
      fault = $sformatf("slot %0d symbol %0d out of range", words[2][4:0], words[3][11:8]);
    mute_map = 16'h0000;
    for (int g = 0; g < frame_groups; g++) begin
      base = 4 + 225 * g;
      group_word = words[base];
      mute_map[g] = group_word[15];
      if (fault == "" && (group_word[3:0] != 4'(g) || group_word[14:4] != '0))
        fault = $sformatf("word %0d group word %h in group %0d", base, group_word, g);
      for (int k = 0; k < 224; k++) begin
        if (fault == "" && group_word[15] && words[base + 1 + k] != 16'h0000)
          fault = $sformatf("word %0d is %h inside muted group %0d", base + 1 + k, words[base + 1 + k], g);
        if (fault == "" && !group_word[15] && k % 14 == 0 && words[base + 1 + k][15:8] > 7)
          fault = $sformatf("word %0d exponent %0d in group %0d", base + 1 + k, words[base + 1 + k][15:8], g);
      end
    end

    // PRB positions of the last group beyond the carrier
    base = 4 + 225 * (frame_groups - 1);
    for (int p = 4 * (frame_groups - 1); p < 4 * frame_groups; p++)
      if (p >= nprb)
        for (int k = 0; k < 56; k++) begin
          at = base + 1 + 56 * (p % 4) + k;
          if (fault == "" && words[at] != 16'h0000)
            fault = $sformatf("word %0d is %h at PRB %0d, beyond the carrier of %0d PRBs", at, words[at], p, nprb);
        end
    if (fault == "" && words[trailer] != mute_map)
      fault = $sformatf("trailer %h against group words %h", words[trailer], mute_map);
    crc = 16'hFFFF;
    for (int i = 2; i <= trailer; i++) crc = crc16_word(crc, words[i]);
    if (fault == "" && crc != words[trailer + 1])
      fault = $sformatf("CRC %h, computed %h", words[trailer + 1], crc);
    return fault;
  endfunction

  // The right links fire from their own copy of the time base, so a spacing
  // within two words of the symbol length is accepted, as for the alignment.
  function automatic string spacing_fault(input int key);
    int     expected_key;
    longint spacing;
    if (prev_key < 0 || timing_event_between(prev_marker_at, marker_at)
        || disturbed(prev_marker_at, marker_at))
      return "";
    expected_key = (prev_key + 1) % (256 * 280);
    spacing = marker_word - prev_marker_word;
    if (key != expected_key)
      return $sformatf("follows %s", symbol_name(prev_key));
    if (spacing > symbol_words(prev_key) + 2 || spacing < symbol_words(prev_key) - 2)
      return $sformatf("marker %0d words after the last, %0d expected", spacing,
                       symbol_words(prev_key));
    return "";
  endfunction

  task automatic finish_frame();
    int    key;
    int    entry;
    int    base;
    int    first_bad;
    string fault;
    string name;
    bit    relaxed;

    key = words[2][15:8] * 280 + words[2][4:0] * 14 + words[3][11:8];
    name = $sformatf("link %0d %s", LINK, symbol_name(key));
    frames_seen++;
    for (int g = 0; g < frame_groups; g++) groups_muted += words[4 + 225 * g][15];
    marker_seen(LINK, key, marker_at);

    fault = structure_fault();
    if (fault == "") fault = spacing_fault(key);
    marker_offset_check(LINK, key, marker_start);
    prev_key = key;
    prev_marker_at = marker_at;
    prev_marker_word = marker_word;

    // A backward time move marks a key a second time, so an expected frame is
    // taken only by a frame whose marker lies near the case's marker time.
    entry = -1;
    for (int i = 0; i < exp_key.size(); i++)
      if (entry < 0 && !exp_used[i] && exp_key[i] == key && marker_at > exp_marker_ns[i] - MATCH_NS
          && marker_at < exp_marker_ns[i] + MATCH_NS)
        entry = i;

    if (entry >= 0) begin
      exp_used[entry] = 1;
      frames_compared++;
      base = exp_first[entry];
      first_bad = -1;
      for (int i = 0; i < frame_length && i < exp_length[entry]; i++)
        if (first_bad < 0 && words[i] !== exp_words[base + i]) first_bad = i;
      if (fault != "")
        report(0, $sformatf("%s %s", name, fault));
      else if (frame_length != exp_length[entry])
        report(0, $sformatf("%s has %0d words, expected %0d", name, frame_length, exp_length[entry]));
      else if (first_bad >= 0)
        report(0, $sformatf("%s word %0d is %h, expected %h", name, first_bad, words[first_bad],
                            exp_words[base + first_bad]));
      else
        report(1, $sformatf("%s matches %0d words, marker %0.1f ns, model %0.1f ns", name,
                            frame_length, marker_at, exp_marker_ns[entry]));
    end else begin
      relaxed = disturbed(marker_at, $realtime) && !in_compare_window(marker_at);
      if (in_compare_window(marker_at))
        report(0, $sformatf("%s is in the compare window but not expected", name));
      else if (fault != "" && relaxed)
        note($sformatf("%s %s, during a reset, reference loss, link disable or carrier change", name, fault));
      else if (fault != "")
        report(0, $sformatf("%s %s", name, fault));
      else
        report(1, $sformatf("%s well formed", name));
    end
  endtask

  // CASE START AND END
  initial begin
    for (int i = 0; i < 4; i++) begin
      history[i] = 4'h0;
      bit_start[i] = 0.0;
      idle_run[i] = 0;
    end
    wait (cfg_ready);
    load_expected();
    wait (cfg_finishing);
    finish();
  end

  task automatic finish();
    for (int i = 0; i < exp_key.size(); i++)
      if (!exp_used[i])
        report(0, $sformatf("link %0d %s expected near %0.1f ns was not received", LINK,
                            symbol_name(exp_key[i]), exp_marker_ns[i]));
    note($sformatf("link %0d received %0d frames, compared %0d, %0d groups muted", LINK,
                   frames_seen, frames_compared, groups_muted));
  endtask

endmodule
