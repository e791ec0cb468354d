// Directed unit testbench of buf_ctl with the real write arbiter and weight store.
`timescale 1ps/1ps

module tb_buf_ctl #(
  parameter int HOLDOFF_CYCLES = 2048
);
  import dl_pkg::*;
  import link_pkg::*;

  localparam int MAX_COUNT = 53;            // largest data section in one frame

  // CARRIER
  // +carrier=N runs every case at N PRBs, 16 to 56. A layer goes in two sections, the first
  // of head PRBs at most, and the last group holds last_prbs PRBs.
  int       prbs = NPRB;
  int       groups;
  int       head;
  int       tail;
  int       bunch;
  int       last_start;
  int       last_prbs;
  carrier_t carrier;

  assign carrier = carrier_tables(6'(prbs));

  function automatic void set_carrier_sizes();
    groups     = (prbs + 3) / 4;
    head       = (prbs > MAX_COUNT) ? MAX_COUNT : prbs - 1;
    tail       = prbs - head;
    bunch      = prbs / 4;
    last_start = 4 * (groups - 1);
    last_prbs  = prbs - last_start;
  endfunction

  // CLOCKS AND RESETS
  // Three buffer clocks and four word clocks make one tick to within 4 ps.
  logic clk = 1'b0;
  logic word_clk = 1'b0;
  logic rst_n = 1'b0;
  logic word_rst_n = 1'b0;
  logic timebase_rst_n = 1'b0;

  always #5426 clk = ~clk;
  always #4069 word_clk = ~word_clk;

  // DUT SIGNALS
  logic [3:0]       sec_valid;
  logic [3:0]       sec_ready;
  sec_beat_t        sec_beat [4];
  logic [3:0]       sec_abort;
  logic [3:0]       port_up;
  logic             accept_sections;
  logic [3:0]       port_enable;
  logic [3:0]       window_depth;
  logic [15:0]      deadline_trim;
  logic             copy_send;
  logic             copy_slot;
  time_copy_t       copy_data;
  logic [3:0]       wr_valid;
  logic [3:0][2:0]  wr_layer;
  logic [3:0][12:0] wr_addr;
  logic [3:0][3:0]  wr_be;
  logic [3:0][35:0] wr_data;
  logic             wt_valid, wt_ready, wt_last, load_done;
  logic [1:0]       wt_page;
  logic [3:0]       wt_group, wt_antenna;
  logic [2:0]       wt_layer;
  logic [15:0]      wt_re, wt_im;
  logic             job_valid, job_ready;
  job_t             job;
  logic             rel_valid, rel_ready;
  release_t         rel;
  logic             time_valid;
  logic [7:0]       sched_symbol;
  logic             ev_data_section, ev_weight_section, ev_prb_early, ev_prb_late;
  logic             ev_prb_duplicate, ev_prb_aborted, ev_weight_early, ev_weight_late;
  logic             ev_weight_duplicate, ev_group_issued, ev_group_muted, ev_group_taken_back;

  buf_ctl #(.HOLDOFF_CYCLES(HOLDOFF_CYCLES)) dut (.*);

  // HOLD-OFF OVERRIDE
  // +holdoff=N puts N in the hold-off counter whenever the reset loads it, as a build with
  // HOLDOFF_CYCLES at N would, so the short hold-off needs no build of its own.
  int unsigned holdoff_override = 0;

  initial void'($value$plusargs("holdoff=%d", holdoff_override));

  always @(dut.holdoff)
    if (holdoff_override != 0 && dut.holdoff == 12'(HOLDOFF_CYCLES))
      dut.holdoff = 12'(holdoff_override);

  // BUFFERS BEHIND THE DUT
  logic [NLAYER-1:0][35:0] rd_data;
  logic [WROW_BITS-1:0]    wrd_data;

  sym_buffers u_buffers (
    .buf_clk    (clk),
    .buf_rst_n  (rst_n),
    .wr_valid   (wr_valid),
    .wr_layer   (wr_layer),
    .wr_addr    (wr_addr),
    .wr_be      (wr_be),
    .wr_data    (wr_data),
    .word_clk   (word_clk),
    .word_rst_n (word_rst_n),
    .rd_en      (1'b0),
    .rd_addr    ('0),
    .rd_data    (rd_data)
  );

  weight_store u_weights (
    .buf_clk    (clk),
    .buf_rst_n  (rst_n),
    .wt_valid   (wt_valid),
    .wt_ready   (wt_ready),
    .wt_page    (wt_page),
    .wt_group   (wt_group),
    .wt_antenna (wt_antenna),
    .wt_layer   (wt_layer),
    .wt_re      (wt_re),
    .wt_im      (wt_im),
    .wt_last    (wt_last),
    .load_done  (load_done),
    .word_clk   (word_clk),
    .word_rst_n (word_rst_n),
    .wrd_en     (1'b0),
    .wrd_row    ('0),
    .wrd_data   (wrd_data)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // TIME BASE ON THE WORD CLOCK
  // Marker time as a linear symbol count, converted to frame, slot and symbol. A time move
  // shifts the count by whole symbols and then by ticks at a tick edge and sends a copy in
  // the next word clock, as the symbol timing does after a conversion. A move with new air
  // time toggles the epoch.
  int unsigned tb_sym = 0;
  int unsigned tb_tick = 0;
  logic [1:0]  phase = '0;
  logic        tb_epoch = 1'b0;
  bit          move_request = 1'b0;
  int          move_symbols = 0;
  int          move_ticks = 0;
  bit          move_new_air = 1'b0;
  logic        move_copy = 1'b0;

  function automatic int unsigned sym_len(input int unsigned s);
    return (s % 14 == 0) ? 1112 : 1096;
  endfunction

  function automatic sym_pos_t pos_of(input int unsigned s, input int unsigned tick);
    sym_pos_t p;
    p.frame   = 8'((s / 280) % 256);
    p.slot    = 5'((s % 280) / 14);
    p.symbol  = 4'(s % 14);
    p.tick    = 11'(tick);
    p.abs_sym = 8'(s % 256);
    return p;
  endfunction

  always @(posedge word_clk or negedge timebase_rst_n)
    if (!timebase_rst_n) begin
      phase     <= '0;
      tb_sym    <= 0;
      tb_tick   <= 0;
      move_copy <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd0) move_copy <= 1'b0;
      if (phase == 2'd3) begin
        int unsigned s;
        int unsigned t;
        int          shifted;
        s = tb_sym;
        t = tb_tick + 1;
        if (tb_tick == sym_len(tb_sym) - 1) begin
          s = tb_sym + 1;
          t = 0;
        end
        if (move_request) begin
          s = int'(s) + move_symbols;
          if (t >= sym_len(s)) t = sym_len(s) - 1;
          shifted = int'(t) + move_ticks;
          while (shifted < 0) begin
            s--;
            shifted += int'(sym_len(s));
          end
          while (shifted >= int'(sym_len(s))) begin
            shifted -= int'(sym_len(s));
            s++;
          end
          t = shifted;
          if (move_new_air) tb_epoch <= !tb_epoch;
          move_copy    <= 1'b1;
          move_request = 1'b0;
        end
        tb_sym  <= s;
        tb_tick <= t;
      end
    end

  assign copy_slot = phase == 2'd0;
  assign copy_send = phase == 2'd0 && (tb_tick == 0 || move_copy);
  assign copy_data = {timebase_rst_n, timebase_rst_n, tb_epoch, pos_of(tb_sym, tb_tick)};

  // SECTION CONTENT
  // The symbol enters as its count modulo 256, as the array names it. data_salt changes the
  // samples after a move to new air time, so data kept from before it would not match.
  int unsigned data_salt = 0;

  function automatic logic [35:0] sample_word(input int unsigned s, input int layer, input int prb,
                                              input int word);
    int unsigned sym;
    sym = s % 256;
    return {8'(sym), 3'(layer), 6'(prb), 3'(word),
            16'((sym * 7919 + layer * 131 + prb * 17 + word + data_salt * 4099) & 16'hFFFF)};
  endfunction

  function automatic logic [2:0] prb_exponent(input int unsigned s, input int layer, input int prb);
    return 3'((s + layer + prb) % 8);
  endfunction

  function automatic logic [31:0] weight_word(input int unsigned slot_count, input int group,
                                              input int antenna, input int layer);
    return 32'(slot_count * 1000 + group * 100 + antenna * 8 + layer);
  endfunction

  // PORT DRIVERS
  // Each port plays a queue of beats with random gaps. A flush empties the queue and,
  // when a section was in flight, pulses sec_abort a cycle later as rx_port does.
  sec_beat_t beat_q [4][$];
  int        stall_percent = 20;
  bit  [3:0] in_flight = '0;
  bit  [3:0] abort_next = '0;
  int        flush_after [4] = '{-1, -1, -1, -1};
  int        taken_count [4] = '{0, 0, 0, 0};
  bit  [3:0] keep_queue = '0;

  task automatic push_data(input int port, input int unsigned s, input int layer, input int start,
                           input int count);
    sec_beat_t b;
    for (int prb = start; prb < start + count; prb++)
      for (int w = 0; w < WORDS_PER_PRB; w++) begin
        b          = '0;
        b.kind     = 1'b0;
        b.first    = (prb == start && w == 0);
        b.last     = (prb == start + count - 1 && w == WORDS_PER_PRB - 1);
        b.frame    = 8'((s / 280) % 256);
        b.slot     = 5'((s % 280) / 14);
        b.symbol   = 4'(s % 14);
        b.layer    = 3'(layer);
        b.prb      = 6'(prb);
        b.index    = 4'(w);
        b.exponent = prb_exponent(s, layer, prb);
        b.data     = sample_word(s, layer, prb, w);
        beat_q[port].push_back(b);
      end
  endtask

  task automatic push_weights(input int port, input int unsigned slot_count, input int group);
    sec_beat_t b;
    for (int antenna = 0; antenna < NANT; antenna++)
      for (int layer = 0; layer < NLAYER; layer++) begin
        b        = '0;
        b.kind   = 1'b1;
        b.first  = (antenna == 0 && layer == 0);
        b.last   = (antenna == NANT - 1 && layer == NLAYER - 1);
        b.frame  = 8'((slot_count / 20) % 256);
        b.slot   = 5'(slot_count % 20);
        b.layer  = 3'(layer);
        b.prb    = 6'(group);
        b.index  = 4'(antenna);
        b.data   = {4'd0, weight_word(slot_count, group, antenna, layer)};
        beat_q[port].push_back(b);
      end
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      sec_abort[p] <= abort_next[p];
      abort_next[p] = 1'b0;
      if (sec_valid[p] && sec_ready[p] && rst_n) begin
        if (sec_beat[p].first) in_flight[p] = 1'b1;
        if (sec_beat[p].last)  in_flight[p] = 1'b0;
        void'(beat_q[p].pop_front());
        taken_count[p]++;
      end
      if (flush_after[p] >= 0 && taken_count[p] >= flush_after[p]) begin
        beat_q[p].delete();
        flush_after[p] = -1;
        abort_next[p]  = in_flight[p];
        in_flight[p]   = 1'b0;
      end
      if (!rst_n && !keep_queue[p]) begin
        beat_q[p].delete();
        in_flight[p] = 1'b0;
      end
      if (beat_q[p].size() > 0 && (keep_queue[p] || ($urandom % 100) >= stall_percent)) begin
        sec_valid[p] <= 1'b1;
        sec_beat[p]  <= beat_q[p][0];
      end else begin
        sec_valid[p] <= 1'b0;
      end
    end
  end

  initial begin
    sec_valid = '0;
    sec_abort = '0;
    for (int p = 0; p < 4; p++) sec_beat[p] = '0;
  end

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++)
      if (beat_q[p].size() != 0 || sec_valid[p]) return 1'b0;
    return 1'b1;
  endfunction

  // SHADOW OF THE SYMBOL BUFFERS
  logic [35:0] shadow [8][8192];

  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (wr_valid[p])
        for (int lane = 0; lane < 4; lane++)
          if (wr_be[p][lane])
            shadow[wr_layer[p]][wr_addr[p]][9*lane +: 9] = wr_data[p][9*lane +: 9];

  function automatic bit group_data_ok(input logic [7:0] s, input logic [3:0] group);
    int bad;
    bad = 0;
    for (int layer = 0; layer < NLAYER; layer++)
      for (int j = 0; j < 4; j++) begin
        int prb;
        logic [35:0] header;
        prb = 4 * int'(group) + j;
        if (prb >= prbs) continue;
        for (int w = 0; w < WORDS_PER_PRB; w++)
          if (shadow[layer][data_addr(s[3:0], 6'(prb), 3'(w))] !== sample_word(s, layer, prb, w)) bad++;
        header = shadow[layer][hdr_addr(s[3:0], group)];
        if (header[9*j +: 9] !== hdr_lane(s[7:4], prb_exponent(s, layer, prb))) bad++;
      end
    return bad == 0;
  endfunction

  // PRECODE ARRAY STAND-IN
  // Takes jobs in order, holds an issued group for array_hold word clocks and returns one
  // token per job. Data of every issued group is checked against the shadow when taken.
  // When freeze_sym is set, the first issued job of that symbol stays in the array until
  // array_frozen is cleared.
  int        array_busy = 0;
  int        array_hold = 200;
  int        freeze_sym = -1;
  bit        array_frozen = 1'b0;
  bit        froze = 1'b0;
  release_t  frozen_job;
  longint    frozen_token_cycle = -1;
  bit        token_held = 1'b0;
  release_t  token_value;
  int        data_errors = 0;
  int        jobs_seen = 0;
  int        job_order_errors = 0;
  bit        have_last_job = 1'b0;
  job_t      last_job;
  int        last_watch = -1;          // symbol whose last group is followed
  bit        last_job_taken = 1'b0;
  int        tokens_returned = 0;
  bit        array_restart = 1'b0;     // a realign restarted the job order

  assign job_ready = word_rst_n && array_busy == 0 && !token_held;
  assign rel_valid = token_held && array_busy == 0;
  assign rel       = token_value;

  always @(posedge word_clk or negedge word_rst_n)
    if (!word_rst_n) begin
      array_busy    <= 0;
      token_held    <= 1'b0;
      have_last_job = 1'b0;
    end else begin
      if (!rst_n || array_restart) have_last_job = 1'b0;
      array_restart = 1'b0;
      if (rel_valid && rel_ready) begin
        tokens_returned++;
        token_held <= 1'b0;
        if (froze && frozen_token_cycle < 0 && rel == frozen_job) frozen_token_cycle = cycle;
      end
      if (array_busy > 0 && !array_frozen) array_busy <= array_busy - 1;
      if (job_valid && job_ready) begin
        jobs_seen++;
        if (have_last_job) begin
          logic [7:0] expect_sym;
          logic [3:0] expect_group;
          expect_sym   = (last_job.group == 4'(groups - 1)) ? last_job.sym + 8'd1 : last_job.sym;
          expect_group = (last_job.group == 4'(groups - 1)) ? 4'd0 : last_job.group + 4'd1;
          if (job.sym != expect_sym || job.group != expect_group) job_order_errors++;
        end
        have_last_job = 1'b1;
        last_job      = job;
        token_held  <= 1'b1;
        token_value <= {job.sym, job.group};
        if (!job.mute) begin
          if (last_watch >= 0 && job.sym == 8'(last_watch) && job.group == 4'(groups - 1)) last_job_taken = 1'b1;
          array_busy <= array_hold;
          if (freeze_sym >= 0 && job.sym == 8'(freeze_sym)) begin
            array_frozen = 1'b1;
            froze        = 1'b1;
            frozen_job   = {job.sym, job.group};
            freeze_sym   = -1;
            array_busy  <= 2;
          end
          if (!group_data_ok(job.sym, job.group)) begin
            data_errors++;
            $display("FAIL %0t: issued group %0d/%0d has wrong buffer data", $time, job.sym, job.group);
          end
        end
      end
    end

  // DECISION LOG
  // Outcome of every group by absolute symbol: 0 none, 1 issued, 2 muted, 3 muted in a word reset.
  int  outcome [256][16];
  int  decision_order_errors = 0;
  bit  have_last_decision = 1'b0;
  logic [7:0] last_sym;
  logic [3:0] last_group;
  longint decision_count = 0;
  longint first_decision_cycle = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) have_last_decision = 1'b0;
    else if (dut.deciding) begin
      if (have_last_decision) begin
        logic [7:0] expect_sym;
        logic [3:0] expect_group;
        expect_sym   = (last_group == 4'(groups - 1)) ? last_sym + 8'd1 : last_sym;
        expect_group = (last_group == 4'(groups - 1)) ? 4'd0 : last_group + 4'd1;
        if (dut.ip_sym != expect_sym || dut.ip_group != expect_group) decision_order_errors++;
      end else begin
        first_decision_cycle = cycle;
      end
      have_last_decision = 1'b1;
      last_sym   = dut.ip_sym;
      last_group = dut.ip_group;
      decision_count++;
      outcome[dut.ip_sym][dut.ip_group] = dut.issue ? 1 : dut.mute ? 2 : 3;
    end

  // EVENT COUNTS
  int n_data_section, n_weight_section, n_prb_early, n_prb_late, n_prb_duplicate, n_prb_aborted;
  int n_weight_early, n_weight_late, n_weight_duplicate, n_issued, n_muted, n_taken_back;
  int n_writes;

  always @(posedge clk) begin
    n_data_section     += int'(ev_data_section);
    n_weight_section   += int'(ev_weight_section);
    n_prb_early        += int'(ev_prb_early);
    n_prb_late         += int'(ev_prb_late);
    n_prb_duplicate    += int'(ev_prb_duplicate);
    n_prb_aborted      += int'(ev_prb_aborted);
    n_weight_early     += int'(ev_weight_early);
    n_weight_late      += int'(ev_weight_late);
    n_weight_duplicate += int'(ev_weight_duplicate);
    n_issued           += int'(ev_group_issued);
    n_muted            += int'(ev_group_muted);
    n_taken_back       += int'(ev_group_taken_back);
    n_writes           += $countones(wr_valid);
  end

  // HEADER WRITES PER PORT
  // Cycles of the first and last header write taken from each port since the last clear,
  // which gives a lane's rate of PRBs independent of its start-up latency.
  longint hdr_first [4];
  longint hdr_last [4];
  int     hdr_count [4] = '{0, 0, 0, 0};

  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (wr_valid[p] && int'(wr_addr[p]) >= BUF_HDR_BASE) begin
        if (hdr_count[p] == 0) hdr_first[p] = cycle;
        hdr_last[p] = cycle;
        hdr_count[p]++;
      end

  // BANK WAITS
  // Longest run of cycles in which a lane had a write lined up for the next cycle and
  // lost its bank to another lane
  int bank_wait [4] = '{0, 0, 0, 0};
  int bank_wait_max = 0;

  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (rst_n && dut.write_next[p] && !dut.write_grant_next[p]) begin
        bank_wait[p]++;
        if (bank_wait[p] > bank_wait_max) bank_wait_max = bank_wait[p];
      end else begin
        bank_wait[p] = 0;
      end

  // FIRST WRITE TO GROUP 0 OF A WATCHED SYMBOL
  int     watch_sym = -1;
  longint watch_write_cycle = -1;

  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (watch_sym >= 0 && watch_write_cycle < 0 && wr_valid[p] &&
          (wr_addr[p] == hdr_addr(4'(watch_sym), 4'd0) ||
           (wr_addr[p] >= data_addr(4'(watch_sym), 6'd0, 3'd0) &&
            wr_addr[p] <= data_addr(4'(watch_sym), 6'd3, 3'd5))))
        watch_write_cycle = cycle;

  // ISSUE DEADLINES
  // Every group must be issued by its start deadline in the testbench's own marker time,
  // which runs about a tick ahead of the unit's copy, so two ticks are allowed.
  int late_issues = 0;
  int issue_margin = 1 << 20;         // least ticks from an issue to its deadline

  function automatic int ticks_after_marker(input int lin);
    int t;
    t = int'(tb_tick);
    if (lin <= int'(tb_sym)) for (int s = lin; s < int'(tb_sym); s++) t += int'(sym_len(s));
    else                     for (int s = int'(tb_sym); s < lin; s++) t -= int'(sym_len(s));
    return t;
  endfunction

  always @(posedge clk)
    if (rst_n && dut.issue) begin
      int lin;
      int slack;
      lin   = int'(tb_sym) + int'($signed(8'(dut.ip_sym - 8'(tb_sym))));
      slack = group_deadline(int'(dut.ip_group)) + int'($signed(deadline_trim)) - ticks_after_marker(lin);
      if (slack < issue_margin) issue_margin = slack;
      if (slack < -2) begin
        late_issues++;
        $display("FAIL %0t: group %0d/%0d issued %0d ticks after its deadline", $time, dut.ip_sym, dut.ip_group,
                 -slack);
      end
    end

  // REALIGN WATCH
  // From a time move until the scheduler restarts, no section may start and no group may
  // be decided. The restart is taken from the unit, and the decision and job orders
  // start again there.
  bit          realign_watch = 1'b0;
  int          starts_in_realign = 0;
  int          decisions_in_realign = 0;
  int          restart_count = 0;
  longint      restart_cycle = -1;
  int unsigned restart_tb_sym;
  int unsigned restart_tb_tick;
  int unsigned sweep_tb_sym;       // marker symbol when the sweep began
  int unsigned sweep_tb_tick;
  bit          restart_drained = 1'b0;
  int          restart_events = 0;
  bit          restart_in_flight = 1'b0;
  logic [7:0]  restart_symbol;
  bit          restart_seen = 1'b0;

  function automatic int section_events();
    return n_data_section + n_weight_section + n_prb_early + n_prb_late + n_prb_duplicate + n_prb_aborted +
           n_weight_early + n_weight_duplicate;
  endfunction

  always @(posedge clk) begin
    // The pointers are loaded in the cycle after the restart, and show a cycle later
    if (restart_seen && dut.live) begin
      restart_symbol = sched_symbol;
      restart_seen   = 1'b0;
    end
    if (realign_watch) begin
      // A first beat may wait in its lane's beat register, so the lane's own start is counted
      starts_in_realign += int'(dut.g_lane[0].u_lane.section_start) + int'(dut.g_lane[1].u_lane.section_start) +
                           int'(dut.g_lane[2].u_lane.section_start) + int'(dut.g_lane[3].u_lane.section_start);
      if (dut.deciding) decisions_in_realign++;
    end
    if (rst_n && dut.resweep) begin
      sweep_tb_sym  = tb_sym;
      sweep_tb_tick = tb_tick;
    end
    if (rst_n && dut.restart) begin
      restart_count++;
      restart_cycle      = cycle;
      restart_tb_sym     = tb_sym;
      restart_tb_tick    = tb_tick;
      restart_drained    = !job_valid && !token_held && array_busy == 0 && dut.rp_at_ip && !dut.token_valid;
      restart_events     = section_events();
      restart_in_flight  = |dut.lane_busy;
      realign_watch      = 1'b0;
      have_last_decision = 1'b0;
      array_restart      = 1'b1;
      restart_seen       = 1'b1;
    end
  end

  // DECIDED ONCE PER AIR TIME
  // Every group decided under the current epoch, keyed by linear symbol and group. No key
  // may be decided twice. An offset realign keeps the keys of the 16 symbols from the
  // restart symbol on, because those decisions stand, and drops the others, which a later
  // move may bring round again. An epoch toggle, a realign with one in it and a
  // buffer-domain reset clear the record. When the sweep began in the first ticks of a
  // symbol, either of two symbols may be the restart symbol, so only the 15 that both
  // windows share are kept.
  bit         decided [int];
  logic       decided_epoch = 1'b0;
  bit         new_air_moved = 1'b0;  // a move with new air time since the last restart
  int         double_decisions = 0;
  bit         first_pending = 1'b0;
  bit         first_seen = 1'b0;
  int         first_sym;             // first decision after the last restart
  int         first_group;
  int         first_outcome;
  longint     first_cycle;

  function automatic int linear_sym(input logic [7:0] s);
    return int'(tb_sym) + int'($signed(8'(s - 8'(tb_sym))));
  endfunction

  always @(posedge clk) begin
    if (tb_epoch != decided_epoch) begin
      decided.delete();
      decided_epoch = tb_epoch;
    end
    if (!rst_n) begin
      decided.delete();
      first_pending = 1'b0;
    end else begin
      if (dut.restart) begin
        int low;
        int high;
        int stale [$];
        low  = int'(sweep_tb_sym) + 1;
        high = int'(sweep_tb_sym) + ((sweep_tb_tick < 8) ? 15 : 16);
        if (new_air_moved) decided.delete();
        new_air_moved = 1'b0;
        foreach (decided[key]) if (key / 16 < low || key / 16 > high) stale.push_back(key);
        foreach (stale[i]) decided.delete(stale[i]);
        first_pending = 1'b1;
        first_seen    = 1'b0;
      end
      if (dut.deciding) begin
        int key;
        key = 16 * linear_sym(dut.ip_sym) + int'(dut.ip_group);
        if (decided.exists(key)) begin
          double_decisions++;
          $display("FAIL %0t: group %0d/%0d (symbol %0d) decided a second time in one air time", $time,
                   dut.ip_sym, dut.ip_group, key / 16);
        end
        decided[key] = 1'b1;
        if (first_pending) begin
          first_sym     = key / 16;
          first_group   = int'(dut.ip_group);
          first_outcome = dut.issue ? 1 : dut.mute ? 2 : 3;
          first_cycle   = cycle;
          first_pending = 1'b0;
          first_seen    = 1'b1;
        end
      end
    end
  end

  // JOB EPOCH
  // Every job carries the epoch bit of the time copy under which it was decided. The copy
  // reaches the unit a few cycles after the testbench sends it, so a decision within
  // EPOCH_LAG cycles of a toggle may carry either bit. The lag of the unit's own copy is
  // measured to hold that margin to account.
  localparam int EPOCH_LAG = 16;

  logic   epoch_seen = 1'b0;
  longint epoch_toggle_cycle = -1000;
  bit     epoch_following = 1'b0;    // the unit has not yet taken the last toggle
  longint epoch_lag_max = 0;
  logic   decided_under [4096];      // by {symbol, group}
  bit     decided_either [4096];
  int     epoch_errors = 0;
  int     jobs_checked = 0;
  int     jobs_after_restart = 0;
  int     jobs_after_restart_old = 0;    // of those, with another bit than the current one

  always @(posedge clk) begin
    if (tb_epoch != epoch_seen) begin
      epoch_seen         = tb_epoch;
      epoch_toggle_cycle = cycle;
      epoch_following    = 1'b1;
    end
    if (epoch_following && rst_n && dut.marker_epoch == tb_epoch) begin
      epoch_following = 1'b0;
      if (cycle - epoch_toggle_cycle > epoch_lag_max) epoch_lag_max = cycle - epoch_toggle_cycle;
    end
    if (rst_n && dut.restart) begin
      jobs_after_restart     = 0;
      jobs_after_restart_old = 0;
    end
    if (rst_n && (dut.issue || dut.mute)) begin
      decided_under[{dut.ip_sym, dut.ip_group}]  = tb_epoch;
      decided_either[{dut.ip_sym, dut.ip_group}] = cycle - epoch_toggle_cycle < EPOCH_LAG;
    end
  end

  always @(posedge word_clk)
    if (word_rst_n && job_valid && job_ready) begin
      logic job_epoch;
      job_epoch = job.epoch;
      jobs_checked++;
      jobs_after_restart++;
      if (job_epoch != tb_epoch) jobs_after_restart_old++;
      if (!decided_either[{job.sym, job.group}] && job_epoch != decided_under[{job.sym, job.group}]) begin
        epoch_errors++;
        $display("FAIL %0t: job %0d/%0d carries epoch %0d, decided under %0d", $time, job.sym, job.group,
                 job_epoch, decided_under[{job.sym, job.group}]);
      end
    end

  // HELPERS
  task automatic wait_marker(input int unsigned s);
    while (tb_sym < s) @(posedge clk);
  endtask

  task automatic wait_tick(input int unsigned s, input int unsigned t);
    while (tb_sym < s || (tb_sym == s && tb_tick < t)) @(posedge clk);
  endtask

  task automatic wait_ports_idle();
    do @(posedge clk); while (!ports_idle());
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_decided(input int unsigned s, input int group);
    while (!(dut.live && ($signed(8'(dut.ip_sym - 8'(s))) > 0 ||
                          (dut.ip_sym == 8'(s) && int'(dut.ip_group) > group))))
      @(posedge clk);
  endtask

  // Ports drained, and no lane holds a PRB, a claim or a write
  function automatic bit lanes_idle();
    return !dut.g_lane[0].u_lane.chk_valid && !dut.g_lane[0].u_lane.cur_valid &&
           !dut.g_lane[0].u_lane.comp_busy && !dut.g_lane[0].u_lane.op_req && !wr_valid[0] &&
           !dut.g_lane[1].u_lane.chk_valid && !dut.g_lane[1].u_lane.cur_valid &&
           !dut.g_lane[1].u_lane.comp_busy && !dut.g_lane[1].u_lane.op_req && !wr_valid[1] &&
           !dut.g_lane[2].u_lane.chk_valid && !dut.g_lane[2].u_lane.cur_valid &&
           !dut.g_lane[2].u_lane.comp_busy && !dut.g_lane[2].u_lane.op_req && !wr_valid[2] &&
           !dut.g_lane[3].u_lane.chk_valid && !dut.g_lane[3].u_lane.cur_valid &&
           !dut.g_lane[3].u_lane.comp_busy && !dut.g_lane[3].u_lane.op_req && !wr_valid[3];
  endfunction

  task automatic wait_lanes_idle();
    wait_ports_idle();
    while (!lanes_idle()) @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  // A layer in two sections of at most MAX_COUNT PRBs, on two ports. The split point moves
  // with the symbol and layer, and so does which half is queued first.
  function automatic int split_point(input int unsigned s, input int layer);
    if (prbs <= MAX_COUNT) return 1 + int'((s * 5 + layer * 7) % (prbs - 1));
    return (prbs - MAX_COUNT) + int'((s * 5 + layer * 7) % (2 * MAX_COUNT - prbs + 1));
  endfunction

  task automatic push_layer(input int port, input int unsigned s, input int layer);
    int split;
    split = split_point(s, layer);
    if ((s + layer) % 2 == 0) begin
      push_data(port, s, layer, 0, split);
      push_data((port + 1) % 4, s, layer, split, prbs - split);
    end else begin
      push_data((port + 1) % 4, s, layer, split, prbs - split);
      push_data(port, s, layer, 0, split);
    end
  endtask

  // Eight full-band layers over the four ports, with optional gaps
  task automatic push_symbol(input int unsigned s, input int skip_layer = -1, input int first_port = 0);
    for (int layer = 0; layer < NLAYER; layer++)
      if (layer != skip_layer) push_layer((first_port + layer) % 4, s, layer);
  endtask

  task automatic push_slot_weights(input int unsigned slot_count, input int skip_group = -1);
    for (int g = 0; g < groups; g++)
      if (g != skip_group) push_weights(g % 4, slot_count, g);
  endtask

  function automatic int count_outcome(input int unsigned s, input int value);
    int n;
    n = 0;
    for (int g = 0; g < groups; g++) if (outcome[s % 256][g] == value) n++;
    return n;
  endfunction

  function automatic string outcome_text(input int unsigned s);
    string text;
    text = "";
    for (int g = 0; g < groups; g++) text = {text, $sformatf("%0d", outcome[s % 256][g])};
    return text;
  endfunction

  task automatic clear_outcomes(input int unsigned from, input int unsigned to);
    for (int unsigned s = from; s <= to; s++)
      for (int g = 0; g < 16; g++) outcome[s % 256][g] = 0;
  endtask

  // Background feeder, full data for symbol s at the marker of s - 4
  bit feed [1024];

  initial begin
    int unsigned next_feed;
    next_feed = 0;
    forever begin
      @(posedge clk);
      while (next_feed <= tb_sym + 4) begin
        if (next_feed < 1024 && feed[next_feed]) push_symbol(next_feed, -1, next_feed % 4);
        next_feed++;
      end
    end
  end

  // M1: a buffer-domain reset while the array holds an issued job of symbol j, and a new
  // section for j that claims and writes the same PRBs. The reset ends shortly before a
  // marker, so the time copy is valid again at once, and the array answers 1,900 cycles
  // after the reset, inside the hold-off.
  task automatic case_m1();
    int unsigned j;
    longint      reset_end;
    int          before_sections;

    wait_marker(tb_sym + 1);
    j = tb_sym + 3;
    push_slot_weights((j - 1) / 14);
    if (j / 14 != (j - 1) / 14) push_slot_weights(j / 14);
    push_symbol(j - 1);
    push_symbol(j);
    array_hold = 20;
    freeze_sym = int'(j % 256);
    wait (array_frozen);
    array_hold = 200;
    check(tb_sym <= j - 2 && frozen_job == {8'(j), 4'd0},
          $sformatf("M1: array holds %0d/%0d in marker symbol %0d", frozen_job.sym, frozen_job.group, tb_sym));

    while (tb_sym < j - 2 || (tb_sym == j - 2 && tb_tick < sym_len(tb_sym) - 150)) @(posedge clk);
    check(tb_sym == j - 2, $sformatf("M1: buffer reset in marker symbol %0d, two before the job's", tb_sym));
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    keep_queue[0] = 1'b1;
    push_data(0, j, 0, 0, head);
    push_data(0, j, 0, head, tail);
    watch_sym         = int'(j % 16);
    watch_write_cycle = -1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_end = cycle;
    keep_queue[0] = 1'b0;
    clear_outcomes(j, j);
    before_sections = n_data_section;

    // The rest of the symbol, two layers on each port, then the slot's weights, which the
    // reset cleared. Both wait in the port queues until the scheduler is live, and without
    // gaps they are in before each group's deadline.
    stall_percent = 0;
    for (int layer = 1; layer < NLAYER; layer++) begin
      push_data(layer % 4, j, layer, 0, head);
      push_data(layer % 4, j, layer, head, tail);
    end
    push_slot_weights(j / 14);
    while (cycle < reset_end + 1900) @(posedge clk);
    array_frozen = 1'b0;
    wait_decided(j, groups - 1);
    stall_percent = 20;
    $display("M1: reset ended in cycle %0d, token of %0d/%0d in cycle %0d, first write to the group in cycle %0d",
             reset_end, frozen_job.sym, frozen_job.group, frozen_token_cycle, watch_write_cycle);
    check(frozen_token_cycle > reset_end && watch_write_cycle > frozen_token_cycle,
          "M1: the group is written again only after the array has answered its job");
    check(n_data_section - before_sections == 2 * NLAYER, "M1: the sections sent after the reset accepted");
    check(count_outcome(j, 1) == groups,
          $sformatf("M1: the symbol issued from the data sent after the reset, outcomes %s", outcome_text(j)));
    watch_sym = -1;
  endtask

  // LAST GROUP AND THE LARGEST SECTION
  // Every layer of one symbol as a section of head PRBs and a section of the rest.
  // Odd layers send both on one port, the short one first, except layer 7, whose short
  // section comes last of all so that the carrier's last PRB is the group's last write. The last group
  // must then be written whole, with header lanes from two sections, be ready only once
  // that write has completed and before its decision, and be issued with its data.
  longint last_ready_cycle = -1;
  longint last_decide_cycle = -1;
  longint last_header_cycle = -1;
  int     last_writes = 0;

  function automatic logic [7:0] write_group(input logic [12:0] addr);
    int word;
    word = int'(addr);
    if (word >= BUF_HDR_BASE)
      return 8'({4'((word - BUF_HDR_BASE) / NGROUP_MAX), 4'((word - BUF_HDR_BASE) % NGROUP_MAX)});
    return 8'({4'(word / (NPRB_MAX * WORDS_PER_PRB)), 4'((word % (NPRB_MAX * WORDS_PER_PRB)) / (4 * WORDS_PER_PRB))});
  endfunction

  always @(posedge clk)
    if (last_watch >= 0) begin
      logic [7:0] key;
      key = {4'(last_watch), 4'(groups - 1)};
      if (last_ready_cycle < 0 && dut.ready[key]) last_ready_cycle = cycle;
      if (last_decide_cycle < 0 && dut.deciding && dut.ip_sym == 8'(last_watch) && dut.ip_group == 4'(groups - 1))
        last_decide_cycle = cycle;
      for (int p = 0; p < 4; p++)
        if (wr_valid[p] && write_group(wr_addr[p]) == key) begin
          last_writes++;
          if (int'(wr_addr[p]) >= BUF_HDR_BASE) last_header_cycle = cycle;
        end
    end

  task automatic case_last_group();
    int unsigned s;
    int          before_sections;
    int          late_before;
    int          dup_before;

    wait_marker(tb_sym + 1);
    s = tb_sym + 3;
    push_slot_weights(s / 14);
    before_sections   = n_data_section;
    late_before       = n_prb_late;
    dup_before        = n_prb_duplicate;
    last_ready_cycle  = -1;
    last_decide_cycle = -1;
    last_header_cycle = -1;
    last_writes       = 0;
    last_job_taken    = 1'b0;
    last_watch        = int'(s % 256);
    clear_outcomes(s, s);
    for (int layer = 0; layer < NLAYER; layer++)
      if (layer % 2 == 0) begin
        push_data(layer % 4, s, layer, 0, head);
        push_data((layer + 1) % 4, s, layer, head, tail);
      end else if (layer != NLAYER - 1) begin
        push_data(layer % 4, s, layer, head, tail);
        push_data(layer % 4, s, layer, 0, head);
      end else begin
        push_data(layer % 4, s, layer, 0, head);
      end
    wait_lanes_idle();
    check(last_ready_cycle < 0, "last group not ready without the PRBs of its last section");
    push_data(0, s, NLAYER - 1, head, tail);
    wait_decided(s, groups - 1);
    for (int i = 0; i < 8000 && !last_job_taken; i++) @(posedge word_clk);
    $display("last group of %0d: ready in cycle %0d, decided in cycle %0d, %0d words written",
             s, last_ready_cycle, last_decide_cycle, last_writes);
    check(n_data_section - before_sections == 2 * NLAYER,
          $sformatf("%0d-PRB sections and their tails accepted", head));
    check(n_prb_late == late_before && n_prb_duplicate == dup_before, "largest sections: nothing late or duplicate");
    check(last_writes == NLAYER * last_prbs * (WORDS_PER_PRB + 1),
          $sformatf("last group written, %0d words of %0d", last_writes, NLAYER * last_prbs * (WORDS_PER_PRB + 1)));
    check(group_data_ok(8'(s), 4'(groups - 1)),
          $sformatf("last group: data and header lanes of PRBs %0d to %0d", last_start, prbs - 1));
    // A completion reaches the ready bit at least six cycles after its header write.
    check(last_ready_cycle >= last_header_cycle + 6 && last_ready_cycle < last_decide_cycle,
          $sformatf("last group ready six cycles or more after its last header write (cycle %0d) and before its decision",
                    last_header_cycle));
    check(outcome[s % 256][groups - 1] == 1 && last_job_taken, "last group issued and taken by the array");
    check(count_outcome(s, 1) == groups, "largest sections: every group issued");
    last_watch = -1;
  endtask

  // REALIGN AFTER A TIME MOVE
  // Most cases send no data for m, so before the move the scheduler stands in m and mutes
  // its groups at their deadlines, and data sent for later symbols waits undecided.
  longint move_cycle = -1;
  int     move_restarts = 0;
  int     move_events = 0;

  // Move the marker time by whole symbols and then by ticks. A move with fresh_data also
  // changes the samples that the ports send from now on.
  task automatic move_time(input int symbols, input bit new_air, input bit fresh_data = 1'b0,
                           input int ticks = 0);
    if (!realign_watch) begin
      starts_in_realign    = 0;
      decisions_in_realign = 0;
      move_restarts        = restart_count;
    end
    move_symbols = symbols;
    move_ticks   = ticks;
    move_new_air = new_air;
    if (new_air) new_air_moved = 1'b1;
    move_request = 1'b1;
    while (move_request) @(posedge clk);
    @(posedge clk);
    if (fresh_data) data_salt++;
    move_cycle = cycle;
    $display("move of %0d symbols%s%s to marker symbol %0d, tick %0d", symbols,
             (ticks != 0) ? $sformatf(" and %0d ticks", ticks) : $sformatf(""),
             new_air ? $sformatf(" with new air time") : $sformatf(""), tb_sym, tb_tick);

    // The unit has the copy within a few cycles, and a section offered after that waits
    repeat (20) @(posedge clk);
    if (!realign_watch) move_events = section_events();
    realign_watch = 1'b1;
  endtask

  task automatic wait_restart(input string name);
    for (int i = 0; i < 100000 && restart_count == move_restarts; i++) @(posedge clk);
    check(restart_count > move_restarts, $sformatf("%s: scheduling restarted", name));
    repeat (2) @(posedge clk);
    $display("%s: restart %0d cycles after the move, at symbol %0d, marker %0d tick %0d", name,
             restart_cycle - move_cycle, restart_symbol, restart_tb_sym, restart_tb_tick);
  endtask

  // The symbol whose marker is next at the restart. The testbench's marker time leads the
  // unit's by about a tick, so in the first ticks of a symbol either count is right.
  // The restart symbol is taken 16 cycles (5 ticks) before the sweep begins, so a marker
  // in those ticks leaves either symbol.
  function automatic int unsigned next_at_restart();
    return sweep_tb_sym + 1;
  endfunction

  task automatic check_restart(input string name, input bit check_symbol = 1'b1);
    if (check_symbol)
      check(restart_symbol == 8'(next_at_restart()) || (sweep_tb_tick < 8 && restart_symbol == 8'(sweep_tb_sym)),
            $sformatf("%s: restart at %0d, the symbol whose marker was next when the sweep began, got %0d", name,
                      next_at_restart() % 256, restart_symbol));
    check(restart_drained, $sformatf("%s: every job answered and released before the restart", name));
    check(starts_in_realign == 0 && decisions_in_realign == 0,
          $sformatf("%s: no section started (%0d) and no group decided (%0d) while realigning", name,
                    starts_in_realign, decisions_in_realign));
    check(restart_events == move_events,
          $sformatf("%s: nothing counted for the waiting sections, %0d events", name, restart_events - move_events));
  endtask

  task automatic check_settled(input string name, input int unsigned from, input int unsigned to);
    int undecided;
    undecided = 0;
    for (int unsigned s = from; s <= to; s++) undecided += count_outcome(s, 0);
    check(undecided == 0,
          $sformatf("%s: every group of symbols %0d to %0d issued or muted, %0d not", name, from, to, undecided));
    // The job FIFO and the array hold at most 16 groups between the two pointers
    check(int'(8'(dut.ip_sym - dut.rp_sym)) <= (16 + groups - 1) / groups,
          $sformatf("%s: no slot left unreleased, scheduler at %0d, release at %0d", name, dut.ip_sym, dut.rp_sym));
  endtask

  // A tick of marker symbol m before the deadline of m's last group, so the scheduler is
  // still in m when a symbol after it has all its data
  function automatic int quiet_tick();
    return (group_deadline(groups - 1) > 220) ? 200 : group_deadline(groups - 1) - 20;
  endfunction

  // Symbols from..to after a restart at next: a symbol before next is never decided, and one
  // from next on is issued when it has data (data_from..data_to) and muted otherwise
  task automatic check_outcomes(input string name, input int unsigned from, input int unsigned to,
                                input int unsigned next, input int unsigned data_from, input int unsigned data_to);
    int    wrong;
    string text;
    wrong = 0;
    text  = "";
    for (int unsigned s = from; s <= to; s++) begin
      int value;
      value = (s < next) ? 0 : (s >= data_from && s <= data_to) ? 1 : 2;
      if (count_outcome(s, value) != groups) wrong++;
      text = {text, " ", outcome_text(s)};
    end
    check(wrong == 0, $sformatf("%s: symbols %0d to %0d after a restart at %0d,%s", name, from, to, next, text));
  endtask

  function automatic int count_issued(input int unsigned from, input int unsigned to);
    int n;
    n = 0;
    for (int unsigned s = from; s <= to; s++) n += count_outcome(s, 1);
    return n;
  endfunction

  task automatic push_weights_for(input int unsigned from, input int unsigned to);
    for (int unsigned t = from / 14; t <= to / 14; t++) push_slot_weights(t);
  endtask

  // A: the marker one symbol back, with m + 1 and m + 2 complete before the move. After an
  // offset change both are kept and issued, and the groups of m muted before the move stay
  // decided, so scheduling resumes at the first group of m not yet muted. With new air time
  // nothing is kept, so m is decided once more, m + 1 is muted, and m + 2 is issued from its
  // sections sent again.
  task automatic realign_back_one(input bit new_air);
    int unsigned m;
    string       name;
    int          late, dup, early, data, weights, weight_dup, weight_early;
    int          muted_before;
    int          wrong;

    name = new_air ? "realign back 1, new air time" : "realign back 1";
    wait_lanes_idle();
    m = tb_sym + 4;
    push_weights_for(m, m + 3);
    wait_marker(m - 2);
    push_symbol(m + 1);
    push_symbol(m + 2);
    wait_lanes_idle();
    clear_outcomes(m - 1, m + 4);
    wait_tick(m, quiet_tick());
    check(dut.ip_sym == 8'(m) && count_outcome(m + 1, 0) == groups,
          $sformatf("%s: scheduler in %0d before the move, group %0d", name, m, dut.ip_group));

    late = n_prb_late;  dup = n_prb_duplicate;  early = n_prb_early;  data = n_data_section;
    weights = n_weight_section;  weight_dup = n_weight_duplicate;  weight_early = n_weight_early;
    muted_before = count_outcome(m, 2);
    move_time(-1, new_air, new_air);
    clear_outcomes(m, m);
    if (new_air) begin
      push_weights_for(m, m + 3);
      push_symbol(m + 2);
    end
    push_symbol(m + 3);
    wait_restart(name);
    check_restart(name);
    wait_decided(m + 3, groups - 1);

    if (new_air) begin
      check(count_outcome(m, 2) == groups, $sformatf("%s: %0d decided again and muted, %s", name, m, outcome_text(m)));
      check(jobs_after_restart > 0 && jobs_after_restart_old == 0,
            $sformatf("%s: the %0d jobs since the restart carry the new epoch bit, %0d the old one", name,
                      jobs_after_restart, jobs_after_restart_old));
    end else begin
      wrong = 0;
      for (int g = 0; g < groups; g++) if (outcome[m % 256][g] != ((g < muted_before) ? 0 : 2)) wrong++;
      check(muted_before > 0 && muted_before < groups && wrong == 0 && first_seen && first_sym == int'(m) &&
            first_group == muted_before,
            $sformatf("%s: %0d groups of %0d muted before the move not decided again, the rest muted from group %0d on, %s",
                      name, muted_before, m, first_group, outcome_text(m)));
    end
    if (new_air)
      check(count_outcome(m + 1, 2) == groups,
            $sformatf("%s: %0d not kept and muted, %s", name, m + 1, outcome_text(m + 1)));
    else
      check(count_outcome(m + 1, 1) == groups,
            $sformatf("%s: %0d kept and issued, %s", name, m + 1, outcome_text(m + 1)));
    check(count_issued(m + 2, m + 3) == 2 * groups,
          $sformatf("%s: %0d and %0d issued, %s %s", name, m + 2, m + 3, outcome_text(m + 2), outcome_text(m + 3)));
    check(n_data_section - data == (new_air ? 4 : 2) * NLAYER && n_prb_late == late && n_prb_duplicate == dup &&
          n_prb_early == early,
          $sformatf("%s: sections sent during the realign accepted, late %0d, duplicate %0d, early %0d", name,
                    n_prb_late - late, n_prb_duplicate - dup, n_prb_early - early));
    if (new_air)
      check(n_weight_section - weights == ((m + 3) / 14 - m / 14 + 1) * groups &&
            n_weight_duplicate == weight_dup && n_weight_early == weight_early,
            $sformatf("%s: weights sent again accepted, %0d of them", name, n_weight_section - weights));
    check_settled(name, new_air ? m : m + 1, m + 3);
  endtask

  // B: the marker three symbols on, with data and weights of m + 5 and m + 6 in before the
  // move. m + 1 to m + 3 are never decided and m + 4 is muted. After an offset change m + 5
  // and m + 6 are kept and issued. With new air time only m + 6, sent again, is issued.
  task automatic realign_forward_three(input bit new_air);
    int unsigned m;
    string       name;
    int          late, dup, early, data, weights, weight_dup, weight_early;

    name = new_air ? "realign forward 3, new air time" : "realign forward 3";
    wait_lanes_idle();
    m = tb_sym + 4;
    push_weights_for(m + 4, m + 7);
    wait_marker(m - 2);
    push_symbol(m + 5);
    push_symbol(m + 6);
    wait_lanes_idle();
    clear_outcomes(m + 1, m + 8);
    wait_tick(m, quiet_tick());
    check(dut.ip_sym == 8'(m), $sformatf("%s: scheduler in %0d before the move", name, m));

    late = n_prb_late;  dup = n_prb_duplicate;  early = n_prb_early;  data = n_data_section;
    weights = n_weight_section;  weight_dup = n_weight_duplicate;  weight_early = n_weight_early;
    move_time(3, new_air, new_air);
    if (new_air) begin
      push_weights_for(m + 4, m + 7);
      push_symbol(m + 6);
    end
    push_symbol(m + 7);
    wait_restart(name);
    check_restart(name);
    wait_decided(m + 7, groups - 1);

    check(count_outcome(m + 1, 0) + count_outcome(m + 2, 0) + count_outcome(m + 3, 0) == 3 * groups,
          $sformatf("%s: %0d to %0d stepped over and never decided", name, m + 1, m + 3));
    check(count_outcome(m + 4, 2) == groups, $sformatf("%s: %0d muted, %s", name, m + 4, outcome_text(m + 4)));
    if (new_air)
      check(count_outcome(m + 5, 2) == groups,
            $sformatf("%s: %0d not kept and muted, %s", name, m + 5, outcome_text(m + 5)));
    else
      check(count_outcome(m + 5, 1) == groups,
            $sformatf("%s: %0d kept and issued, %s", name, m + 5, outcome_text(m + 5)));
    check(count_issued(m + 6, m + 7) == 2 * groups,
          $sformatf("%s: %0d and %0d issued, %s %s", name, m + 6, m + 7, outcome_text(m + 6), outcome_text(m + 7)));
    check(n_data_section - data == (new_air ? 4 : 2) * NLAYER && n_prb_late == late && n_prb_duplicate == dup &&
          n_prb_early == early,
          $sformatf("%s: sections sent during the realign accepted, late %0d, duplicate %0d, early %0d", name,
                    n_prb_late - late, n_prb_duplicate - dup, n_prb_early - early));
    if (new_air) begin
      check(n_weight_section - weights == ((m + 7) / 14 - (m + 4) / 14 + 1) * groups &&
            n_weight_duplicate == weight_dup && n_weight_early == weight_early,
            $sformatf("%s: weights sent again accepted, %0d of them", name, n_weight_section - weights));
      check(jobs_after_restart > 0 && jobs_after_restart_old == 0,
            $sformatf("%s: the %0d jobs since the restart carry the new epoch bit, %0d the old one", name,
                      jobs_after_restart, jobs_after_restart_old));
    end
    check_settled(name, m + 4, m + 7);
  endtask

  // D: jobs of m to m + 2 fill the job FIFO and the array, which takes about a symbol's time
  // for each symbol at every carrier. In marker symbol k, once the scheduler has reached
  // m + 2, an offset move of two symbols comes while a section for k + 4 streams in on
  // port 0. The section is written to its end, every job comes back, and k + 4 is issued
  // with the section's PRBs and the rest sent after the move.
  task automatic realign_in_traffic();
    int unsigned m;
    int unsigned k;
    string       name;
    int          outstanding;
    int          dup, late;

    name = "realign in traffic";
    wait_lanes_idle();
    array_hold = 2100 / groups;
    m = tb_sym + 4;
    push_weights_for(m, m + 6);
    wait_marker(m - 3);
    clear_outcomes(m, m + 6);
    push_symbol(m);
    push_symbol(m + 1);
    push_symbol(m + 2);
    wait_lanes_idle();
    wait_marker(m);
    while ($signed(8'(dut.ip_sym - 8'(m + 2))) < 0) @(posedge clk);
    k    = tb_sym;
    dup  = n_prb_duplicate;
    late = n_prb_late;
    taken_count[0] = 0;
    push_data(0, k + 4, 0, 0, head);
    while (taken_count[0] < 10 * WORDS_PER_PRB) @(posedge clk);
    move_time(2, 1'b0);
    clear_outcomes(k + 3, k + 3);
    outstanding = int'(dut.job_level) + int'(token_held);
    check(in_flight[0] && beat_q[0].size() > 0 && outstanding > 0,
          $sformatf("%s: section streaming and %0d jobs outstanding after the move", name, outstanding));
    push_data(1, k + 4, 0, head, tail);
    for (int layer = 1; layer < NLAYER; layer++) push_layer(layer % 4, k + 4, layer);
    wait_restart(name);
    check_restart(name);
    check(!restart_in_flight, $sformatf("%s: the section under way finished before the restart", name));
    wait_decided(k + 4, groups - 1);
    check_outcomes(name, k + 3, k + 4, next_at_restart(), k + 4, k + 4);
    check(n_prb_duplicate == dup && n_prb_late == late,
          $sformatf("%s: nothing duplicate or late, %0d and %0d", name, n_prb_duplicate - dup, n_prb_late - late));
    check_settled(name, next_at_restart(), k + 4);
    array_hold = 200;
  endtask

  // A section for m + 2 that streams in slowly, with no job outstanding, when an offset move
  // of three symbols steps over m + 2. The realign waits for the section's end, so its last
  // PRBs are claimed before the sweep clears their slot, which then belongs to m + 18. The
  // same PRBs of m + 18, sent after the restart, are accepted.
  task automatic realign_slow_section();
    int unsigned m;
    string       name;
    int          data, dup, early, late;

    name = "realign during a slow section";
    wait_lanes_idle();
    m = tb_sym + 4;
    wait_tick(m, 100);
    late = n_prb_late;

    // At one beat in ten the section lasts about 400 ticks after the move, so the realign
    // waits for it and still ends well before the next marker.
    stall_percent  = 90;
    taken_count[0] = 0;
    push_data(0, m + 2, 0, 0, (head < 24) ? head : 24);
    while (taken_count[0] < 5 * WORDS_PER_PRB) @(posedge clk);
    move_time(3, 1'b0);
    check(in_flight[0] && beat_q[0].size() > 0, $sformatf("%s: section streaming after the move", name));
    wait_restart(name);
    stall_percent = 20;
    check_restart(name);
    check(!restart_in_flight, $sformatf("%s: the section under way finished before the restart", name));
    data  = n_data_section;
    dup   = n_prb_duplicate;
    early = n_prb_early;
    push_data(1, m + 18, 0, 0, head);
    wait_lanes_idle();
    check(n_prb_late == late, $sformatf("%s: its PRBs judged against the old pointers, %0d late", name,
                                        n_prb_late - late));
    check(n_data_section - data == 1 && n_prb_duplicate == dup && n_prb_early == early,
          $sformatf("%s: the same PRBs of %0d accepted, %0d duplicate, %0d early", name, m + 18,
                    n_prb_duplicate - dup, n_prb_early - early));
  endtask

  // F: an offset move of three symbols that ends its realign after the deadline of group 0
  // of the restart symbol m + 4, whose data came before the move. Groups whose deadlines
  // passed before the restart are muted, and the later ones issued.
  task automatic realign_at_deadline();
    int unsigned m;
    string       name;
    int          elapsed;
    int          passed_groups;
    int          wrong;

    name = "realign at a deadline";
    wait_lanes_idle();
    m = tb_sym + 4;
    if ((m + 3) % 14 == 0) m++;
    push_weights_for(m + 4, m + 4);
    wait_marker(m - 2);
    push_symbol(m + 4);
    wait_lanes_idle();
    clear_outcomes(m + 1, m + 5);

    // The realign takes about 100 ticks with no job to wait for
    wait_tick(m, sym_len(m + 3) + group_deadline(0) - 60);
    move_time(3, 1'b0);
    wait_restart(name);
    check_restart(name);
    wait_decided(m + 4, groups - 1);

    elapsed = int'(restart_tb_tick) - int'(sym_len(m + 3));
    passed_groups = 0;
    wrong = 0;
    for (int g = 0; g < groups; g++)
      if (group_deadline(g) < elapsed - 3) begin
        passed_groups++;
        if (outcome[(m + 4) % 256][g] != 2) wrong++;
      end else if (group_deadline(g) > elapsed + 3) begin
        if (outcome[(m + 4) % 256][g] != 1) wrong++;
      end
    check(passed_groups > 0, $sformatf("%s: restart %0d ticks after the marker, past %0d deadlines", name, elapsed,
                                       passed_groups));
    check(wrong == 0, $sformatf("%s: groups past their deadline muted and the others issued, %s", name,
                                outcome_text(m + 4)));
    check_settled(name, m + 4, m + 4);
  endtask

  // An offset move of three symbols that lands 50 ticks before a symbol start, so the marker
  // of m + 4 passes during the realign. Scheduling starts at m + 5, m + 4 is never decided,
  // and m + 5, whose data came before the move, is issued.
  task automatic realign_across_marker();
    int unsigned m;
    string       name;

    name = "realign across a marker";
    wait_lanes_idle();
    m = tb_sym + 4;
    if ((m + 3) % 14 == 0) m++;
    push_weights_for(m + 4, m + 5);
    wait_marker(m - 2);
    push_symbol(m + 4);
    push_symbol(m + 5);
    wait_lanes_idle();
    clear_outcomes(m + 1, m + 6);
    wait_tick(m, sym_len(m + 3) - 51);
    move_time(3, 1'b0);
    wait_restart(name);
    check_restart(name);
    wait_decided(m + 5, groups - 1);

    // The marker of m + 4 passes during the sweep, so its first groups are past their
    // deadlines at the restart and are muted. The deadline monitor checks every issue.
    check(next_at_restart() == m + 4 && count_outcome(m + 4, 0) == 0 && count_outcome(m + 4, 1) > 0,
          $sformatf("%s: %0d decided from the restart, its late groups muted, %s", name, m + 4,
                    outcome_text(m + 4)));
    check(count_outcome(m + 5, 1) == groups,
          $sformatf("%s: %0d kept and issued, %s", name, m + 5, outcome_text(m + 5)));
    check_settled(name, m + 4, m + 5);
  endtask

  // A second offset move while the first realign waits for jobs, and one while it sweeps.
  // Each realign restarts once, at the symbol next after the last move, and data sent
  // before both moves for a symbol that both keep is issued.
  task automatic realign_twice();
    int unsigned m;
    string       name;

    name = "second move while draining";
    wait_lanes_idle();
    array_hold = 2100 / groups;
    m = tb_sym + 4;
    push_weights_for(m, m + 7);
    wait_marker(m - 3);
    clear_outcomes(m, m + 8);
    push_symbol(m);
    push_symbol(m + 1);
    push_symbol(m + 2);
    push_symbol(m + 6);
    wait_lanes_idle();
    wait_marker(m);
    while ($signed(8'(dut.ip_sym - 8'(m + 2))) < 0) @(posedge clk);
    move_time(2, 1'b0);
    repeat (100) @(posedge clk);
    check(restart_count == move_restarts && (dut.job_level != 0 || token_held),
          $sformatf("%s: jobs still outstanding at the second move", name));
    move_time(2, 1'b0);
    wait_restart(name);
    check_restart(name);
    repeat (3000) @(posedge clk);
    check(restart_count == move_restarts + 1, $sformatf("%s: one restart", name));
    wait_decided(m + 6, groups - 1);
    check_outcomes(name, m + 3, m + 6, next_at_restart(), m + 6, m + 6);
    check_settled(name, next_at_restart(), m + 6);
    array_hold = 200;

    name = "second move while sweeping";
    wait_lanes_idle();
    m = tb_sym + 4;
    push_weights_for(m + 2, m + 4);
    wait_marker(m - 2);
    clear_outcomes(m + 1, m + 5);
    push_symbol(m + 4);
    wait_lanes_idle();
    wait_tick(m, 200);
    move_time(2, 1'b0);
    while (!dut.walking && restart_count == move_restarts) @(posedge clk);
    repeat (50) @(posedge clk);
    check(dut.walking, $sformatf("%s: second move during the sweep", name));
    move_time(-1, 1'b0);
    wait_restart(name);
    check_restart(name);
    repeat (3000) @(posedge clk);
    check(restart_count == move_restarts + 1, $sformatf("%s: one restart", name));
    wait_decided(m + 4, groups - 1);
    check(count_outcome(m + 2, 2) == groups && count_outcome(m + 3, 2) == groups && count_outcome(m + 4, 1) == groups,
          $sformatf("%s: %0d and %0d muted, %0d issued, %s %s %s", name, m + 2, m + 3, m + 4, outcome_text(m + 2),
                    outcome_text(m + 3), outcome_text(m + 4)));
    check_settled(name, m + 2, m + 4);
  endtask

  // E: a far move with new air time. Sections for two symbols after the new next marker,
  // sent right after the move, are accepted within a symbol and issued.
  task automatic realign_far(input int symbols);
    int unsigned m;
    int unsigned next;
    string       name;
    int          data, early, late, dup;
    longint      accepted;

    name = $sformatf("realign over %0d symbols", symbols);
    wait_lanes_idle();
    m = tb_sym + 2;
    wait_tick(m, 200);
    next = m + symbols + 1;
    clear_outcomes(next, next + 3);
    data = n_data_section;  early = n_prb_early;  late = n_prb_late;  dup = n_prb_duplicate;
    move_time(symbols, 1'b1, 1'b1);
    push_symbol(next + 2);
    push_weights_for(next, next + 2);
    accepted = -1;
    for (int i = 0; i < 4 * 1112 && accepted < 0; i++) begin
      @(posedge clk);
      if (n_data_section != data) accepted = cycle;
    end
    wait_restart(name);
    $display("%s: first section accepted %0d cycles after the move", name, accepted - move_cycle);
    check_restart(name);
    check(accepted > 0 && accepted - move_cycle <= 3 * 1096,
          $sformatf("%s: first section accepted %0d cycles after the move", name, accepted - move_cycle));
    wait_decided(next + 2, groups - 1);
    check(count_outcome(next + 2, 1) == groups && n_data_section - data == 2 * NLAYER && n_prb_early == early &&
          n_prb_late == late && n_prb_duplicate == dup,
          $sformatf("%s: %0d issued from sections sent after the move, %s", name, next + 2, outcome_text(next + 2)));
    check(jobs_after_restart > 0 && jobs_after_restart_old == 0,
          $sformatf("%s: the %0d jobs since the restart carry the new epoch bit, %0d the old one", name,
                    jobs_after_restart, jobs_after_restart_old));
    check_settled(name, next, next + 2);
  endtask

  // G: a copy that toggles the epoch and leaves the marker where it is (a strobe in step
  // with the count does this) starts no realign, so a section sent after it is taken at
  // once. Then, within the same symbol, comes a move of two symbols. Sent with the epoch as
  // it was, the move is an offset change and m + 4 is kept. Sent with the epoch toggled
  // once more, it brings new air time and nothing is kept.
  task automatic realign_after_epoch(input bit new_air);
    int unsigned m;
    string       name;
    int          data;

    name = new_air ? "new air time after an epoch toggle" : "offset move after an epoch toggle";
    wait_lanes_idle();
    m = tb_sym + 4;
    push_weights_for(m + 3, m + 4);
    wait_marker(m - 2);
    push_symbol(m + 4);
    wait_lanes_idle();
    clear_outcomes(m + 1, m + 5);
    wait_tick(m, 200);
    move_time(0, 1'b1);
    realign_watch = 1'b0;
    data = n_data_section;
    push_data(1, m + 3, 0, 0, 4);
    wait_tick(m, 300);
    check(n_data_section - data == 1 && restart_count == move_restarts && tb_sym == m,
          $sformatf("%s: no realign for the epoch alone, a section sent after it taken", name));
    move_time(2, new_air);
    wait_restart(name);
    check_restart(name);
    wait_decided(m + 4, groups - 1);
    if (new_air)
      check(count_outcome(m + 4, 2) == groups,
            $sformatf("%s: %0d not kept and muted, %s", name, m + 4, outcome_text(m + 4)));
    else
      check(count_outcome(m + 4, 1) == groups,
            $sformatf("%s: %0d kept and issued, %s", name, m + 4, outcome_text(m + 4)));
    check_settled(name, m + 3, m + 4);
  endtask

  // H: DECISIONS MADE AHEAD OF A MOVE
  // With a fast array the scheduler runs ahead of marker symbol m through every group of
  // m to m + ahead and groups 0 to stop - 1 of p = m + ahead + 1, and every job comes back.
  // Then the marker moves. After an offset move the groups decided before it in the 16
  // symbols from the restart symbol on stay decided, so scheduling resumes at group stop of
  // p. Normally the rest of p and all of p + 1 are sent after the move and issued. With
  // late_resume the move is a forward one that ends its realign just after the deadline
  // of group stop of p, which misses one layer's PRBs, so that group is muted and the
  // rest of p, sent before the move, issued. With new air time nothing stays decided,
  // scheduling starts again at the restart symbol and the jobs carry the new epoch bit.
  task automatic realign_kept(input string name, input int ahead, input int stop, input int symbols,
                              input int ticks, input bit late_resume, input bit new_air);
    int unsigned m;
    int unsigned p;
    int unsigned low;
    int          move_tick;
    int          late, dup, early, data, muted, taken, doubles, weights;
    int          sections;
    int          elapsed;
    int          wrong;

    // A move back leaves the scheduler ahead of the marker, so start beyond both
    wait_lanes_idle();
    array_hold = 8;
    m = tb_sym + 4;
    if (linear_sym(dut.ip_sym) + 4 > int'(m)) m = linear_sym(dut.ip_sym) + 4;
    p = m + ahead + 1;
    move_tick = late_resume ? int'(sym_len(m + symbols)) - 52 : 400;
    clear_outcomes(m - 3, p + 1);
    push_weights_for(m, p + 1);
    wait_marker(m - 3);
    for (int unsigned s = m; s < p; s++) push_symbol(s);
    for (int layer = 0; layer < NLAYER; layer++)
      if (!late_resume) begin
        push_data(layer % 4, p, layer, 0, 4 * stop);
      end else if (layer != 3) begin
        push_layer(layer % 4, p, layer);
      end else begin
        push_data(3, p, layer, 0, 4 * stop);
        if (4 * stop + 4 < prbs) push_data(0, p, layer, 4 * stop + 4, prbs - 4 * stop - 4);
      end
    if (late_resume) push_symbol(p + 1);
    wait_lanes_idle();
    wait_tick(m, move_tick);
    check(tb_sym == m && dut.live && dut.ip_sym == 8'(p) && dut.ip_group == 4'(stop) && dut.rp_at_ip &&
          count_issued(m, p - 1) == (p - m) * groups && count_outcome(p, 1) == stop,
          $sformatf("%s: scheduler ahead at %0d/%0d in marker symbol %0d before the move, every job back", name,
                    dut.ip_sym, dut.ip_group, tb_sym));

    late = n_prb_late;  dup = n_prb_duplicate;  early = n_prb_early;  data = n_data_section;
    muted = n_muted;  taken = n_taken_back;  doubles = double_decisions;  weights = n_weight_section;
    move_time(symbols, new_air, new_air, ticks);
    low = tb_sym;
    clear_outcomes(low, p + 1);
    sections = 0;
    if (new_air) begin
      push_weights_for(low + 1, p + 1);
      push_symbol(p + 1);
      sections = 2 * NLAYER;
    end else if (!late_resume) begin
      for (int layer = 0; layer < NLAYER; layer++) push_data((layer + 1) % 4, p, layer, 4 * stop, prbs - 4 * stop);
      push_symbol(p + 1);
      sections = 3 * NLAYER;
    end
    wait_restart(name);
    check_restart(name, new_air);
    wait_decided(p + 1, groups - 1);

    if (new_air) begin
      check(first_seen && (first_sym == int'(next_at_restart()) || (sweep_tb_tick < 8 && first_sym == int'(sweep_tb_sym))) &&
            first_group == 0,
            $sformatf("%s: scheduling starts again at group 0 of the restart symbol, first decision %0d/%0d", name,
                      first_sym, first_group));
      wrong = 0;
      for (int unsigned s = next_at_restart(); s <= p; s++) wrong += count_outcome(s, 0);
      check(wrong == 0 && count_outcome(p, 2) == groups,
            $sformatf("%s: the groups decided ahead decided again and muted, %0d of symbols %0d to %0d not, %s", name,
                      wrong, next_at_restart(), p, outcome_text(p)));
      check(count_outcome(p + 1, 1) == groups,
            $sformatf("%s: %0d issued from its sections sent again, %s", name, p + 1, outcome_text(p + 1)));
      check(jobs_after_restart >= 2 * groups && jobs_after_restart_old == 0,
            $sformatf("%s: the %0d jobs since the restart carry the new epoch bit, %0d the old one", name,
                      jobs_after_restart, jobs_after_restart_old));
      check(n_weight_section - weights == ((p + 1) / 14 - (low + 1) / 14 + 1) * groups,
            $sformatf("%s: weights sent again accepted, %0d of them", name, n_weight_section - weights));
    end else begin
      wrong = 0;
      for (int unsigned s = low; s < p; s++) wrong += groups - count_outcome(s, 0);
      for (int g = 0; g < stop; g++) wrong += int'(outcome[p % 256][g] != 0);
      check(wrong == 0 && double_decisions == doubles,
            $sformatf("%s: no group of symbols %0d to %0d/%0d decided again, %0d in the outcomes, %0d in the monitor",
                      name, low, p, stop - 1, wrong, double_decisions - doubles));
      check(first_seen && first_sym == int'(p) && first_group == stop && first_outcome == (late_resume ? 2 : 1),
            $sformatf("%s: scheduling resumes at %0d/%0d, first decision %0d/%0d %s", name, p, stop, first_sym,
                      first_group, (first_outcome == 1) ? $sformatf("issued") : $sformatf("muted")));
      wrong = 0;
      for (int g = stop; g < groups; g++) wrong += int'(outcome[p % 256][g] != ((late_resume && g == stop) ? 2 : 1));
      check(wrong == 0 && count_outcome(p + 1, 1) == groups,
            $sformatf("%s: the rest of %0d and all of %0d issued%s, %s %s", name, p, p + 1,
                      late_resume ? $sformatf(" after the late group muted") : $sformatf(""), outcome_text(p),
                      outcome_text(p + 1)));
      check(n_muted - muted == int'(late_resume) && n_taken_back == taken,
            $sformatf("%s: %0d groups muted and %0d taken back from the move on", name, n_muted - muted,
                      n_taken_back - taken));
      if (late_resume) begin
        elapsed = (restart_tb_sym == p) ? int'(restart_tb_tick) : int'(restart_tb_tick) - int'(sym_len(p - 1));
        check(group_deadline(stop) < elapsed - 3 && group_deadline(stop + 1) > elapsed + 3,
              $sformatf("%s: restart %0d ticks after the marker of %0d, between the deadlines of groups %0d and %0d",
                        name, elapsed, p, stop, stop + 1));
        check(first_cycle - restart_cycle <= 18,
              $sformatf("%s: group %0d muted at once, %0d cycles after the restart", name, stop,
                        first_cycle - restart_cycle));
      end
    end
    check(n_data_section - data == sections && n_prb_late == late && n_prb_duplicate == dup && n_prb_early == early,
          $sformatf("%s: %0d sections sent after the move accepted of %0d, late %0d, duplicate %0d, early %0d", name,
                    n_data_section - data, sections, n_prb_late - late, n_prb_duplicate - dup, n_prb_early - early));
    check_settled(name, new_air ? p : p + 1, p + 1);
    array_hold = 200;
  endtask

  int case_passed = 0;
  int case_failed = 0;

  task automatic count_case(input string name);
    $display("%s: %0d checks, %0d failed", name, passed + failed - case_passed - case_failed, failed - case_failed);
    case_passed = passed;
    case_failed = failed;
  endtask

  function automatic int min_group(input int group);
    return (group < groups - 1) ? group : groups - 2;
  endfunction

  task automatic case_realign();
    int before_passed;
    int before_failed;

    before_passed = passed;
    before_failed = failed;
    case_passed   = passed;
    case_failed   = failed;
    realign_back_one(1'b0);
    count_case("A, back 1");
    realign_forward_three(1'b0);
    count_case("B, forward 3");
    realign_back_one(1'b1);
    count_case("C, back 1 with new air time");
    realign_forward_three(1'b1);
    count_case("C, forward 3 with new air time");
    realign_in_traffic();
    count_case("D, in traffic");
    realign_slow_section();
    count_case("D, slow section");
    realign_at_deadline();
    count_case("restart after a deadline");
    realign_across_marker();
    count_case("realign across a marker");
    realign_twice();
    count_case("second move");
    realign_far(120);
    count_case("E, forward 120 with new air time");
    realign_far(-100);
    count_case("E, back 100 with new air time");
    realign_after_epoch(1'b0);
    count_case("offset move after an epoch toggle");
    realign_after_epoch(1'b1);
    count_case("new air time after an epoch toggle");
    realign_kept("offset back 700 ticks, 1 symbol ahead", 1, min_group(5), 0, -700, 1'b0, 1'b0);
    count_case("H, back less than a symbol");
    realign_kept("offset back 3, 4 symbols ahead", 4, min_group(9), -3, 0, 1'b0, 1'b0);
    count_case("H, back 3");
    realign_kept("offset forward 2, 3 symbols ahead", 3, min_group(3), 2, 0, 1'b0, 1'b0);
    count_case("H, forward 2");
    realign_kept("offset forward 2 to a deadline, 2 symbols ahead", 2, min_group(2), 2, 0, 1'b1, 1'b0);
    count_case("H, forward 2 past a deadline");
    realign_kept("back 3 with new air time, 1 symbol ahead", 1, min_group(4), -3, 0, 1'b0, 1'b1);
    count_case("H, back 3 with new air time");
    $display("realign cases: %0d passed, %0d failed", passed - before_passed, failed - before_failed);
  endtask

  `include "model_cases.svh"

  task automatic finish_run();
    check(data_errors == 0, $sformatf("issued groups had their data, %0d errors", data_errors));
    check(job_order_errors == 0, "jobs reach the array in order");
    check(decision_order_errors == 0, "groups decided strictly in order");
    check(bank_wait_max <= 3, $sformatf("no lane waits more than three cycles for a bank, longest %0d", bank_wait_max));
    check(late_issues == 0, $sformatf("every group issued by its deadline, least margin %0d ticks", issue_margin));
    check(double_decisions == 0,
          $sformatf("no group decided twice in one air time, %0d were", double_decisions));
    check(jobs_checked > 0 && epoch_errors == 0,
          $sformatf("every job carries the epoch bit it was decided under, %0d of %0d do not", epoch_errors,
                    jobs_checked));
    check(!epoch_following && epoch_lag_max < EPOCH_LAG,
          $sformatf("the unit takes each epoch toggle within %0d cycles, longest %0d", EPOCH_LAG, epoch_lag_max));
    $display("events: sections %0d/%0d, PRB early %0d late %0d dup %0d aborted %0d, weights early %0d late %0d dup %0d",
             n_data_section, n_weight_section, n_prb_early, n_prb_late, n_prb_duplicate, n_prb_aborted,
             n_weight_early, n_weight_late, n_weight_duplicate);
    $display("groups: issued %0d, muted %0d, taken back %0d, jobs at the array %0d, epoch taken %0d cycles after a toggle",
             n_issued, n_muted, n_taken_back, jobs_seen, epoch_lag_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // CASES
  int before_late, before_dup, before_early, before_aborted, before_wlate, before_wearly;
  int before_wdup, before_taken, before_muted, before_data, before_writes;
  longint single_cycles, bunch_cycles, start_cycle;
  longint reset_end_cycle;
  int unsigned reset_sym;

  initial begin
    void'($value$plusargs("carrier=%d", prbs));
    if (prbs < 16 || prbs > NPRB) $fatal(1, "carrier of %0d PRBs, the cases need 16 to %0d", prbs, NPRB);
    set_carrier_sizes();
    $display("carrier of %0d PRBs, %0d groups, %0d in the last", prbs, groups, last_prbs);
    for (int s = 0; s < 256; s++) for (int g = 0; g < 16; g++) outcome[s][g] = 0;
    port_up         = 4'hF;
    accept_sections = 1'b1;
    port_enable     = 4'hF;
    window_depth    = 4'd14;
    deadline_trim   = '0;

    repeat (5) @(posedge word_clk);
    timebase_rst_n = 1'b1;
    word_rst_n     = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Start-up: scheduling begins within two symbols of the reset
    while (!dut.live) @(posedge clk);
    check(tb_sym <= 2, "scheduler live within two symbols of reset");
    $display("live at marker symbol %0d, scheduler at %0d", tb_sym, dut.ip_sym);

    // A build with a short hold-off runs only this case, which must then fail
    if ($test$plusargs("m1_only")) begin
      case_m1();
      finish_run();
    end

    if ($test$plusargs("realign_only")) begin
      case_realign();
      finish_run();
    end

    // NORMAL SYMBOL: slot 1 weights, full data for symbol 16
    push_slot_weights(1);
    wait_decided(13, groups - 1);
    repeat (4) @(posedge clk);
    before_wlate = n_weight_late;
    wait_marker(4);
    push_symbol(16);
    wait_ports_idle();
    check(n_weight_section == groups, "a weight section for every group accepted");
    check(n_data_section == 2 * NLAYER, "two data sections per layer accepted");
    wait_decided(16, groups - 1);
    check(count_outcome(16, 1) == groups, "normal symbol: every group issued");
    check(count_outcome(15, 2) == groups, "symbol without data: all groups muted");
    check(n_weight_late == before_wlate,
          $sformatf("no weight-late count while weights are present, got %0d", n_weight_late - before_wlate));

    // LATE: a PRB of a decided group, and a section for a muted symbol
    before_late   = n_prb_late;
    before_writes = n_writes;
    push_data(2, 16, 2, 8, 4);
    push_data(3, 15, 0, 0, 6);
    wait_ports_idle();
    check(n_prb_late - before_late == 10, $sformatf("late PRBs counted 10, got %0d", n_prb_late - before_late));
    check(n_writes == before_writes, "late PRBs are not written");

    // DUPLICATE: overlapping sections for symbol 21 before it is decided
    wait_marker(9);
    before_dup = n_prb_duplicate;
    push_data(0, 21, 0, 0, 8);
    wait_ports_idle();
    push_data(1, 21, 0, 0, 8);
    push_data(2, 21, 0, 4, 8);
    wait_ports_idle();
    check(n_prb_duplicate - before_dup == 12,
          $sformatf("duplicate PRBs counted 12, got %0d", n_prb_duplicate - before_dup));
    push_data(3, 21, 0, 12, prbs - 12);
    for (int layer = 1; layer < NLAYER; layer++) push_layer(layer % 4, 21, layer);
    wait_decided(21, groups - 1);
    check(count_outcome(21, 1) == groups, "symbol with duplicates: all groups issued");

    // EARLY: beyond the window depth, then a narrower window, then weights too far ahead
    // Send the edge sections 2 us into the symbol, because the buffer domain sees each marker
    // a few cycles after tb_sym moves and the window edge moves with it.
    wait_marker(24);
    repeat (200) @(posedge clk);
    before_early = n_prb_early;
    push_data(0, 24 + 1 + 15, 0, 0, 3);
    push_data(1, 24 + 1 + 14, 0, 0, 2);
    wait_ports_idle();
    check(n_prb_early - before_early == 3, $sformatf("early PRBs counted 3, got %0d", n_prb_early - before_early));
    window_depth = 4'd2;
    before_early = n_prb_early;
    before_data  = n_data_section;
    push_data(2, tb_sym + 4, 1, 0, 5);
    push_data(3, tb_sym + 3, 1, 0, 1);
    wait_ports_idle();
    check(n_prb_early - before_early == 5 && n_data_section - before_data == 1,
          "window depth 2: one section early, one accepted");
    window_depth = 4'd14;
    before_wearly = n_weight_early;
    before_wdup   = n_weight_duplicate;
    push_weights(0, tb_sym / 14 + 4, 0);
    push_weights(1, 0, 0);
    wait_ports_idle();
    check(n_weight_early - before_wearly == 1, "weights four slots ahead are early");
    check(n_weight_duplicate - before_wdup == 0, "weights for a fully decided slot are dropped without a count");
    push_slot_weights(2);
    wait_ports_idle();
    push_weights(3, 2, 5);
    wait_ports_idle();
    check(n_weight_duplicate - before_wdup == 1, "second weight section for a slot and group is a duplicate");

    // R10: layer 5 full band after group 0's deadline of symbol 33
    wait_marker(27);
    before_late = n_prb_late;
    push_symbol(33, 5);
    wait_decided(33, 0);
    push_layer(1, 33, 5);
    wait_decided(33, groups - 1);
    check(outcome[33][0] == 2, "R10: group 0 muted");
    check(count_outcome(33, 1) == groups - 1, "R10: every later group issued");
    check(n_prb_late - before_late == 4, $sformatf("R10: 4 late PRBs, got %0d", n_prb_late - before_late));

    // R2: slot 3 (symbols 42 to 55), group 4 weights after symbol 45's deadline
    push_slot_weights(3, 4);
    for (int s = 42; s <= 55; s++) feed[s] = 1'b1;
    before_wlate = n_weight_late;
    wait_decided(45, 4);
    push_weights(2, 3, 4);
    wait_decided(55, groups - 1);
    begin
      int muted_early, issued_rest;
      muted_early = 0;
      issued_rest = 0;
      for (int s = 42; s <= 45; s++) muted_early += int'(outcome[s][4] == 2);
      for (int s = 42; s <= 55; s++) issued_rest += count_outcome(s, 1);
      check(muted_early == 4, "R2: symbols 0 to 3 of the slot muted for group 4");
      check(issued_rest == 14 * groups - 4, $sformatf("R2: every other group issued, got %0d", issued_rest));
      check(n_weight_late - before_wlate == 4, $sformatf("R2: WEIGHT_LATE 4, got %0d", n_weight_late - before_wlate));
    end

    // R7: receive reset on port 2 in PRB 14 of a layer-3 section, resent on port 0
    push_slot_weights(4);
    wait_marker(58);
    before_aborted = n_prb_aborted;
    before_dup     = n_prb_duplicate;
    push_symbol(62, 3, 1);
    wait_ports_idle();
    taken_count[2] = 0;
    flush_after[2] = 14 * WORDS_PER_PRB + 3;
    push_data(2, 62, 3, 0, head);
    wait_ports_idle();
    check(!dut.g_lane[2].u_lane.chk_busy && !dut.g_lane[2].u_lane.cur_busy && !dut.g_lane[2].u_lane.comp_busy,
          "R7: no claim left on the aborted port");
    push_data(0, 62, 3, 0, head);
    push_data(1, 62, 3, head, tail);
    wait_decided(62, groups - 1);
    check(n_prb_aborted - before_aborted == 1, $sformatf("R7: one PRB aborted, got %0d", n_prb_aborted - before_aborted));
    check(n_prb_duplicate - before_dup == 14, $sformatf("R7: 14 resent PRBs duplicate, got %0d", n_prb_duplicate - before_dup));
    check(count_outcome(62, 1) == groups, "R7: resent section completes the symbol");

    // R6: word-domain reset in mid-traffic
    push_slot_weights(5);
    push_slot_weights(6);
    for (int s = 70; s <= 96; s++) feed[s] = 1'b1;
    wait_marker(76);
    repeat (1500) @(posedge clk);
    before_taken = n_taken_back;
    before_muted = n_muted;
    word_rst_n = 1'b0;
    repeat (20000) @(posedge clk);
    word_rst_n = 1'b1;
    reset_sym = tb_sym;
    wait_decided(96, groups - 1);
    begin
      int self_muted, issued_after;
      self_muted   = 0;
      issued_after = 0;
      for (int s = 76; s <= reset_sym; s++) self_muted += count_outcome(s, 3);
      for (int s = reset_sym + 2; s <= 96; s++) issued_after += count_outcome(s, 1);
      check(n_taken_back - before_taken > 0, $sformatf("R6: jobs taken back, %0d", n_taken_back - before_taken));
      check(self_muted > 0, $sformatf("R6: groups muted during the reset, %0d", self_muted));
      check(n_muted - before_muted >= self_muted, "R6: mutes in the reset are counted");
      check(issued_after == (95 - reset_sym) * groups,
            $sformatf("R6: all %0d symbols after the reset issued", 95 - reset_sym));
      check(dut.rp_sym == dut.ip_sym || 8'(dut.ip_sym - dut.rp_sym) <= 8'd2, "R6: no slot left unreleased");
    end

    // BUFFER-DOMAIN RESET in mid-traffic, then a beat in the first cycle after it
    push_slot_weights(7);
    push_slot_weights(8);
    for (int s = 100; s <= 125; s++) feed[s] = 1'b1;
    wait_marker(104);
    repeat (2000) @(posedge clk);
    before_early = n_prb_early;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    keep_queue[0] = 1'b1;
    push_data(0, tb_sym + 3, 0, 0, 1);
    repeat (30) @(posedge clk);
    check(sec_valid[0] && sec_ready == 4'h0 && wr_valid == 4'h0 && !wt_valid,
          "no transfer while the buffer domain is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    // A beat offered in the first cycle after the reset waits in the frame FIFO until the
    // scheduler is live again, and is then judged like any other section.
    check(sec_valid[0] && !sec_ready[0], "beat held in the first cycle after the reset");
    keep_queue[0] = 1'b0;
    reset_end_cycle = cycle;
    reset_sym = tb_sym;
    wait (dut.live);
    @(posedge clk);
    check(sec_ready[0], "held beat taken once the scheduler is live");
    wait_ports_idle();
    check(n_prb_early - before_early <= 1, "held section judged once the scheduler is live");
    while (!dut.live) @(posedge clk);
    push_slot_weights(7);
    push_slot_weights(8);
    wait_decided(dut.ip_sym, 0);
    check(cycle - reset_end_cycle <= 2 * 3 * 1112,
          $sformatf("scheduling resumed after %0d cycles, within two symbols", cycle - reset_end_cycle));
    wait_decided(125, groups - 1);
    begin
      int issued_after;
      issued_after = 0;
      for (int s = reset_sym + 6; s <= 125; s++) issued_after += count_outcome(s, 1);
      check(issued_after == (125 - reset_sym - 5) * groups,
            $sformatf("buffer reset: symbols %0d to 125 issued", reset_sym + 6));
    end

    // WRITE BUNCHING: four ports on one layer and symbol
    push_slot_weights(9);
    wait_marker(127);
    stall_percent = 0;
    start_cycle = cycle;
    hdr_count[0] = 0;
    push_data(0, 134, 0, 0, bunch);
    wait_ports_idle();
    single_cycles = cycle - start_cycle - 20;
    // LANE RATE: with no gaps in the beats a lane writes a PRB every 7 cycles, its six
    // data words and the header
    $display("one port, %0d PRBs: header writes in cycles %0d to %0d after the first beat, %0.2f cycles per PRB",
             bunch, hdr_first[0] - start_cycle, hdr_last[0] - start_cycle,
             real'(hdr_last[0] - hdr_first[0]) / real'(bunch - 1));
    check(hdr_count[0] == bunch, $sformatf("lane rate: %0d header writes, got %0d", bunch, hdr_count[0]));
    check(hdr_last[0] - hdr_first[0] <= (bunch - 1) * 7,
          $sformatf("lane rate: a PRB every 7 cycles, got %0d cycles for %0d", hdr_last[0] - hdr_first[0], bunch - 1));
    start_cycle = cycle;
    for (int p = 0; p < 4; p++) push_data(p, 134, 1, p * bunch, bunch);
    wait_ports_idle();
    bunch_cycles = cycle - start_cycle - 20;
    $display("one port, %0d PRBs: %0d cycles; four ports, %0d PRBs of one layer: %0d cycles",
             bunch, single_cycles, 4 * bunch, bunch_cycles);
    check(bunch_cycles <= single_cycles * 3 / 2, "bunched writes keep each port's rate");
    push_data(1, 134, 0, bunch, prbs - bunch);
    if (prbs > 4 * bunch) push_data(2, 134, 1, 4 * bunch, prbs - 4 * bunch);
    for (int layer = 2; layer < NLAYER; layer++) push_layer(layer % 4, 134, layer);
    stall_percent = 20;
    wait_decided(134, groups - 1);
    check(count_outcome(134, 1) == groups, "bunched symbol issued");

    // LOST PORT: port 3 returns mid-slot and is held off to the slot boundary
    wait_marker(136);
    port_up[3] = 1'b0;
    repeat (500) @(posedge clk);
    port_up[3] = 1'b1;
    before_early = n_prb_early;
    push_data(3, 141, 0, 0, 4);
    wait_ports_idle();
    check(n_prb_early - before_early == 4, "returning port early before the slot boundary");
    wait_marker(140);
    repeat (100) @(posedge clk);
    before_dup = n_prb_duplicate;
    before_data = n_data_section;
    push_data(3, 141, 0, 0, 4);
    wait_ports_idle();
    check(n_data_section - before_data == 1 && n_prb_duplicate == before_dup,
          "returning port accepted after the slot boundary");

    // ABORT SWEEP: a receive reset after k = 1 to 16 beats of a layer's section, which is
    // then resent on another port and once more cut short there as a duplicate
    push_slot_weights(10);
    wait_marker(141);
    for (int s = 147; s <= 148; s++) begin
      for (int layer = 0; layer < NLAYER; layer++) begin
        int k;
        int port;
        int aborted;
        k    = (s - 147) * NLAYER + layer + 1;
        port = layer % 4;
        before_aborted = n_prb_aborted;
        before_dup     = n_prb_duplicate;
        taken_count[port] = 0;
        flush_after[port] = k;
        push_data(port, s, layer, 0, head);
        wait_lanes_idle();
        aborted = n_prb_aborted - before_aborted;
        push_data((port + 1) % 4, s, layer, 0, head);
        wait_lanes_idle();
        check(k % 6 == 1 ? aborted <= 1 : aborted == int'(k % 6 != 0),
              $sformatf("abort after %0d beats: %0d PRBs aborted", k, aborted));
        check(n_prb_duplicate - before_dup == k / 6,
              $sformatf("abort after %0d beats: %0d of the resent PRBs duplicate, got %0d", k, k / 6,
                        n_prb_duplicate - before_dup));
        before_aborted = n_prb_aborted;
        taken_count[(port + 2) % 4] = 0;
        flush_after[(port + 2) % 4] = k;
        push_data((port + 2) % 4, s, layer, 0, head);
        wait_lanes_idle();
        check(n_prb_aborted == before_aborted,
              $sformatf("duplicate cut after %0d beats: nothing aborted, got %0d", k, n_prb_aborted - before_aborted));
        push_data((port + 3) % 4, s, layer, head, tail);
      end
    end
    wait_decided(148, groups - 1);
    check(count_outcome(147, 1) == groups && count_outcome(148, 1) == groups,
          "abort sweep: both symbols issued");

    case_last_group();
    case_m1();
    model_case_stale_ready();
    model_case_weight_release();
    case_realign();
    finish_run();
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
