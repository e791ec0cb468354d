// Window check, claims, readiness scoreboard, scheduler and release on the buffer clock.
module buf_ctl
  import dl_pkg::*;
  import link_pkg::*;
#(
  // Cycles after a reset before sections are taken and scheduling may start. The
  // precode array keeps the job it holds through a buffer-domain reset and must answer
  // it within this time, or a new section can overwrite the PRBs that it still reads.
  parameter int HOLDOFF_CYCLES = 2048
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_clk,
  input  logic                  word_rst_n,

  // SECTIONS
  input  logic [3:0]            sec_valid,
  output logic [3:0]            sec_ready,
  input  sec_beat_t             sec_beat [4],
  input  logic [3:0]            sec_abort,

  // SETTINGS AND PORT STATE
  input  logic [3:0]            port_up,
  input  logic                  accept_sections,
  input  logic [3:0]            port_enable,
  input  logic [3:0]            window_depth,
  input  logic [15:0]           deadline_trim,
  input  carrier_t              carrier,        // static outside a carrier change

  // TIME COPY, WORD CLOCK SIDE
  input  logic                  copy_send,
  input  logic                  copy_slot,
  input  time_copy_t            copy_data,
  input  logic                  timebase_rst_n,

  // BUFFER WRITES
  output logic [3:0]            wr_valid,
  output logic [3:0][2:0]       wr_layer,
  output logic [3:0][12:0]      wr_addr,
  output logic [3:0][3:0]       wr_be,
  output logic [3:0][35:0]      wr_data,

  // WEIGHT LOADER
  output logic                  wt_valid,
  input  logic                  wt_ready,
  output logic [1:0]            wt_page,
  output logic [3:0]            wt_group,
  output logic [3:0]            wt_antenna,
  output logic [2:0]            wt_layer,
  output logic [15:0]           wt_re,
  output logic [15:0]           wt_im,
  output logic                  wt_last,
  input  logic                  load_done,

  // JOBS AND RELEASE TOKENS, WORD CLOCK
  output logic                  job_valid,
  input  logic                  job_ready,
  output job_t                  job,
  input  logic                  rel_valid,
  output logic                  rel_ready,
  input  release_t              rel,

  // STATUS AND EVENTS
  output logic                  time_valid,
  output logic [7:0]            sched_symbol,
  output logic                  ev_data_section,
  output logic                  ev_weight_section,
  output logic                  ev_prb_early,
  output logic                  ev_prb_late,
  output logic                  ev_prb_duplicate,
  output logic                  ev_prb_aborted,
  output logic                  ev_weight_early,
  output logic                  ev_weight_late,
  output logic                  ev_weight_duplicate,
  output logic                  ev_group_issued,
  output logic                  ev_group_muted,
  output logic                  ev_group_taken_back
);

  localparam logic [1:0] OP_RELEASE  = 2'd3;
  localparam logic [3:0] LAST_SYMBOL = 4'(NSYM_SLOT - 1);

  typedef enum logic [1:0] {WEIGHT_FREE, WEIGHT_CLAIMED, WEIGHT_COMPLETE} weight_state_t;

  function automatic logic signed [19:0] symbol_length(input logic [3:0] symbol_in_slot);
    return (symbol_in_slot == 4'd0) ? 20'sd1112 : 20'sd1096;
  endfunction

  // Start deadline of group g after its symbol's marker, in ticks, rounded down
  function automatic logic signed [19:0] group_offset(input logic [3:0] group);
    logic signed [19:0] words;
    words = $signed(20'({group, 8'd0}) - 20'({group, 5'd0}) + 20'(group)) - 20'sd380;
    return words >>> 2;
  endfunction

  // CARRIER TABLES
  // The carrier changes only while the domain is held in reset, so the tables keep no
  // reset. The pointers below carry a flag for the last group rather than comparing
  // with the carrier, which keeps the decision and release loops as short as they were.
  logic [3:0] last_group;
  logic [3:0] before_last;    // last_group - 1, for the move onto the last group
  logic       one_group;
  logic [3:0] last_mask;      // PRBs of the last group that exist
  logic       nprb_unused;

  assign nprb_unused = &{1'b0, carrier.nprb};

  always_ff @(posedge clk) begin
    last_group  <= carrier.last_group;
    before_last <= carrier.last_group - 4'd1;
    one_group   <= carrier.last_group == 4'd0;
    last_mask   <= carrier.last_mask;
  end

  // WORD DOMAIN RESET, SEEN ON THE BUFFER CLOCK
  logic word_up;
  logic word_down;

  cdc_sync u_word_up (.clk(clk), .rst_n(rst_n), .d(word_rst_n), .q(word_up));

  assign word_down = !word_up;

  // MARKER TIME
  logic     send_enable_unused;
  logic     sym_start_unused;
  logic     marker_unused;
  logic     start_gate_unused;
  carrier_t carrier_unused;
  sym_pos_t pos;
  logic     epoch;

  time_copy #(.CYCLES_PER_TICK(3), .LOAD_PHASE(2)) u_time (
    .src_clk     (word_clk),
    .src_rst_n   (timebase_rst_n),
    .copy_send   (copy_send),
    .copy_slot   (copy_slot),
    .copy_data   (copy_data),
    .copy_last   ('0),
    .copy_nprb   ('0),
    .start_safe  (1'b0),
    .gate_rst_n  (1'b1),
    .links_on    (1'b1),
    .start_gate  (start_gate_unused),
    .clk         (clk),
    .rst_n       (rst_n),
    .time_valid  (time_valid),
    .send_enable (send_enable_unused),
    .sym_start   (sym_start_unused),
    .marker      (marker_unused),
    .pos         (pos),
    .epoch       (epoch),
    .carrier     (carrier_unused)
  );

  // Registered once more, with the next symbol and the lengths around the marker
  sym_pos_t           marker;
  abs_sym_t           marker_next;
  logic signed [19:0] marker_length;
  logic signed [19:0] before_length;
  abs_sym_t           marker_sym_prev;
  abs_sym_t           marker_next_prev;
  logic               marker_epoch;
  logic               marker_moved;
  logic               marker_stepped;   // moved to the next symbol

  // No reset: these follow pos, which time_copy holds in reset, and are read only once
  // time_valid is set.
  always_ff @(posedge clk) begin
    marker           <= pos;
    marker_next      <= pos.abs_sym + 8'd1;
    marker_length    <= symbol_length(pos.symbol);
    before_length    <= symbol_length(pos.symbol == 4'd0 ? LAST_SYMBOL : pos.symbol - 4'd1);
    marker_sym_prev  <= marker.abs_sym;
    marker_next_prev <= marker_next;
    marker_epoch     <= epoch;
  end

  assign marker_moved   = marker.abs_sym != marker_sym_prev;
  assign marker_stepped = marker.abs_sym == marker_next_prev;

  // JOB AND RELEASE FIFOS
  logic     job_push;
  logic     job_space;
  job_t     job_entry;
  logic [4:0] job_level;
  logic     job_space_q;
  logic     token_valid;
  logic     token_pop;
  release_t token;
  logic [4:0] rel_level_unused;

  cdc_fifo #(.W($bits(job_t)), .AW(4)) u_jobs (
    .wclk   (clk),
    .wrst_n (rst_n),
    .wvalid (job_push),
    .wready (job_space),
    .wdata  (job_entry),
    .wlevel (job_level),
    .rclk   (word_clk),
    .rrst_n (word_rst_n),
    .rvalid (job_valid),
    .rready (job_ready),
    .rdata  (job)
  );

  cdc_fifo #(.W($bits(release_t)), .AW(4)) u_tokens (
    .wclk   (word_clk),
    .wrst_n (word_rst_n),
    .wvalid (rel_valid),
    .wready (rel_ready),
    .wdata  (rel),
    .wlevel (rel_level_unused),
    .rclk   (clk),
    .rrst_n (rst_n),
    .rvalid (token_valid),
    .rready (token_pop),
    .rdata  (token)
  );

  // SCHEDULER STATE
  logic              live;
  logic [11:0]       holdoff;
  abs_sym_t          ip_sym;
  logic [3:0]        ip_group;
  logic              ip_last;       // ip_group is the carrier's last group
  logic [3:0]        ip_sis;        // symbol within its slot
  logic [1:0]        ip_page;
  logic signed [19:0] ip_delta;     // ticks from the marker of the last marker symbol to ip's
  abs_sym_t          rp_sym;
  logic [3:0]        rp_group;
  logic              rp_last;
  logic [3:0]        rp_sis;
  logic [1:0]        rp_page;
  abs_sym_t          jp_sym;
  logic [3:0]        jp_group;
  logic              jp_last;
  logic              take_back;

  // Realign after a time move, below
  typedef enum logic [2:0] {RA_IDLE, RA_DRAIN, RA_QUIET, RA_MASK, RA_SWEEP} realign_t;

  realign_t    ra_state;
  logic        realigning;       // new sections wait
  logic        resweep;
  logic [15:0] keep_slot;
  logic        walking;          // weight groups checked one at a time
  logic [5:0]  walk_index;
  logic [1:0]  walk_phase;
  logic        walk_drop;
  logic        restart;
  logic        restarting;       // from the restart until the pointers are loaded
  logic        live_decide;      // live and not realigning, a cycle late
  logic        skipping;         // pointers step over groups decided before the move
  logic        skip_step;
  logic        resume_armed;     // the next start may step on to the resume point
  logic        resume_ok;        // the resume point lies at or after the restart symbol
  abs_sym_t    resume_sym;       // first group not decided before the move
  logic [3:0]  resume_group;
  logic        resume_behind;    // the move went past the resume point
  logic [3:0]  lane_busy;

  // Start point: the symbol whose marker is next, frozen from the realign's sweep on
  abs_sym_t    start_sym;
  logic [3:0]  start_sis;
  abs_sym_t    start_first;
  logic [1:0]  start_page;

  abs_sym_t ip_first;        // first symbol of ip's slot, kept with ip
  abs_sym_t rp_first;
  abs_sym_t marker_first;    // first symbol of the slot of the symbol after the marker
  logic     rp_at_jp;
  logic     rp_at_ip;
  logic     jp_at_ip;

  assign marker_first = (marker.symbol == LAST_SYMBOL) ? marker_next
                                                       : marker.abs_sym - abs_sym_t'(marker.symbol);
  assign rp_at_jp = rp_sym == jp_sym && rp_group == jp_group;
  assign rp_at_ip = rp_sym == ip_sym && rp_group == ip_group;
  assign jp_at_ip = jp_sym == ip_sym && jp_group == ip_group;

  // PORT REJOIN
  // A port that went down is held off until the next slot boundary of the marker time.
  // Only a fall of port_up counts as a loss. The port monitor also starts low after a reset,
  // and holding every port for up to a slot then would stall a buffer-domain reset's recovery.
  logic [3:0] port_waiting;
  logic [3:0] port_up_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_waiting <= '0;
      port_up_q    <= '0;
    end else begin
      port_up_q <= port_up;
      for (int p = 0; p < NPORT; p++)
        if (port_up_q[p] && !port_up[p])
          port_waiting[p] <= 1'b1;
        else if (port_up[p] && time_valid && marker_moved && marker.symbol == 4'd0)
          port_waiting[p] <= 1'b0;
    end

  // LANES
  logic [3:0]       lane_op_req;
  logic [3:0][1:0]  lane_op_kind;
  abs_sym_t         lane_op_sym [4];
  logic [3:0][3:0]  lane_op_group;
  logic [3:0][4:0]  lane_op_bit;
  logic [3:0]       lane_op_early;
  logic [3:0]       lane_op_first;
  logic [3:0]       lane_grant;
  logic             lane_grant_next;
  logic [3:0]       verdict_valid;
  logic             verdict_own;
  logic [3:0]       chk_busy, cur_busy, comp_busy;
  logic [3:0][7:0]  chk_key, cur_key, comp_key;
  logic [3:0]       wt_req;
  abs_sym_t         wt_first_sym [4];
  logic [3:0][1:0]  wt_req_page;
  logic [3:0][3:0]  wt_req_group;
  logic [3:0]       wt_req_early;
  logic [3:0]       wt_verdict_valid;
  logic             wt_verdict_accept;
  logic [3:0]       wt_push;
  logic             wt_space;
  sec_beat_t        wt_beat [4];
  logic [3:0]       wt_cancel;
  abs_sym_t         next_sym;
  logic [3:0]       depth;
  logic [3:0]       write_head, write_spare;
  logic [3:0][4:0]  write_head_bank, write_spare_bank;
  logic [3:0]       write_grant;

  assign next_sym = marker_next;
  assign depth    = (window_depth > 4'd14) ? 4'd14 : window_depth;

  // Until the scheduler is live after a reset, sections wait in the frame FIFOs rather than
  // being dropped as early: the hold-off is about 22 us, about two frames per port. While
  // the scheduler realigns, a section not yet started waits at its first beat in the lane.
  logic [3:0] lane_ready;

  assign sec_ready = lane_ready & {NPORT{live}};

  for (genvar p = 0; p < NPORT; p++) begin : g_lane
    section_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .sec_valid         (sec_valid[p] && live),
      .hold_first        (realigning),
      .sec_ready         (lane_ready[p]),
      .sec_beat          (sec_beat[p]),
      .sec_abort         (sec_abort[p]),
      .admit             (accept_sections && port_enable[p]),
      .early_all         (port_waiting[p]),
      .next_sym          (next_sym),
      .release_sym       (rp_sym),
      .depth             (depth),
      .op_req            (lane_op_req[p]),
      .op_kind           (lane_op_kind[p]),
      .op_sym            (lane_op_sym[p]),
      .op_group          (lane_op_group[p]),
      .op_bit            (lane_op_bit[p]),
      .op_early          (lane_op_early[p]),
      .op_first          (lane_op_first[p]),
      .op_grant          (lane_grant[p]),
      .verdict_valid     (verdict_valid[p]),
      .verdict_own       (verdict_own),
      .chk_busy          (chk_busy[p]),
      .chk_key           (chk_key[p]),
      .cur_busy          (cur_busy[p]),
      .cur_key           (cur_key[p]),
      .comp_busy         (comp_busy[p]),
      .comp_key          (comp_key[p]),
      .wr_head           (write_head[p]),
      .wr_head_bank      (write_head_bank[p]),
      .wr_spare          (write_spare[p]),
      .wr_spare_bank     (write_spare_bank[p]),
      .wr_grant          (write_grant[p]),
      .wr_layer          (wr_layer[p]),
      .wr_addr           (wr_addr[p]),
      .wr_be             (wr_be[p]),
      .wr_data           (wr_data[p]),
      .wt_req            (wt_req[p]),
      .wt_first_sym      (wt_first_sym[p]),
      .wt_page           (wt_req_page[p]),
      .wt_group          (wt_req_group[p]),
      .wt_early          (wt_req_early[p]),
      .wt_verdict_valid  (wt_verdict_valid[p]),
      .wt_verdict_accept (wt_verdict_accept),
      .wt_push           (wt_push[p]),
      .wt_space          (wt_space),
      .wt_beat           (wt_beat[p]),
      .wt_cancel         (wt_cancel[p]),
      .busy              (lane_busy[p])
    );
  end

  // WRITE ARBITER
  // The grant is chosen a cycle ahead from the entry each lane will hold at its head
  // (the spare while the head is granted) and registered, so no ready comes back
  // combinationally. No two lanes are granted one bank in a cycle, which sym_buffers
  // relies on, because it has no ready to hold a write back.
  logic [3:0]      write_next;
  logic [3:0][4:0] write_next_bank;
  logic [3:0]      write_grant_next;
  logic [1:0]      write_first;
  logic [15:0]     write_before;     // bit 4p + q: lane q goes before lane p

  always_comb
    for (int p = 0; p < NPORT; p++)
      for (int q = 0; q < NPORT; q++)
        write_before[4*p + q] = 2'(2'(q) - write_first) < 2'(2'(p) - write_first);

  always_comb
    for (int p = 0; p < NPORT; p++) begin
      write_next[p]      = write_grant[p] ? write_spare[p] : write_head[p];
      write_next_bank[p] = write_grant[p] ? write_spare_bank[p] : write_head_bank[p];
    end

  always_comb
    for (int p = 0; p < NPORT; p++) begin
      write_grant_next[p] = write_next[p];
      for (int q = 0; q < NPORT; q++)
        if (q != p && write_before[4*p + q] && write_next[q] && write_next_bank[q] == write_next_bank[p])
          write_grant_next[p] = 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_grant <= '0;
      write_first <= '0;
    end else begin
      write_grant <= write_grant_next;
      write_first <= write_first + 2'd1;
    end

  assign wr_valid = write_grant;

  // RELEASE
  weight_state_t weight_state [4][16];
  abs_sym_t      weight_first [4][16];
  logic          release_blocked;
  logic          release_loading;
  logic          release_free;
  logic          release_token;
  logic          release_go;
  logic          token_match;
  logic [7:0]    rp_key;

  assign rp_key = {rp_sym[3:0], rp_group};

  // The weight group of rp is looked up a cycle ahead, and releases are three cycles
  // apart so that the lookup always names the current rp.
  weight_state_t rp_weight;
  logic          rp_weight_mine;
  logic          rp_weight_loading;

  always_ff @(posedge clk) begin
    rp_weight      <= weight_state[rp_page][rp_group];
    rp_weight_mine <= weight_first[rp_page][rp_group] == rp_first && rp_sis == LAST_SYMBOL;
  end

  assign rp_weight_loading = rp_weight_mine && rp_weight == WEIGHT_CLAIMED;

  always_comb begin
    release_blocked = rp_weight_loading || release_loading;
    for (int p = 0; p < NPORT; p++)
      if ((chk_busy[p] && chk_key[p] == rp_key) || (cur_busy[p] && cur_key[p] == rp_key) ||
          (comp_busy[p] && comp_key[p] == rp_key))
        release_blocked = 1'b1;
  end

  logic sweeping;

  assign token_match   = token_valid && token.sym == rp_sym && token.group == rp_group && !rp_at_ip;
  assign release_free  = live && !sweeping && !rp_at_jp && !release_blocked;
  assign release_token = live && !sweeping && rp_at_jp && token_match && !release_blocked;

  // The release is decided a cycle ahead, which keeps the blocking check off the claim
  // arbiter. Nothing can block the release pointer's group in between, because a claim
  // made for a decided group is always dropped.
  logic release_next;
  logic release_after;
  logic release_token_q;
  logic release_frees;

  assign release_next  = !release_go && !release_after && (release_free || release_token) &&
                         !lane_grant_next;
  assign release_frees = rp_weight_mine && rp_weight != WEIGHT_FREE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      release_go      <= 1'b0;
      release_after   <= 1'b0;
      release_token_q <= 1'b0;
    end else begin
      release_go      <= release_next;
      release_after   <= release_go;
      release_token_q <= release_next && release_token;
    end

  // Tokens that answer no outstanding job are dropped, which covers the one left in
  // the array by a buffer-domain reset.
  assign token_pop = token_valid && (!live || (release_go && release_token_q) ||
                                     (!release_go && !release_after && rp_at_jp && !token_match));

  // CLAIM TABLE ARBITER
  // Lane grants and releases are both chosen a cycle ahead, so the operation mux needs
  // no arbitration. A release waits for a cycle without a lane grant, which the lanes
  // leave often because each posts at most two operations per PRB.
  logic       op_valid;
  logic [1:0] op_kind;
  logic [1:0] op_lane;
  abs_sym_t   op_sym;
  logic [3:0] op_group;
  logic [4:0] op_bit;
  logic       op_early;
  logic       op_first;
  logic [1:0] rr_next;
  logic [3:0] lane_waiting;
  logic       lane_pick_valid;
  logic [1:0] lane_pick;

  assign lane_waiting    = lane_op_req & ~lane_grant;
  assign lane_grant_next = lane_pick_valid && !sweeping;

  always_comb begin
    lane_pick_valid = 1'b0;
    lane_pick       = rr_next;
    for (int i = NPORT - 1; i >= 0; i--)
      if (lane_waiting[2'(rr_next + 2'(i))]) begin
        lane_pick_valid = 1'b1;
        lane_pick       = 2'(rr_next + 2'(i));
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_grant <= '0;
      op_lane    <= '0;
      rr_next    <= '0;
    end else begin
      lane_grant <= '0;
      if (lane_grant_next) begin
        lane_grant[lane_pick] <= 1'b1;
        op_lane               <= lane_pick;
        rr_next               <= lane_pick + 2'd1;
      end
    end

  always_comb begin
    op_valid = release_go || (|lane_grant);
    op_kind  = release_go ? OP_RELEASE : '0;
    op_sym   = release_go ? rp_sym : '0;
    op_group = release_go ? rp_group : '0;
    op_bit   = '0;
    op_early = 1'b0;
    op_first = 1'b0;
    for (int p = 0; p < NPORT; p++)
      if (lane_grant[p]) begin
        op_kind  = op_kind | lane_op_kind[p];
        op_sym   = op_sym | lane_op_sym[p];
        op_group = op_group | lane_op_group[p];
        op_bit   = op_bit | lane_op_bit[p];
        op_early = op_early | lane_op_early[p];
        op_first = op_first | lane_op_first[p];
      end
  end

  // CLAIM TABLE
  logic [255:0] ready;
  logic         deciding;
  logic         checking_sched;

  claim_table u_claims (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_lane          (op_lane),
    .op_sym           (op_sym),
    .op_group         (op_group),
    .op_bit           (op_bit),
    .op_early         (op_early),
    .op_first         (op_first),
    .sched_sym        (ip_sym),
    .sched_group      (ip_group),
    .last_group       (last_group),
    .last_mask        (last_mask),
    .resweep          (resweep),
    .keep_slot        (keep_slot),
    .checking_sched   (checking_sched),
    .sweeping         (sweeping),
    .verdict_valid    (verdict_valid),
    .verdict_own      (verdict_own),
    .ready            (ready),
    .ev_data_section  (ev_data_section),
    .ev_prb_early     (ev_prb_early),
    .ev_prb_late      (ev_prb_late),
    .ev_prb_duplicate (ev_prb_duplicate),
    .ev_prb_aborted   (ev_prb_aborted)
  );

  // WEIGHT GROUPS
  typedef enum logic [1:0] {LOADER_IDLE, LOADER_LOOKUP, LOADER_DECIDE, LOADER_LOAD} loader_state_t;

  loader_state_t     loader;
  logic [1:0]        loader_lane;
  abs_sym_t          loader_first;
  logic [1:0]        loader_page;
  logic [3:0]        loader_group;
  logic              loader_early;
  logic              loader_last_sent;
  logic [1:0]        wt_rr;
  logic              wt_pick_valid;
  logic [1:0]        wt_pick;
  weight_state_t     entry_state;
  logic              entry_same;
  logic              lead_too_far;
  logic              slot_decided;
  abs_sym_t          slot_last_sym;
  logic signed [7:0] slot_lead;
  logic signed [7:0] last_vs_ip;
  logic              verdict_dup;
  logic              verdict_early;
  logic              verdict_accept;

  always_comb begin
    wt_pick_valid = 1'b0;
    wt_pick       = wt_rr;
    for (int i = NPORT - 1; i >= 0; i--)
      if (wt_req[2'(wt_rr + 2'(i))]) begin
        wt_pick_valid = 1'b1;
        wt_pick       = 2'(wt_rr + 2'(i));
      end
  end

  assign slot_last_sym  = loader_first + 8'(NSYM_SLOT - 1);
  assign slot_lead      = $signed(loader_first - rp_first);
  assign last_vs_ip     = $signed(slot_last_sym - ip_sym);

  // Looked up a cycle before the verdict. A page freed in that cycle is still seen as
  // held, and the section is dropped as early.
  abs_sym_t walk_first;

  always_ff @(posedge clk) begin
    entry_state  <= weight_state[loader_page][loader_group];
    entry_same   <= weight_first[loader_page][loader_group] == loader_first;
    walk_first   <= weight_first[loader_page][loader_group];
    lead_too_far <= slot_lead > 8'sd42;
    slot_decided <= last_vs_ip < 0 || (last_vs_ip == 0 && loader_group < ip_group);
  end

  assign verdict_dup    = !loader_early && live && entry_state != WEIGHT_FREE && entry_same;
  assign verdict_early  = loader_early || !live || (!verdict_dup && entry_state != WEIGHT_FREE) ||
                          lead_too_far;
  assign verdict_accept = !verdict_early && !verdict_dup && !slot_decided;

  logic          loader_cancel;
  sec_beat_t     owner_beat;
  logic          entry_write;
  weight_state_t entry_value;

  assign loader_cancel = wt_cancel[loader_lane] && !loader_last_sent;
  assign owner_beat    = wt_beat[loader_lane];

  // The verdict goes back in the deciding cycle, so the lane drops its request before
  // the loader is idle again.
  always_comb begin
    wt_verdict_valid = '0;
    wt_verdict_valid[loader_lane] = loader == LOADER_DECIDE && !wt_cancel[loader_lane];
  end

  assign wt_verdict_accept = verdict_accept;

  // The release that can free the loader's group waits while the loader works on it.
  // A claim reaches the release's lookup two cycles after the verdict, and a verdict
  // taken as the slot's last group is decided would otherwise never be freed (model M4).
  assign release_loading = (loader != LOADER_IDLE || entry_write) && loader_page == rp_page &&
                           loader_group == rp_group && rp_sis == LAST_SYMBOL;

  always_ff @(posedge clk)
    if (loader == LOADER_IDLE && wt_pick_valid) begin
      loader_first <= wt_first_sym[wt_pick];
      loader_page  <= wt_req_page[wt_pick];
      loader_group <= wt_req_group[wt_pick];
      loader_early <= wt_req_early[wt_pick];
    end else if (walking && walk_phase == 2'd0) begin
      loader_page  <= walk_index[5:4];
      loader_group <= walk_index[3:0];
    end

  // The first symbol of a weight group is read only while its state is not Free, so it
  // keeps no reset.
  always_ff @(posedge clk)
    if (entry_write && entry_value == WEIGHT_CLAIMED)
      weight_first[loader_page][loader_group] <= loader_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loader              <= LOADER_IDLE;
      loader_lane         <= '0;
      loader_last_sent    <= 1'b0;
      wt_rr               <= '0;
      ev_weight_section   <= 1'b0;
      ev_weight_early     <= 1'b0;
      ev_weight_duplicate <= 1'b0;
      entry_write         <= 1'b0;
      entry_value         <= WEIGHT_FREE;
      for (int pg = 0; pg < 4; pg++)
        for (int g = 0; g < 16; g++)
          weight_state[pg][g] <= WEIGHT_FREE;
    end else begin
      ev_weight_section   <= 1'b0;
      ev_weight_early     <= 1'b0;
      ev_weight_duplicate <= 1'b0;
      entry_write         <= 1'b0;

      case (loader)
        LOADER_IDLE:
          if (wt_pick_valid) begin
            loader       <= LOADER_LOOKUP;
            loader_lane  <= wt_pick;
            wt_rr        <= wt_pick + 2'd1;
          end

        LOADER_LOOKUP:
          if (wt_cancel[loader_lane]) loader <= LOADER_IDLE;
          else                        loader <= LOADER_DECIDE;

        LOADER_DECIDE:
          if (wt_cancel[loader_lane]) begin
            loader <= LOADER_IDLE;
          end else begin
            ev_weight_section   <= verdict_accept;
            ev_weight_early     <= verdict_early;
            ev_weight_duplicate <= verdict_dup && !verdict_early;
            loader_last_sent    <= 1'b0;
            if (verdict_accept) begin
              loader      <= LOADER_LOAD;
              entry_write <= 1'b1;
              entry_value <= WEIGHT_CLAIMED;
            end else begin
              loader <= LOADER_IDLE;
            end
          end

        default:
          if (load_done) begin
            loader      <= LOADER_IDLE;
            entry_write <= 1'b1;
            entry_value <= WEIGHT_COMPLETE;
          end else if (loader_cancel) begin
            loader      <= LOADER_IDLE;
            entry_write <= 1'b1;
            entry_value <= WEIGHT_FREE;
          end else if (wt_push[loader_lane] && owner_beat.last) begin
            loader_last_sent <= 1'b1;
          end
      endcase

      // A realign frees the weight groups that its restart cannot reach
      if (walk_drop) begin
        entry_write <= 1'b1;
        entry_value <= WEIGHT_FREE;
      end

      // The loader's own entry is written a cycle after its decision, while the loader
      // still names it.
      if (entry_write) weight_state[loader_page][loader_group] <= entry_value;

      // A page is freed with the release of the last symbol of its slot.
      if (release_go && release_frees)
        weight_state[rp_page][rp_group] <= WEIGHT_FREE;
    end

  // WEIGHT BEATS
  logic wt_load;

  assign wt_load = wt_push[loader_lane] && loader == LOADER_LOAD;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        wt_valid <= 1'b0;
    else if (wt_load)  wt_valid <= 1'b1;
    else if (wt_ready) wt_valid <= 1'b0;

  always_ff @(posedge clk)
    if (wt_load) begin
      wt_page    <= loader_page;
      wt_group   <= loader_group;
      wt_antenna <= owner_beat.index;
      wt_layer   <= owner_beat.layer;
      wt_re      <= owner_beat.data[31:16];
      wt_im      <= owner_beat.data[15:0];
      wt_last    <= owner_beat.last;
    end

  assign wt_space = !wt_valid || wt_ready;

  // SCHEDULER INPUTS
  logic [15:0]       ready_row;
  weight_state_t     weight_entry;
  abs_sym_t          weight_entry_first;
  logic              ready_q;
  logic              slot_ok_q;
  logic              weights_ok_q;
  logic signed [19:0] elapsed_q;
  logic signed [19:0] limit_q;
  logic              passed_q;
  logic [2:0]        settle;

  // Decisions are at least five cycles apart, so a registered space flag with one entry
  // in hand never overfills the job FIFO. A job pushed while the word domain has just
  // gone into reset is lost in the FIFO and taken back with the others.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) job_space_q <= 1'b0;
    else        job_space_q <= job_space && job_level < 5'd15;

  // Table reads take two cycles, which the settling time after every move covers.
  always_ff @(posedge clk) begin
    ready_row          <= ready[{ip_sym[3:0], 4'd0} +: 16];
    weight_entry       <= weight_state[ip_page][ip_group];
    weight_entry_first <= weight_first[ip_page][ip_group];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_q      <= 1'b0;
      slot_ok_q    <= 1'b0;
      weights_ok_q <= 1'b0;
      passed_q     <= 1'b0;
    end else begin
      ready_q      <= ready_row[ip_group] && !(elapsed_q > limit_q);
      slot_ok_q    <= 8'(ip_sym - rp_sym) <= 8'd15;
      weights_ok_q <= weight_entry == WEIGHT_COMPLETE && weight_entry_first == ip_first;
      passed_q     <= elapsed_q > limit_q;
    end

  always_ff @(posedge clk) begin
    elapsed_q <= $signed({9'd0, marker.tick}) - ip_delta;
    limit_q   <= group_offset(ip_group) + 20'($signed(deadline_trim));
  end

  // DECISION
  logic can_decide;
  logic issue;
  logic mute;
  logic self_mute;

  // A group past its deadline is muted even when ready, so ready_q is cleared with passed_q.
  // After a realign a kept group can be both, and an issue then would reach the framer
  // after its send time.
  assign can_decide = live_decide && time_valid && settle == '0 && !take_back && !marker_moved &&
                      !checking_sched && !skipping;
  assign issue      = can_decide && !word_down && job_space_q && ready_q && slot_ok_q && weights_ok_q;
  assign mute       = can_decide && !word_down && job_space_q && passed_q;
  assign self_mute  = can_decide && word_down && passed_q && jp_at_ip;
  assign deciding   = issue || mute || self_mute;

  assign job_push  = issue || mute;
  assign job_entry = {marker_epoch, mute, ip_sym, ip_group, ip_page};

  // POINTERS
  logic [3:0] next_sis;

  assign next_sis = (ip_sis == LAST_SYMBOL) ? 4'd0 : ip_sis + 4'd1;

  logic time_valid_q;
  logic time_valid_q2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      time_valid_q  <= 1'b0;
      time_valid_q2 <= 1'b0;
      live_decide   <= 1'b0;
    end else begin
      time_valid_q  <= time_valid;
      time_valid_q2 <= time_valid_q;
      live_decide   <= live && !realigning;
    end

  // The start point follows the marker a cycle late. From a realign's mask on it holds the
  // symbol that the sweep keeps its window for, until the pointers are loaded from it.
  always_ff @(posedge clk)
    if (ra_state != RA_MASK && ra_state != RA_SWEEP && !restarting) begin
      start_sym   <= marker_next;
      start_sis   <= (marker.symbol == LAST_SYMBOL) ? 4'd0 : marker.symbol + 4'd1;
      start_first <= marker_first;
      start_page  <= marker.slot[1:0] + 2'((marker.symbol == LAST_SYMBOL) ? 1 : 0);
    end

  assign resume_behind = $signed(abs_sym_t'(resume_sym - start_sym)) < 8'sd0;

  // RESUME AFTER AN OFFSET MOVE
  // Groups decided before an offset move may lie at or after the new restart symbol. Their
  // jobs went out and were released, so the pointers step over them, one group a cycle and
  // without a job, to the first group not decided. Deciding them again would mute groups
  // whose data the framers already hold. An offset move spans at most 60 symbols, so the
  // sign of the 8-bit distance tells ahead from behind.
  assign skip_step = live && skipping && !(ip_sym == resume_sym && ip_group == resume_group) &&
                     !marker_moved && !take_back;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      live           <= 1'b0;
      holdoff        <= 12'(HOLDOFF_CYCLES);
      settle         <= '0;
      ip_sym         <= '0;
      ip_group       <= '0;
      ip_last        <= 1'b0;
      ip_sis         <= '0;
      ip_first       <= '0;
      ip_page        <= '0;
      ip_delta       <= '0;
      rp_sym         <= '0;
      rp_group       <= '0;
      rp_last        <= 1'b0;
      rp_sis         <= '0;
      rp_first       <= '0;
      rp_page        <= '0;
      jp_sym         <= '0;
      jp_group       <= '0;
      jp_last        <= 1'b0;
      take_back      <= 1'b0;
      skipping       <= 1'b0;
    end else begin
      if (holdoff != '0) holdoff <= holdoff - 12'd1;
      if (settle != '0)  settle  <= settle - 3'd1;

      if (!live) begin
        // Start from the start point, after a reset or a realign. It is pos two cycles
        // late, so wait for a third valid cycle. A marker that has reached it since gives
        // a distance of zero.
        if (holdoff == '0 && !sweeping && time_valid && time_valid_q && time_valid_q2) begin
          live     <= 1'b1;
          settle   <= 3'd4;
          ip_sym   <= start_sym;
          ip_group <= '0;
          ip_last  <= one_group;
          ip_sis   <= start_sis;
          ip_first <= start_first;
          ip_page  <= start_page;
          ip_delta <= (marker.abs_sym == start_sym) ? 20'sd0 : marker_length;
          rp_sym   <= start_sym;
          rp_group <= '0;
          rp_last  <= one_group;
          rp_sis   <= start_sis;
          rp_first <= start_first;
          rp_page  <= start_page;
          jp_sym   <= start_sym;
          jp_group <= '0;
          jp_last  <= one_group;
          skipping <= resume_armed && resume_ok;
        end
      end else begin
        // scheduler position and its marker distance
        if (skipping && !skip_step && ip_sym == resume_sym && ip_group == resume_group)
          skipping <= 1'b0;

        if (deciding || skip_step) begin
          settle <= 3'd4;
          if (ip_last) begin
            ip_sym   <= ip_sym + 8'd1;
            ip_group <= '0;
            ip_last  <= one_group;
            ip_sis   <= next_sis;
            if (ip_sis == LAST_SYMBOL) ip_first <= ip_sym + 8'd1;
            ip_page  <= ip_page + 2'((ip_sis == LAST_SYMBOL) ? 1 : 0);
            ip_delta <= ip_delta + symbol_length(ip_sis);
          end else begin
            ip_group <= ip_group + 4'd1;
            ip_last  <= ip_group == before_last;
          end
        end else if (marker_moved) begin
          // A marker move must not cut short the wait after a release, or the decision
          // reads a ready bit that the release has not cleared yet (cycle model M3).
          settle <= (settle > 3'd5) ? settle - 3'd1 : 3'd4;
          if (ip_sym == marker.abs_sym)   ip_delta <= '0;
          else if (ip_sym == marker_next) ip_delta <= marker_length;
          else                            ip_delta <= ip_delta - before_length;
        end

        // take-back boundary
        if (self_mute) begin
          jp_sym   <= ip_last ? ip_sym + 8'd1 : ip_sym;
          jp_group <= ip_last ? 4'd0 : ip_group + 4'd1;
          jp_last  <= ip_last ? one_group : ip_group == before_last;
        end else if (take_back ? !jp_at_ip : (release_go && release_token_q) || skip_step) begin
          jp_sym   <= jp_last ? jp_sym + 8'd1 : jp_sym;
          jp_group <= jp_last ? 4'd0 : jp_group + 4'd1;
          jp_last  <= jp_last ? one_group : jp_group == before_last;
        end

        // Set on the level, not the edge: a decide in flight at the edge would otherwise leave
        // its job outside the walk (the cycle model's second counterexample).
        if (word_down && !jp_at_ip) take_back <= 1'b1;
        else if (take_back && jp_at_ip)   take_back <= 1'b0;

        // release pointer
        if (release_go || skip_step) begin
          settle <= 3'd6;
          if (rp_last) begin
            rp_sym   <= rp_sym + 8'd1;
            rp_group <= '0;
            rp_last  <= one_group;
            rp_sis   <= (rp_sis == LAST_SYMBOL) ? 4'd0 : rp_sis + 4'd1;
            if (rp_sis == LAST_SYMBOL) rp_first <= rp_sym + 8'd1;
            rp_page  <= rp_page + 2'((rp_sis == LAST_SYMBOL) ? 1 : 0);
          end else begin
            rp_group <= rp_group + 4'd1;
            rp_last  <= rp_group == before_last;
          end
        end

        // A realign restarts through the start path above
        if (restart) live <= 1'b0;
      end
    end

  // REALIGN AFTER A TIME MOVE
  // In normal running the marker moves one symbol at a time. Any other move (a time load,
  // a strobe, an OUTPUT_OFFSET change) leaves the pointers on a time that no longer runs.
  // New sections then wait, the sections under way finish and every issued job comes back,
  // so nothing reads or writes the tables. The sweep keeps the PRBs of the symbol whose
  // marker is next and the 15 after it, the weight groups of slots from that symbol's on,
  // and nothing at all when the move brought a new air time, whose symbol numbers name
  // other air times. Scheduling then starts again at that symbol.
  logic              jump;
  logic              jump_new_air;
  logic              epoch_prev;
  logic              drained;
  logic              ra_flush;        // a move with a new air time in this realign
  logic              ra_flush_now;    // the one this sweep applies
  logic              ra_again;        // moved again after the restart symbol was taken
  logic [3:0]        ra_count;
  abs_sym_t          keep_base;       // release symbol less the restart symbol
  logic              keep_fits;       // the slot's symbol lies in the restart window
  logic signed [7:0] walk_lead;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      jump          <= 1'b0;
      jump_new_air  <= 1'b0;
      epoch_prev    <= 1'b0;
    end else begin
      jump          <= (live || restarting) && time_valid_q && time_valid_q2 && marker_moved &&
                       !marker_stepped;
      jump_new_air  <= marker_epoch != epoch_prev;
      epoch_prev    <= marker_epoch;
    end

  assign drained = rp_at_ip && !take_back && lane_busy == '0 && loader == LOADER_IDLE &&
                   !entry_write && !release_go && !release_after;

  // Slot s held the symbol rp_sym + ((s - rp_sym) mod 16) before the move
  abs_sym_t keep_sum;

  assign keep_sum  = keep_base + abs_sym_t'(4'(ra_count - rp_sym[3:0]));
  assign keep_fits = keep_sum < 8'd16;
  assign walk_lead = $signed(walk_first - start_first);
  assign walk_drop = walking && walk_phase == 2'd2 && entry_state == WEIGHT_COMPLETE &&
                     (ra_flush_now || walk_lead < 8'sd0 || walk_lead > 8'sd42);
  assign restart   = ra_state == RA_SWEEP && !walking && !sweeping && !resweep && !ra_again && !jump;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ra_state      <= RA_IDLE;
      realigning    <= 1'b0;
      ra_flush      <= 1'b0;
      ra_flush_now  <= 1'b0;
      ra_again      <= 1'b0;
      ra_count      <= '0;
      resweep       <= 1'b0;
      keep_slot     <= '0;
      keep_base     <= '0;
      walking       <= 1'b0;
      walk_index    <= '0;
      walk_phase    <= '0;
      restarting    <= 1'b0;
      resume_armed  <= 1'b0;
      resume_ok     <= 1'b0;
      resume_sym    <= '0;
      resume_group  <= '0;
    end else begin
      resweep <= 1'b0;

      // Sections wait until the pointers have been loaded from the start point
      if (restart) begin
        restarting <= 1'b1;
      end else if (restarting && live && !skipping) begin
        restarting   <= 1'b0;
        resume_armed <= 1'b0;
        if (!jump) realigning <= 1'b0;
      end

      if (jump) begin
        realigning <= 1'b1;
        if (jump_new_air) ra_flush <= 1'b1;
        if (ra_state == RA_MASK || ra_state == RA_SWEEP) ra_again <= 1'b1;
      end

      case (ra_state)
        RA_IDLE:
          if (jump) ra_state <= RA_DRAIN;

        RA_DRAIN: begin
          ra_count <= '0;
          if (drained) ra_state <= RA_QUIET;
        end

        // The claim pipeline and the release lookups empty in these cycles
        RA_QUIET:
          if (!drained) begin
            ra_state <= RA_DRAIN;
          end else if (ra_count != 4'd7) begin
            ra_count <= ra_count + 4'd1;
          end else if (time_valid && time_valid_q) begin
            ra_state      <= RA_MASK;
            ra_count      <= '0;
            ra_again      <= 1'b0;
            ra_flush_now  <= ra_flush || (jump && jump_new_air);
            ra_flush      <= 1'b0;
            keep_base     <= rp_sym - marker_next;
            resume_armed  <= 1'b1;
            // A move during the step-over keeps the resume point it was heading for
            if (!skipping) begin
              resume_sym   <= rp_sym;
              resume_group <= rp_group;
            end
          end

        RA_MASK: begin
          resume_ok           <= !ra_flush_now && !resume_behind;
          keep_slot[ra_count] <= !ra_flush_now && keep_fits;
          ra_count            <= ra_count + 4'd1;
          if (ra_count == 4'd15) begin
            ra_state   <= RA_SWEEP;
            resweep    <= 1'b1;
            walking    <= 1'b1;
            walk_index <= '0;
            walk_phase <= '0;
          end
        end

        default:
          if (walking) begin
            walk_phase <= walk_phase + 2'd1;
            if (walk_phase == 2'd3) begin
              walk_index <= walk_index + 6'd1;
              if (walk_index == 6'd63) walking <= 1'b0;
            end
          end else if (!sweeping && !resweep) begin
            if (ra_again || jump) begin
              ra_state <= RA_DRAIN;
            end else begin
              ra_state  <= RA_IDLE;
              keep_slot <= '0;
            end
          end
      endcase
    end

  // SCHEDULER EVENTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_group_issued     <= 1'b0;
      ev_group_muted      <= 1'b0;
      ev_weight_late      <= 1'b0;
      ev_group_taken_back <= 1'b0;
    end else begin
      ev_group_issued     <= issue;
      ev_group_muted      <= mute || self_mute;
      ev_weight_late      <= (mute || self_mute) && !weights_ok_q;
      ev_group_taken_back <= live && take_back && !jp_at_ip;
    end

  assign sched_symbol = ip_sym;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n) begin
      assert (ip_first == ip_sym - abs_sym_t'(ip_sis) && rp_first == rp_sym - abs_sym_t'(rp_sis))
        else $error("buf_ctl: slot start out of step with its pointer");
      assert (settle != '0 || !live || checking_sched == u_claims.checking_now)
        else $error("buf_ctl: the registered claim compare differs where a decision can be made");
    end

  read_guard u_read_guard (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_clk    (word_clk),
    .word_rst_n  (word_rst_n),
    .issue       (issue),
    .issue_key   ({ip_sym[3:0], ip_group}),
    .release_go  (release_go),
    .release_key (rp_key),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_key     ({job.sym, job.group}),
    .job_mute    (job.mute),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel         (rel),
    .claim       (verdict_valid & {NPORT{verdict_own}}),
    .claim_key   (chk_key),
    .write       (wr_valid),
    .write_layer (wr_layer),
    .write_addr  (wr_addr)
  );
`endif

endmodule
