// Framer buffer and symbol-frame sequencer of one LVDS link.
module link_framer
  import dl_pkg::*;
  import link_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        fb_valid,
  input  logic [35:0] fb_data,
  output logic        fb_room,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        sym_start,
  input  logic        marker,
  input  logic        send_enable,
  input  logic        time_valid,
  input  sym_pos_t    pos,
  input  logic        epoch,
  input  carrier_t    carrier,       // read clock, static while the framer runs
  output logic [15:0] link_word,
  output logic        ev_symbol_sent,
  output logic        ev_muted_scheduler,
  output logic        ev_muted_framer,
  output logic        ev_stale
);

  localparam int AW            = 10;
  localparam int DEPTH         = 1 << AW;
  localparam int GROUP_ENTRIES = 1 + (LINK_GROUP_WORDS - 1) / 2;   // 113
  localparam int ROOM_LIMIT    = DEPTH - GROUP_ENTRIES;
  localparam int LAST_POS      = LINK_GROUP_WORDS - 1;              // 224
  localparam int PRB_POS       = 4 * LINK_PRB_WORDS;                // 56 words per PRB, four antennas

  typedef enum logic [1:0] {OLDER, MATCH, NEWER} order_t;
  typedef enum logic [1:0] {SEC_HEADER, SEC_GROUP, SEC_TRAILER, SEC_CRC} section_t;
  typedef enum logic [3:0] {
    W_IDLE, W_MARK0, W_MARK1, W_VALUE, W_GROUP, W_HIGH, W_LOW, W_ZERO, W_CRC
  } word_kind_t;

  // RESETS
  // Either side's reset empties the buffer and holds the read side idle.
  logic both_n;
  logic w_live_n;
  logic r_live_n;

  assign both_n = wr_rst_n & rd_rst_n;

  reset_sync u_wrst (.clk(wr_clk), .arst_n(both_n), .rst_n(w_live_n));
  reset_sync u_rrst (.clk(rd_clk), .arst_n(both_n), .rst_n(r_live_n));

  // CARRIER TABLES
  // The carrier changes only while the framer is held in reset, so these keep no reset.
  logic [3:0] last_group;
  logic [3:0] before_last;    // last_group - 1, for the move onto the last group
  logic       one_group;
  logic [3:0] last_mask;      // PRBs of the last group that exist
  logic [7:0] header_count;   // low byte of header word 3, N mod 4 and the group count
  logic [11:0] start_hold;    // word clocks after a frame start before the next is taken, less one
  logic [3:0]  groups;
  logic [2:0]  group_quads;   // ceil(G / 4)

  // A symbol start is taken only T = 7 + 224G + 4 ceil(G / 4) word clocks or more after the
  // last one, so a frame of 4 + 225G + 2 words is never cut. 224G is built from shifts, which
  // keeps synthesis from spending a multiplier on it. Starts on the left are whole
  // ticks apart. T is one short of a multiple of four, so a right framer whose starts lie a
  // word clock either side of the left ones decides the same way.
  assign groups      = carrier.last_group + 4'd1;
  assign group_quads = 3'((5'(groups) + 5'd3) >> 2);

  always_ff @(posedge rd_clk) begin
    start_hold   <= 12'd6 + {1'b0, groups, 7'd0} + {2'b00, groups, 6'd0} + {3'b000, groups, 5'd0} +
                    {7'd0, group_quads, 2'b00};
    last_group   <= carrier.last_group;
    before_last  <= carrier.last_group - 4'd1;
    one_group    <= carrier.last_group == 4'd0;
    last_mask    <= carrier.last_mask;
    header_count <= {2'b00, carrier.nprb[1:0], carrier.last_group + 4'd1};
  end

  // BUFFER
  // The read side only reaches an entry through the synchronized write pointer, so a
  // read never meets a write to the same entry. Without no_rw_check, yosys adds
  // collision logic on the read address when both sides run on word_clk.
  (* no_rw_check *) logic [35:0] mem [DEPTH];
  logic [35:0] rd_q;
  logic [AW-1:0] rd_addr;
  logic        rd_en;

  // WRITE SIDE
  logic [AW:0] wbin;
  logic [AW:0] wgray;
  logic [AW:0] rgray_w;
  logic [AW:0] rbin_w;
  logic [AW:0] used;
  logic        r_up_w;
  logic        space;
  logic        accept;

  logic [AW:0] rel_gray;

  cdc_sync #(.W(AW+1)) u_rptr (.clk(wr_clk), .rst_n(w_live_n), .d(rel_gray), .q(rgray_w));
  cdc_sync u_rup (.clk(wr_clk), .rst_n(w_live_n), .d(r_live_n), .q(r_up_w));

  always_ff @(posedge wr_clk or negedge w_live_n)
    if (!w_live_n) rbin_w <= '0;
    else           rbin_w <= ungray11(rgray_w);

  // Room and space are registered from the last cycle's level, so both keep one entry spare
  assign used   = wbin - rbin_w;
  assign accept = fb_valid && space;

  always_ff @(posedge wr_clk or negedge w_live_n)
    if (!w_live_n) begin
      fb_room <= 1'b0;
      space   <= 1'b0;
    end else begin
      fb_room <= r_up_w && (used < (AW+1)'(ROOM_LIMIT));
      space   <= r_up_w && (used < (AW+1)'(DEPTH - 1));
    end

  always_ff @(posedge wr_clk)
    if (accept) mem[wbin[AW-1:0]] <= fb_data;

  always_ff @(posedge wr_clk or negedge w_live_n)
    if (!w_live_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (accept) begin
      wbin  <= wbin + 1'b1;
      wgray <= gray11(wbin + 1'b1);
    end

  // RUN RECORDS
  // The first tag of each symbol is recorded with its entry and its tag count, so the read
  // side can pass every held group of older symbols in one step. A record lost while the
  // read side starts only costs that step.
  typedef struct packed {
    logic        epoch;
    logic [7:0]  sym;
    logic [3:0]  group;
    logic        mute;
    logic [AW:0] ptr;
    logic [AW:0] seq;        // tags written before this one
  } run_t;

  logic        tag_in;
  logic        run_ok;
  logic        run_epoch;
  logic [7:0]  run_sym;
  logic [AW:0] tag_count;
  logic        rec_valid;
  run_t        rec_data;
  logic        rec_ready;

  assign tag_in = accept && fb_data[ENTRY_TAG_BIT];

  always_ff @(posedge wr_clk or negedge w_live_n)
    if (!w_live_n) begin
      run_ok    <= 1'b0;
      run_epoch <= 1'b0;
      run_sym   <= '0;
      tag_count <= '0;
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= tag_in && (!run_ok || fb_data[33:26] != run_sym || fb_data[ENTRY_EPOCH_BIT] != run_epoch);
      if (tag_in) begin
        run_ok    <= 1'b1;
        run_epoch <= fb_data[ENTRY_EPOCH_BIT];
        run_sym   <= fb_data[33:26];
        tag_count <= tag_count + 1'b1;
      end
    end

  // Concatenation in field order rather than a named pattern, which Icarus does not take
  always_ff @(posedge wr_clk)
    if (tag_in) rec_data <= {fb_data[ENTRY_EPOCH_BIT], fb_data[33:26], fb_data[25:22], fb_data[ENTRY_MUTE_BIT],
                             wbin, tag_count};

  logic run_valid_r;
  run_t run_rec;

  cdc_fifo #(.W($bits(run_t)), .AW(3)) u_runs (
    .wclk   (wr_clk),
    .wrst_n (wr_rst_n),
    .wvalid (rec_valid),
    .wready (rec_ready),
    .wdata  (rec_data),
    .wlevel (),
    .rclk   (rd_clk),
    .rrst_n (rd_rst_n),
    .rvalid (run_valid_r),
    .rready (1'b1),
    .rdata  (run_rec)
  );

  always_ff @(posedge rd_clk)
    if (rd_en) rd_q <= mem[rd_addr];

  // READ SIDE POINTERS
  logic [AW:0] wgray_r;
  logic [AW:0] wbin_r;
  logic [AW:0] rel_bin;
  logic [AW:0] free_ptr;
  logic [AW:0] look_ptr;
  logic [AW:0] pay_ptr;
  logic        pay_active;
  logic        look_complete;
  logic        look_avail;

  cdc_sync #(.W(AW+1)) u_wptr (.clk(rd_clk), .rst_n(r_live_n), .d(wgray), .q(wgray_r));

  // Release one entry per cycle, so the Gray-coded pointer never moves by more than one
  assign free_ptr = pay_active ? pay_ptr : look_ptr;

  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      wbin_r        <= '0;
      rel_bin       <= '0;
      rel_gray      <= '0;
      look_complete <= 1'b0;
      look_avail    <= 1'b0;
    end else begin
      wbin_r        <= ungray11(wgray_r);
      look_complete <= (wbin_r - look_ptr) >= (AW+1)'(GROUP_ENTRIES);
      look_avail    <= (wbin_r != look_ptr);
      if (rel_bin != free_ptr) begin
        rel_bin  <= rel_bin + 1'b1;
        rel_gray <= gray11(rel_bin + 1'b1);
      end
    end

  // SEQUENCER STATE
  section_t   section;
  logic       frame_live;
  logic       frame_out;
  logic [1:0] head_pos;
  logic [3:0] group;
  logic       group_last;     // group is the carrier's last
  logic [7:0] group_pos;
  logic       group_data;
  logic       at_group_word;  // section is SEC_GROUP and group_pos 0
  logic [7:0] cur_frame;
  logic [4:0] cur_slot;
  logic [3:0] cur_symbol;
  logic [NGROUP-1:0] mute_map;

  logic       expect_ok;
  logic [7:0] expect_sym;
  logic [3:0] expect_group;
  logic       expect_epoch;
  logic       track_ok;       // between frames expect follows the next marker's symbol
  logic [7:0] track_sym;
  logic       track_epoch;
  logic       retarget;
  logic       groups_done;    // the frame's last group is decided
  logic [11:0] hold;
  logic       open;           // hold is zero
  logic       start_frame;

  // HEAD OF BUFFER
  logic       head_valid;
  logic       head_quiet;
  logic       head_tag;
  logic       head_mute;
  logic       head_epoch;
  logic [7:0] head_sym;
  logic [3:0] head_group;
  logic       probe_wait;
  logic [1:0] rd_owner;     // 0 none, 1 head probe, 2 payload
  logic       probe_back;   // probe_tag holds the probed entry's tag half
  logic [14:0] probe_tag;
  logic [35:0] entry;

  order_t head_order;
  order_t order_q;
  logic   order_fresh;
  logic   look_moved;

  // Tick position and the flag bits of payload halves are not used here
  logic unused;
  assign unused = &{1'b0, pos.tick, entry[35:34], entry[17:16], rec_ready};

  // RUN TABLE
  // Records of the runs from the head on, by the low four bits of their symbol. An epoch
  // holds at most 16 symbols in the buffer, so its live runs never share an index. A run's
  // bit clears when the head takes or drops its first tag, or moves past it in a jump.
  run_t        run_table [16];
  logic [15:0] run_live;
  run_t        run_q;          // record of the expected symbol
  logic        run_live_q;
  logic [AW:0] run_ahead;      // record's entry from the head
  logic [AW:0] run_behind;     // synchronized write pointer from the record's entry
  logic        jump_hit;
  run_t        jump_to;
  logic [AW:0] jump_tags;      // tags from the head up to the jump's target
  logic        jump;
  logic [AW:0] rd_seq;         // tags the head has passed
  logic        tag_out;        // the head takes or drops a tag
  logic        out_ok;         // the last tag out, for the first tag of a run
  logic        out_epoch;
  logic [7:0]  out_sym;
  logic [15:0] jumped;         // indices of the runs a jump passes
  logic [15:0] run_clear;

  always_ff @(posedge rd_clk)
    if (run_valid_r) run_table[run_rec.sym[3:0]] <= run_rec;

  // Read with the symbol expected from the next cycle on, so the record matches the expected
  // symbol from the cycle after it changes. A frame start takes the marker's own symbol,
  // while the time copy already names the one after it.
  logic [3:0] run_index;

  assign run_index = start_frame                 ? pos.abs_sym[3:0] :
                     (!frame_live || groups_done) ? track_sym[3:0] : expect_sym[3:0];

  always_ff @(posedge rd_clk)
    run_q <= run_table[run_index];

  // From the head's symbol up to the one before the expected, or every other index when
  // they are 16 or more apart or the head is of the other epoch
  always_comb begin
    logic [7:0] span;
    span = expect_sym - head_sym;
    for (int i = 0; i < 16; i++)
      jumped[i] = (4'(i) != expect_sym[3:0]) &&
                  (head_epoch != expect_epoch || span[7:4] != 4'd0 || 4'(4'(i) - head_sym[3:0]) < span[3:0]);
  end

  always_comb begin
    run_clear = '0;
    if (jump) run_clear = jumped;
    else if (tag_out && !(out_ok && out_sym == head_sym && out_epoch == head_epoch))
      run_clear[head_sym[3:0]] = 1'b1;
  end

  // The record lies between the head and the synchronized write pointer, at most 1,024
  // entries apart, when both distances are 1 to 1,023. Two subtractions side by side keep a
  // compare off the end of a carry chain.
  assign run_ahead  = run_q.ptr - look_ptr;
  assign run_behind = wbin_r - run_q.ptr;

  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      run_live   <= '0;
      run_live_q <= 1'b0;
      jump_hit   <= 1'b0;
      jump_to    <= '0;
      jump_tags  <= '0;
      out_ok     <= 1'b0;
      out_epoch  <= 1'b0;
      out_sym    <= '0;
    end else begin
      for (int i = 0; i < 16; i++)
        if (run_valid_r && run_rec.sym[3:0] == 4'(i)) run_live[i] <= 1'b1;
        else if (run_clear[i])                         run_live[i] <= 1'b0;
      run_live_q <= run_live[run_index];
      jump_hit   <= run_live_q && run_q.epoch == expect_epoch && run_q.sym == expect_sym &&
                    run_q.ptr != look_ptr && !run_ahead[AW] && run_q.ptr != wbin_r && !run_behind[AW];
      jump_to    <= run_q;
      jump_tags  <= run_q.seq - rd_seq;
      if (jump) begin
        out_ok <= 1'b0;
      end else if (tag_out) begin
        out_ok    <= 1'b1;
        out_epoch <= head_epoch;
        out_sym   <= head_sym;
      end
    end

  // Entries up to 15 symbols ahead wait, as far as the scheduler can run ahead of the
  // marker. Entries decided under another air time never match.
  always_comb begin
    logic [7:0] ahead;
    ahead = head_sym - expect_sym;
    if (head_group > last_group || head_epoch != expect_epoch) head_order = OLDER;
    else if (ahead == 8'd0)
      if (head_group == expect_group)     head_order = MATCH;
      else if (head_group > expect_group) head_order = NEWER;
      else                                head_order = OLDER;
    else if (ahead[7:4] == 4'd0)          head_order = NEWER;
    else                                  head_order = OLDER;
  end

  // FRAME START
  // open is hold == 0 a cycle ahead, so start_frame is as quick as sym_start on the read
  // enable path
  assign start_frame = sym_start && open;

  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      hold <= '0;
      open <= 1'b1;
    end else begin
      if (start_frame)     hold <= start_hold;
      else if (hold != '0) hold <= hold - 12'd1;
      open <= !start_frame && hold <= 12'd1;
    end

  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      track_ok    <= 1'b0;
      track_sym   <= '0;
      track_epoch <= 1'b0;
    end else begin
      track_ok    <= time_valid;
      track_sym   <= pos.abs_sym + 8'd1;
      track_epoch <= epoch;
    end

  assign retarget = !start_frame && (!frame_live || groups_done) &&
                    (expect_ok != track_ok || expect_sym != track_sym || expect_epoch != track_epoch ||
                     expect_group != '0);

  // DECISION
  logic decide;
  logic head_match;
  logic take_data;
  logic take_mute;
  logic pay_read;
  logic probe_read;
  logic drop_head;
  logic skip_one;
  logic skip_group;
  logic [AW:0] stale_owed;
  logic [2:0]  stale_gap;
  logic [AW:0] stale_add;

  // A start is taken only after the frame before has ended, so the group word never meets
  // it and the decision stays off the start's path from the time base
  assign decide     = at_group_word;
  assign head_match = head_valid && order_fresh && head_tag && (order_q == MATCH);
  assign take_data  = decide && head_match && !head_mute && look_complete;
  assign take_mute  = decide && head_match && head_mute;

  assign pay_read   = pay_active && frame_live && !start_frame && (section == SEC_GROUP) && group_pos[0];
  assign probe_read = expect_ok && !head_valid && !probe_wait && look_avail && !look_moved &&
                      !pay_read && !decide;

  // Entries older than the group expected next are dropped ahead of its send time. A data
  // group is dropped whole once all its entries are in, by moving past it.
  assign drop_head  = head_valid && order_fresh && !decide && head_tag && (order_q == OLDER);
  assign skip_one   = (head_valid && !decide && !head_tag) || (drop_head && head_mute);
  assign skip_group = drop_head && !head_mute && look_complete;

  // A jump moves the head to the first tag of the expected symbol, whose record stands in
  // for the probe, when every entry before it is older
  assign jump    = drop_head && jump_hit;
  assign tag_out = take_data || take_mute || (head_tag && (skip_one || skip_group));

  assign rd_en   = pay_read || probe_read;
  assign rd_addr = pay_read ? pay_ptr[AW-1:0] : look_ptr[AW-1:0];

  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      rd_owner     <= '0;
      probe_back   <= 1'b0;
      probe_tag    <= '0;
      entry        <= '0;
      probe_wait   <= 1'b0;
      head_valid   <= 1'b0;
      head_quiet   <= 1'b0;
      head_tag     <= 1'b0;
      head_mute    <= 1'b0;
      head_epoch   <= 1'b0;
      head_sym     <= '0;
      head_group   <= '0;
      look_ptr     <= '0;
      order_q      <= OLDER;
      order_fresh  <= 1'b0;
      look_moved   <= 1'b0;
      rd_seq       <= '0;
      pay_ptr      <= '0;
      pay_active   <= 1'b0;
    end else begin
      rd_owner    <= pay_read ? 2'd2 : probe_read ? 2'd1 : 2'd0;
      order_q     <= head_order;
      order_fresh <= head_valid && !probe_back && !start_frame && !decide && !retarget && !jump;
      look_moved  <= take_data || take_mute || skip_one || skip_group || jump;
      if (jump)         rd_seq <= jump_to.seq;
      else if (tag_out) rd_seq <= rd_seq + 1'b1;

      if (probe_read) probe_wait <= 1'b1;

      // The probe's tag is registered once before the head takes it, because the head
      // registers also load from a jump and the EBR output has no time left for that choice
      if (rd_owner == 2'd2) entry <= rd_q;
      probe_back <= rd_owner == 2'd1;
      if (rd_owner == 2'd1) probe_tag <= {rd_q[ENTRY_TAG_BIT], rd_q[ENTRY_MUTE_BIT], rd_q[33:22], rd_q[ENTRY_EPOCH_BIT]};
      if (probe_back) begin
        probe_wait <= 1'b0;
        head_valid <= 1'b1;
        {head_tag, head_mute, head_sym, head_group, head_epoch} <= probe_tag;
      end

      if (pay_read) begin
        pay_ptr <= pay_ptr + 1'b1;
        if (group_pos == 8'(LAST_POS - 1)) pay_active <= 1'b0;
      end

      if (start_frame) pay_active <= 1'b0;

      if (take_data) begin
        pay_active <= 1'b1;
        pay_ptr    <= look_ptr + 1'b1;
        look_ptr   <= look_ptr + (AW+1)'(GROUP_ENTRIES);
        head_valid <= 1'b0;
        head_quiet <= 1'b0;
      end else if (take_mute) begin
        look_ptr   <= look_ptr + 1'b1;
        head_valid <= 1'b0;
        head_quiet <= 1'b0;
      end else if (decide && head_match) begin
        // Incomplete at its send time: counted as muted here, dropped later without a count
        head_quiet <= 1'b1;
      end else if (jump) begin
        look_ptr   <= jump_to.ptr;
        head_quiet <= 1'b0;
        head_mute  <= jump_to.mute;
        head_epoch <= jump_to.epoch;
        head_sym   <= jump_to.sym;
        head_group <= jump_to.group;
      end else if (skip_one || skip_group) begin
        look_ptr   <= look_ptr + (skip_group ? (AW+1)'(GROUP_ENTRIES) : (AW+1)'(1));
        head_valid <= 1'b0;
        head_quiet <= 1'b0;
      end
    end

  // STALE EVENTS
  // A jump drops many groups at once. Their events leave one per five cycles, as the
  // event crossing of the right links needs.
  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      stale_add  <= '0;
      stale_owed <= '0;
      stale_gap  <= '0;
      ev_stale   <= 1'b0;
    end else begin
      if (jump)                                         stale_add <= jump_tags - (AW+1)'(head_quiet);
      else if (drop_head && (skip_one || skip_group) && !head_quiet) stale_add <= (AW+1)'(1);
      else                                              stale_add <= '0;

      ev_stale <= stale_owed != '0 && stale_gap == '0;
      if (stale_owed != '0 && stale_gap == '0) begin
        stale_owed <= stale_owed + stale_add - 1'b1;
        stale_gap  <= 3'd4;
      end else begin
        stale_owed <= stale_owed + stale_add;
        if (stale_gap != '0) stale_gap <= stale_gap - 3'd1;
      end
    end

  // SEQUENCER
  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      section      <= SEC_HEADER;
      frame_live   <= 1'b0;
      frame_out    <= 1'b0;
      head_pos     <= '0;
      group        <= '0;
      group_last   <= 1'b0;
      group_pos    <= '0;
      at_group_word <= 1'b0;
      groups_done  <= 1'b0;
      group_data   <= 1'b0;
      cur_frame    <= '0;
      cur_slot     <= '0;
      cur_symbol   <= '0;
      mute_map     <= '0;
      expect_ok    <= 1'b0;
      expect_sym   <= '0;
      expect_group <= '0;
      expect_epoch <= 1'b0;
      ev_muted_scheduler <= 1'b0;
      ev_muted_framer    <= 1'b0;
    end else begin
      ev_muted_scheduler <= take_mute && frame_out && send_enable;
      ev_muted_framer    <= decide && !take_data && !take_mute && frame_out && send_enable;
      at_group_word      <= 1'b0;

      if (start_frame) begin
        frame_live   <= 1'b1;
        groups_done  <= 1'b0;
        frame_out    <= marker;
        section      <= SEC_HEADER;
        head_pos     <= '0;
        cur_frame    <= pos.frame;
        cur_slot     <= pos.slot;
        cur_symbol   <= pos.symbol;
        mute_map     <= '0;
        expect_ok    <= 1'b1;
        expect_sym   <= pos.abs_sym;
        expect_group <= '0;
        expect_epoch <= epoch;
      end else if (!frame_live) begin
        // Between frames the next marker's symbol is expected, so entries of a symbol that a
        // time move stepped over, or that was left out, are dropped before that marker.
        expect_ok    <= track_ok;
        expect_sym   <= track_sym;
        expect_group <= '0;
        expect_epoch <= track_epoch;
      end else begin
        if (groups_done) begin
          expect_ok    <= track_ok;
          expect_sym   <= track_sym;
          expect_group <= '0;
          expect_epoch <= track_epoch;
        end

        unique case (section)
          SEC_HEADER: begin
            head_pos <= head_pos + 2'd1;
            if (head_pos == 2'd3) begin
              section       <= SEC_GROUP;
              group         <= '0;
              group_last    <= one_group;
              group_pos     <= '0;
              at_group_word <= 1'b1;
            end
          end
          SEC_GROUP: begin
            if (decide) begin
              group_data      <= take_data;
              mute_map[group] <= !take_data;
              // After the last group the next marker's symbol and the time copy's epoch are
              // expected, which a time move during the frame may have changed
              if (group_last) begin
                groups_done  <= 1'b1;
                expect_sym   <= track_sym;
                expect_group <= '0;
                expect_epoch <= track_epoch;
              end else begin
                expect_group <= group + 4'd1;
              end
            end
            if (group_pos == 8'(LAST_POS)) begin
              group_pos <= '0;
              if (group_last) begin
                section <= SEC_TRAILER;
              end else begin
                group         <= group + 4'd1;
                group_last    <= group == before_last;
                at_group_word <= 1'b1;
              end
            end else begin
              group_pos <= group_pos + 8'd1;
            end
          end
          SEC_TRAILER: section <= SEC_CRC;
          SEC_CRC: begin
            section    <= SEC_HEADER;
            frame_live <= 1'b0;
          end
        endcase
      end

      if (!send_enable) frame_out <= 1'b0;
    end

  // WORD DESCRIPTORS
  word_kind_t kind_s0, kind_s1, kind_s2;
  logic [15:0] value_s0, value_s1, value_s2;

  always_comb begin
    kind_s0  = W_IDLE;
    value_s0 = '0;
    if (frame_live && frame_out && send_enable && !start_frame) begin
      unique case (section)
        SEC_HEADER:
          unique case (head_pos)
            2'd0: kind_s0 = W_MARK0;
            2'd1: kind_s0 = W_MARK1;
            2'd2: begin
              kind_s0  = W_VALUE;
              value_s0 = {cur_frame, 3'b000, cur_slot};
            end
            2'd3: begin
              kind_s0  = W_VALUE;
              value_s0 = {2'b00, 2'(LINK), cur_symbol, header_count};
            end
          endcase
        SEC_GROUP:
          if (group_pos == 8'd0) begin
            kind_s0  = W_GROUP;
            value_s0 = {12'b0, group};
          end else if (!group_data) begin
            kind_s0 = W_ZERO;
          end else begin
            if (group_pos[0]) kind_s0 = W_HIGH;
            else              kind_s0 = W_LOW;
          end
        SEC_TRAILER: begin
          kind_s0  = W_VALUE;
          value_s0 = 16'(mute_map);
        end
        SEC_CRC: kind_s0 = W_CRC;
      endcase
    end
  end

  // PRBS PAST THE CARRIER
  // Payload words of a PRB that the last group does not hold go out as zeros, whatever the
  // buffer entry holds, because after a change from a wider carrier it can hold old data.
  logic       beyond_s1;
  logic [1:0] pos_prb;

  always_comb begin
    if (group_pos > 8'(3 * PRB_POS))      pos_prb = 2'd3;
    else if (group_pos > 8'(2 * PRB_POS)) pos_prb = 2'd2;
    else if (group_pos > 8'(PRB_POS))     pos_prb = 2'd1;
    else                                  pos_prb = 2'd0;
  end

  // OUTPUT
  // Descriptors wait two cycles for the buffer read, so every word has the same latency.
  logic [15:0] word_s2;
  logic [15:0] crc;           // words 2 up to the one before link_word
  logic        crc_start;     // link_word is marker word 1
  logic        crc_take;      // link_word is covered by the CRC

  always_comb begin
    unique case (kind_s2)
      W_MARK0: word_s2 = LINK_MARKER0;
      W_MARK1: word_s2 = LINK_MARKER1;
      W_VALUE: word_s2 = value_s2;
      W_GROUP: word_s2 = value_s2;
      W_HIGH:  word_s2 = entry[33:18];
      W_LOW:   word_s2 = entry[15:0];
      W_ZERO:  word_s2 = '0;
      W_CRC:   word_s2 = crc16_word(crc, link_word);
      default: word_s2 = LINK_IDLE;
    endcase
  end

  always_ff @(posedge rd_clk or negedge r_live_n)
    if (!r_live_n) begin
      kind_s1        <= W_IDLE;
      kind_s2        <= W_IDLE;
      beyond_s1      <= 1'b0;
      value_s1       <= '0;
      value_s2       <= '0;
      crc            <= '1;
      crc_start      <= 1'b0;
      crc_take       <= 1'b0;
      link_word      <= LINK_IDLE;
      ev_symbol_sent <= 1'b0;
    end else begin
      kind_s1   <= kind_s0;
      value_s1  <= value_s0;
      beyond_s1 <= group_last && !last_mask[pos_prb];
      if (beyond_s1 && (kind_s1 == W_HIGH || kind_s1 == W_LOW)) kind_s2 <= W_ZERO;
      else                                                       kind_s2 <= kind_s1;
      value_s2  <= value_s1;
      // The decision is registered by now, so the mute flag joins the group word here
      if (kind_s1 == W_GROUP) value_s2[15] <= !group_data;

      // The CRC takes each word from link_word, a cycle after it left the multiplexer, and
      // the CRC word adds the trailer on its way out. The update from word_s2 itself, behind
      // the multiplexer, set the word clock's worst path.
      crc_start <= kind_s2 == W_MARK1;
      crc_take  <= kind_s2 == W_VALUE || kind_s2 == W_GROUP || kind_s2 == W_HIGH || kind_s2 == W_LOW ||
                   kind_s2 == W_ZERO;
      if (crc_start)     crc <= '1;
      else if (crc_take) crc <= crc16_word(crc, link_word);

      link_word      <= word_s2;
      ev_symbol_sent <= (kind_s2 == W_CRC);
    end

`ifndef SYNTHESIS
  always @(posedge rd_clk)
    if (r_live_n)
      assert (!(start_frame && frame_live))
        else $error("link_framer: a symbol start taken while a frame is being sent");
`endif

endmodule
