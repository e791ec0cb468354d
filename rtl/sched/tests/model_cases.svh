  // MODEL CASE M3: STALE READY BIT AFTER A MARKER MOVE
  // The cycle model found this trace. The last group of symbol s is muted while a lane
  // still holds a claim on it, and its release waits for that claim. The scheduler meanwhile
  // stands at the last group of s + 16, which needs the same claim table word. The lane's
  // completion sets the ready bit and the release clears it again a cycle later. A
  // marker move in the cycle after release_go cuts the settle time from 6 to 4 cycles,
  // so the scheduler reads the old ready bit and issues s + 16 with the data of s.
  // A word-domain reset lets the scheduler mute its way 16 symbols ahead of the release
  // pointer, and DEADLINE_TRIM puts the deadline of the group before the last ahead of the
  // marker of s + 17 and that of the last group after it. A second held PRB, of group 0 of s + 1, keeps the
  // release pointer there, so no later release restarts the settle time.
  sec_beat_t held_beats [4][$];

  // Start deadline of a group after its marker, in ticks
  function automatic int deadline_ticks(input int group);
    return (4 + 225 * group - 384) / 4;
  endfunction

  // Send the PRBs of a group in one layer and hold back the last three beats
  task automatic model_hold_prb(input int port, input int unsigned s, input int layer, input int start,
                                input int count);
    push_data(port, s, layer, start, count);
    held_beats[port].delete();
    repeat (3) held_beats[port].push_front(beat_q[port].pop_back());
  endtask

  // Send the held beats without gaps, and return the cycle of the next release_go
  task automatic model_send_held(input int port, output longint release_cycle);
    keep_queue[port] = 1'b1;
    foreach (held_beats[port][i]) beat_q[port].push_back(held_beats[port][i]);
    do @(posedge clk); while (!dut.release_go);
    release_cycle = cycle;
    keep_queue[port] = 1'b0;
  endtask

  task automatic model_case_stale_ready();
    int unsigned c;
    int unsigned s;
    int unsigned far;
    longint      start;
    longint      release_cycle;
    longint      latency;
    longint      marker_cycle;
    longint      target;

    // Midway between the two deadlines, and the gap between them is wider than the 16 ticks
    // by which the two symbol lengths differ.
    deadline_trim = 16'(1104 - (deadline_ticks(groups - 2) + deadline_ticks(groups - 1)) / 2);

    // Latency from the held beats to the release, measured on symbol c
    wait_marker(tb_sym + 1);
    c = tb_sym + 3;
    model_hold_prb(3, c, 7, last_start, last_prbs);
    wait_decided(c, groups - 1);
    while (!(dut.rp_sym == 8'(c) && dut.rp_group == 4'(groups - 1))) @(posedge clk);
    repeat (50) @(posedge clk);
    start = cycle;
    model_send_held(3, release_cycle);
    latency = release_cycle - start;
    repeat (2) @(posedge clk);
    check(dut.rp_sym == 8'(c + 1), $sformatf("M3: held PRB of %0d released %0d cycles after its beats", c, latency));

    // Symbol s: every layer of the last group but one PRB, which port 3 holds
    s = tb_sym + 3;
    if (s % 14 == 13) s++;
    far = s + 16;
    push_slot_weights(far / 14);
    for (int layer = 0; layer < NLAYER - 1; layer++) push_data(layer % 3, s, layer, last_start, last_prbs);
    model_hold_prb(3, s, 7, last_start, last_prbs);
    model_hold_prb(2, s + 1, 6, 0, 3);
    wait_decided(s, groups - 1);
    check(outcome[s % 256][groups - 1] == 2, "M3: last group of s muted with a claim in flight");

    // Word-domain reset until the scheduler reaches s + 16, which comes after the marker
    // of s + 16 has moved
    word_rst_n = 1'b0;
    marker_cycle = -1;
    while (dut.ip_sym != 8'(far)) begin
      @(posedge clk);
      if (dut.marker_moved && dut.marker.abs_sym == 8'(far)) marker_cycle = cycle;
    end
    word_rst_n = 1'b1;
    clear_outcomes(far, far);
    check(dut.rp_sym == 8'(s) && dut.rp_group == 4'(groups - 1),
          "M3: release pointer held at the last group of s by the claim");

    // Release in the cycle before the marker of s + 17 moves
    check(marker_cycle > 0, "M3: marker of s + 16 seen during the reset");
    target = marker_cycle + 3 * sym_len(far) - 1 - latency;
    while (cycle < target) @(posedge clk);
    model_send_held(3, release_cycle);
    while (!dut.marker_moved) @(posedge clk);
    $display("M3: release_go in cycle %0d, marker of %0d moved in cycle %0d, scheduler at %0d/%0d",
             release_cycle, far + 1, cycle, dut.ip_sym, dut.ip_group);
    check(cycle == release_cycle + 1, "M3: release in the cycle before the marker move");

    wait_decided(far, groups - 1);
    check(outcome[far % 256][groups - 1] == 2,
          $sformatf("M3: last group of s + 16 has no data and is muted, outcome %0d", outcome[far % 256][groups - 1]));
    deadline_trim = '0;
    model_send_held(2, release_cycle);
    wait_lanes_idle();
  endtask

  // MODEL CASE M4: WEIGHT GROUP CLAIMED AS ITS SLOT IS RELEASED
  // The cycle model found this trace. During a word-domain reset the scheduler mutes
  // the last group of the last symbol of slot t at its deadline and releases it three cycles
  // later. A weight section for that group whose lookup falls in the cycle of the mute,
  // or the one before, still sees the slot undecided and is taken. Its claim reaches the
  // release's lookup only after the release has gone, so the group is never freed, and
  // four slots later the weights of the same page and group are dropped as early.
  // The latency from a pushed section to the lookup is measured on group 0, and the
  // cycles from the tick that passes a deadline to the mute on the group before the last.
  function automatic int group_deadline(input int group);
    return (225 * group - 380) >>> 2;
  endfunction

  task automatic model_case_weight_release();
    int unsigned t;
    int unsigned last;
    int          page;
    longint      pushed;
    longint      latency;
    longint      offset;
    longint      decide;
    longint      lookup;
    longint      muted;
    int          before_sections;
    int          before_early;

    wait_lanes_idle();
    t    = tb_sym / 14 + 1;
    last = 14 * t + 13;
    page = int'(t % 4);

    keep_queue[0] = 1'b1;
    pushed = cycle;
    push_weights(0, t, 0);
    while (dut.loader != 2'd1) @(posedge clk);
    latency = cycle - pushed;
    keep_queue[0] = 1'b0;
    for (int g = 1; g < groups - 1; g++) push_weights(g % 4, t, g);
    wait_lanes_idle();

    // Word-domain reset over the last symbol of the slot
    wait_marker(last - 1);
    word_rst_n = 1'b0;
    while (!(dut.marker.abs_sym == 8'(last) && dut.marker.tick == 11'(group_deadline(groups - 2) + 1))) @(posedge clk);
    offset = cycle;
    while (!(dut.self_mute && dut.ip_group == 4'(groups - 2))) @(posedge clk);
    offset = cycle - offset;

    // The last group's mute follows the tick after its deadline by the same offset
    while (!(dut.marker.abs_sym == 8'(last) && dut.marker.tick == 11'(group_deadline(groups - 1) - 20))) @(posedge clk);
    decide = cycle + 3 * 21 + offset;
    while (cycle < decide - latency) @(posedge clk);
    keep_queue[1] = 1'b1;
    push_weights(1, t, groups - 1);
    lookup = -1;
    muted  = -1;
    repeat (3 * latency + 20) begin
      @(posedge clk);
      if (lookup < 0 && dut.loader == 2'd1) lookup = cycle;
      if (muted < 0 && dut.self_mute && dut.ip_sym == 8'(last) && dut.ip_group == 4'(groups - 1)) muted = cycle;
    end
    keep_queue[1] = 1'b0;
    $display("M4: weight lookup in cycle %0d, last group of %0d muted in cycle %0d (latency %0d, offset %0d)",
             lookup, last, muted, latency, offset);
    check(muted > 0 && (lookup == muted || lookup == muted - 1),
          "M4: lookup in the cycle of the slot's last mute or the one before");
    repeat (1000) @(posedge clk);
    word_rst_n = 1'b1;

    while ($signed(8'(dut.rp_sym - 8'(last))) <= 0) @(posedge clk);
    wait_lanes_idle();
    check(dut.weight_state[page][groups - 1] == 2'd0,
          $sformatf("M4: last group of page %0d free once its slot is released, state %0d", page,
                    dut.weight_state[page][groups - 1]));

    before_sections = n_weight_section;
    before_early    = n_weight_early;
    push_weights(2, t + 4, groups - 1);
    wait_lanes_idle();
    check(n_weight_section - before_sections == 1 && n_weight_early == before_early,
          "M4: weights four slots later on the same page and group accepted");
  endtask
