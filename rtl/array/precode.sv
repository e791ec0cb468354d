// Decompressors, 96-multiplier precode array and compressors of the downlink image.
module precode import dl_pkg::*; (
  input  logic                 clk,        // word_clk
  input  logic                 rst_n,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  job_t                 job,

  output logic                 rel_valid,
  input  logic                 rel_ready,
  output release_t             rel,

  output logic                 rd_en,
  output logic [BUF_AW-1:0]    rd_addr,
  input  logic [35:0]          rd_data [NLAYER],

  output logic                 wrd_en,
  output logic [WROW_AW-1:0]   wrd_row,
  input  logic [WROW_BITS-1:0] wrd_data,

  input  logic [4:0]           precode_shift,
  input  carrier_t             carrier,    // static outside a carrier change
  input  logic                 mult_high,  // constants for the multipliers, on global buffers
  input  logic                 mult_low,

  output logic [NLINK-1:0]     fb_valid,
  output logic [35:0]          fb_data [NLINK],
  input  logic [NLINK-1:0]     fb_room,

  output logic                 jobs_done   // one cycle per computed group
);

  // SCHEDULE
  // Ticks count word clocks from the first cycle of a group. Quad q reads its two data
  // words at ticks 16q+2 and 16q+3 and its weights at 16q+3 to 16q+18.
  localparam int GROUP_TICKS  = 192;
  localparam int WEIGHT_LAG   = 4;   // one more than the data's two decompressor stages need
  localparam int MAC_LATENCY  = 16;   // weight stage to compressor input
  localparam int PACK_LATENCY = 7;    // last quad of a PRB to its packed mantissas
  localparam int EMIT_TICK    = WEIGHT_LAG + MAC_LATENCY + 32 + PACK_LATENCY;
  localparam int LAST_TICK    = EMIT_TICK + 3*48 + 27 + (NLINK - 1) + 2;
  localparam int TOKEN_TICK   = 16*11 + 3 + 1;   // the cycle the last data read leaves
  localparam int COMMIT_TICK  = 54;

  // The commit must see the room left after the previous group's last entry, so
  // fb_room may lag a write by at most ROOM_SLACK word clocks.
  localparam int ROOM_SLACK = COMMIT_TICK - (LAST_TICK - GROUP_TICKS) - 1;

  if (COMMIT_TICK >= EMIT_TICK) begin : g_tag_late
    $error("tag entry would follow the first payload entry");
  end
  if (EMIT_TICK - 2 <= COMMIT_TICK + 1) begin : g_emit_arm
    $error("the emit start is decoded before the output window opens");
  end
  if (ROOM_SLACK < 4) begin : g_room_slack
    $error("too little time for fb_room to settle");
  end

  function automatic logic [3:0] antenna_of(input logic [3:0] slot);
    return {slot[1:0], slot[3:2]};   // slot 4i+n serves antenna 4n+i, an involution
  endfunction

  function automatic logic [35:0] tag_entry(input logic mute, input abs_sym_t sym,
                                            input logic [3:0] group, input logic epoch);
    return {1'b1, mute, sym, group, epoch, 21'd0};
  endfunction

  // ISSUE
  logic             live;
  logic [NLINK-1:0] room;
  logic             room_all;
  job_t             pending;    // next job, held here so the FIFO read stays off the issue path
  logic             pending_valid;
  logic             run;
  logic             retry;      // group aborted at its commit, waiting for room
  logic [7:0]       tick;
  job_t             current;
  logic             writing;
  logic [7:0]       out_tick;
  logic             token_valid;
  release_t         token;

  logic last_tick, at_commit, commit, abort, restart, take_mute, take_group;
  logic spacing_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      live      <= 1'b0;
      room      <= '0;
      last_tick <= 1'b0;
      at_commit <= 1'b0;
    end else begin
      live      <= 1'b1;
      room      <= fb_room;
      last_tick <= run && !abort && tick == 8'(GROUP_TICKS - 2);
      at_commit <= run && tick == 8'(COMMIT_TICK - 1);
    end

  assign room_all  = &room;
  assign commit    = at_commit && room_all;
  assign abort     = at_commit && !room_all;

  // A group overlaps the previous group's output, whose entries fb_room cannot yet
  // show. It is therefore checked again at its commit and restarted if room is short.
  assign take_mute  = pending_valid && pending.mute && room_all && !token_valid && !retry &&
                      !run && !writing;
  assign take_group = pending_valid && !pending.mute && room_all && !token_valid && !retry &&
                      (!run || last_tick) && !spacing_hold;
  assign restart    = retry && room_all && !token_valid;
  assign job_ready  = live && !pending_valid;

  // GROUP SPACING
  // In simulation +array_group_spacing=N starts a computed group no sooner than N word clocks
  // after the one before, which stands for a slower array in the catch-up cases.
`ifndef SYNTHESIS
  int unsigned group_spacing = GROUP_TICKS;
  int unsigned since_take;

  initial
    if ($value$plusargs("array_group_spacing=%d", group_spacing)) begin
      if (group_spacing < GROUP_TICKS) $fatal(1, "precode: group spacing below %0d", GROUP_TICKS);
      $display("precode: computed groups start %0d word clocks apart", group_spacing);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                          since_take <= group_spacing;
    else if (take_group)                 since_take <= 1;
    else if (since_take < group_spacing) since_take <= since_take + 1;

  assign spacing_hold = since_take < group_spacing;
`else
  assign spacing_hold = 1'b0;
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending       <= '0;
    end else if (job_valid && job_ready) begin
      pending_valid <= 1'b1;
      pending       <= job;
    end else if (take_mute || take_group) begin
      pending_valid <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run     <= 1'b0;
      retry   <= 1'b0;
      tick    <= '0;
      current <= '0;
    end else begin
      if (take_group) current <= pending;

      if (take_group || restart) begin
        run   <= 1'b1;
        retry <= 1'b0;
        tick  <= '0;
      end else if (abort) begin
        run   <= 1'b0;
        retry <= 1'b1;
      end else if (run) begin
        tick <= tick + 8'd1;
        if (last_tick) run <= 1'b0;
      end
    end

  // RELEASE TOKEN
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      token_valid <= 1'b0;
      token       <= '0;
    end else if (take_mute) begin
      token_valid <= 1'b1;
      token       <= {pending.sym, pending.group};
    end else if (run && tick == 8'(TOKEN_TICK)) begin
      token_valid <= 1'b1;
      token       <= {current.sym, current.group};
    end else if (rel_ready) begin
      token_valid <= 1'b0;
    end

  assign rel_valid = token_valid;
  assign rel       = token;

  // OUTPUT WINDOW
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      writing   <= 1'b0;
      out_tick  <= '0;
      jobs_done <= 1'b0;
    end else begin
      jobs_done <= writing && out_tick == 8'(LAST_TICK);
      if (commit) begin
        writing  <= 1'b1;
        out_tick <= 8'(COMMIT_TICK + 1);
      end else if (writing) begin
        out_tick <= out_tick + 8'd1;
        if (out_tick == 8'(LAST_TICK)) writing <= 1'b0;
      end
    end

  // SYMBOL BUFFER READS
  logic              header_read, data_read;
  logic [BUF_AW-1:0] data_pointer;
  logic [3:0]        quad;

  assign quad        = tick[7:4];
  assign header_read = run && tick == 8'd0;
  assign data_read   = run && (tick[3:0] == 4'd2 || tick[3:0] == 4'd3);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rd_en <= 1'b0;
    else        rd_en <= header_read || data_read;

  // The quad words of a group are consecutive from PRB 4g word 0.
  always_ff @(posedge clk)
    if (header_read) begin
      logic [3:0] slot;
      slot          = current.sym[3:0];
      rd_addr      <= BUF_AW'(BUF_HDR_BASE) + BUF_AW'({slot, 4'b0000}) - BUF_AW'({slot, 1'b0}) +
                      BUF_AW'(current.group);
      data_pointer <= BUF_AW'({slot, 8'd0}) + BUF_AW'({slot, 6'd0}) + BUF_AW'({slot, 4'd0}) +
                      BUF_AW'({current.group, 4'b0000}) + BUF_AW'({current.group, 3'b000});
    end else if (data_read) begin
      rd_addr      <= data_pointer;
      data_pointer <= data_pointer + 1'b1;
    end

  // READ RETURN
  // rd_data arrives three cycles after the request is formed, decoded words reach the
  // staging registers one cycle later.
  logic [2:0]      back_header;
  logic [2:0]      back_data, back_half;
  logic [1:0][1:0] back_lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      back_header <= '0;
      back_data   <= '0;
      back_half   <= '0;
      back_lane   <= '0;
    end else begin
      back_header <= {back_header[1:0], header_read};
      back_data   <= {back_data[1:0], data_read};
      back_half   <= {back_half[1:0], tick[3:0] == 4'd3};
      back_lane   <= {back_lane[0], 2'(quad / 4'd3)};
    end

  // CARRIER TABLES
  // The carrier changes only while the word domain is held in reset, so these keep no
  // reset. current is steady for a whole group, so its PRB mask is ready long before the
  // header lanes come back.
  logic [3:0] last_group;
  logic [3:0] last_mask;
  logic [3:0] group_prbs;     // PRBs of the current group that exist
  logic [5:0] nprb_unused;

  assign nprb_unused = carrier.nprb;

  always_ff @(posedge clk) begin
    last_group <= carrier.last_group;
    last_mask  <= carrier.last_mask;
    group_prbs <= (current.group == last_group) ? last_mask : 4'b1111;
  end

  // HEADER LANES
  logic [3:0]  lane_keep [NLAYER];
  logic [11:0] lane_exponent [NLAYER];
  logic        word_keep [NLAYER];
  logic [2:0]  word_exponent [NLAYER];

  // A lane past the carrier is muted whatever the buffer holds, because its words may be
  // left from a wider carrier, or never written, and their tag can match.
  always_ff @(posedge clk)
    if (back_header[2])
      for (int l = 0; l < NLAYER; l++)
        for (int j = 0; j < 4; j++) begin
          logic [8:0] lane;
          lane                = rd_data[l][9*j + 8 -: 9];
          lane_keep[l][j]     <= lane[8:5] == current.sym[7:4] && group_prbs[j];
          lane_exponent[l][3*j +: 3] <= lane[2:0];
        end

  // The lane of a data word is picked the cycle before the word arrives.
  always_ff @(posedge clk)
    for (int l = 0; l < NLAYER; l++) begin
      word_keep[l]     <= lane_keep[l][back_lane[1]];
      word_exponent[l] <= lane_exponent[l][3*back_lane[1] +: 3];
    end

  // DECOMPRESSORS
  logic [NLAYER-1:0][3:0][15:0] data_re, data_im;
  logic [NLAYER-1:0][3:0][16:0] data_sum;

  for (genvar l = 0; l < NLAYER; l++) begin : g_decompress
    decompress u_decompress (
      .clk,
      .word     (rd_data[l]),
      .exponent (word_exponent[l]),
      .keep     (word_keep[l]),
      .load     (back_data[2]),
      .half     (back_half[2]),
      .re       (data_re[l]),
      .im       (data_im[l]),
      .sum      (data_sum[l])
    );
  end

  // WEIGHT READS
  logic [WEIGHT_LAG-1:0]      weight_valid;
  logic [WEIGHT_LAG-1:0][7:0] weight_tick;
  logic [WEIGHT_LAG-1:0][1:0] weight_page;
  logic [WEIGHT_LAG-1:0][3:0] weight_group;
  logic [7:0]                 wt;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      weight_valid <= '0;
      weight_tick  <= '0;
      weight_page  <= '0;
      weight_group <= '0;
    end else begin
      weight_valid <= {weight_valid[WEIGHT_LAG-2:0], run};
      weight_tick  <= {weight_tick[WEIGHT_LAG-2:0], tick};
      weight_page  <= {weight_page[WEIGHT_LAG-2:0], current.page};
      weight_group <= {weight_group[WEIGHT_LAG-2:0], current.group};
    end

  assign wt = weight_tick[WEIGHT_LAG-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) wrd_en <= 1'b0;
    else        wrd_en <= weight_valid[WEIGHT_LAG-1];

  always_ff @(posedge clk)
    wrd_row <= {weight_page[WEIGHT_LAG-1], weight_group[WEIGHT_LAG-1], antenna_of(wt[3:0])};

  // MAC CONTROL
  typedef struct packed {
    logic       valid;
    logic       quad_start;
    logic [3:0] slot;
    logic       first;
    logic       last;
  } mac_ctl_t;

  mac_ctl_t [MAC_LATENCY-1:0] mac_ctl;
  mac_ctl_t                   weight_ctl;
  logic                       out_first, out_last;   // quad leaving the array
  logic [3:0]                 load_quad;
  logic [NANT-1:0]            load_early;  // one-hot slot of the antenna leaving next cycle
  logic [NANT-1:0]            load_slot;   // one-hot slot of the antenna leaving the array

  assign weight_ctl.valid      = weight_valid[WEIGHT_LAG-1];
  assign weight_ctl.quad_start = wt[3:0] == 4'd0;
  assign weight_ctl.slot       = wt[3:0];
  assign weight_ctl.first      = wt[7:4] % 4'd3 == 4'd0;
  assign weight_ctl.last       = wt[7:4] % 4'd3 == 4'd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mac_ctl    <= '0;
      load_quad  <= '0;
      load_early <= '0;
      load_slot  <= '0;
    end else begin
      mac_ctl    <= {mac_ctl[MAC_LATENCY-2:0], weight_ctl};
      load_quad  <= {4{mac_ctl[3].valid && mac_ctl[3].quad_start}};
      load_early <= mac_ctl[MAC_LATENCY-3].valid ? NANT'(1) << mac_ctl[MAC_LATENCY-3].slot : '0;
      load_slot  <= load_early;
    end

  assign out_first = mac_ctl[MAC_LATENCY-1].first;
  assign out_last  = mac_ctl[MAC_LATENCY-1].last;

  // PRECODE ARRAY
  logic [WROW_BITS-1:0]    weights;
  logic [3:0][35:0]        sum_re, sum_im;
  logic [15:0]             antenna_out [8];   // I0, Q0, I1, Q1, I2, Q2, I3, Q3
  logic [6:0]              lane_magnitude [8];
  logic [6:0]              quad_spread;

  always_ff @(posedge clk) weights <= wrd_data;

  for (genvar k = 0; k < 4; k++) begin : g_subcarrier
    logic [NLAYER-1:0][15:0] re_k, im_k;
    logic [NLAYER-1:0][16:0] sum_k;

    for (genvar l = 0; l < NLAYER; l++) begin : g_layer
      assign re_k[l]  = data_re[l][k];
      assign im_k[l]  = data_im[l][k];
      assign sum_k[l] = data_sum[l][k];
    end

    subcarrier_mac u_mac (
      .clk,
      .load    (load_quad[k]),
      .high    (mult_high),
      .low     (mult_low),
      .re_in   (re_k),
      .im_in   (im_k),
      .sum_in  (sum_k),
      .weights,
      .re_out  (sum_re[k]),
      .im_out  (sum_im[k])
    );

    scale_sat u_scale_re (.clk, .shift(precode_shift), .sum(sum_re[k]), .result(antenna_out[2*k]),
                          .magnitude(lane_magnitude[2*k]));
    scale_sat u_scale_im (.clk, .shift(precode_shift), .sum(sum_im[k]), .result(antenna_out[2*k + 1]),
                          .magnitude(lane_magnitude[2*k + 1]));
  end

  // The sixteen compressors share one OR of the eight magnitude words.
  always_comb begin
    quad_spread = '0;
    for (int i = 0; i < 8; i++) quad_spread |= lane_magnitude[i];
  end

  // OUTPUT SCHEDULE
  // One counter walks link 0 through each PRB: 28 entries (four antennas of seven),
  // then 20 idle cycles. It is armed a cycle early so that its first entry is picked at
  // EMIT_TICK. Link n follows n cycles later, as its antennas finish later.
  // The counter sits with link 0's compressors, far from the tick counter, so its start
  // is decoded a cycle early into a register of its own.
  logic       emit_arm;
  logic       emit_active;
  logic [5:0] emit_step;
  logic [1:0] emit_prb;
  logic [1:0] emit_antenna;
  logic [2:0] emit_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) emit_arm <= 1'b0;
    else        emit_arm <= writing && out_tick == 8'(EMIT_TICK - 2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emit_active  <= 1'b0;
      emit_step    <= '0;
      emit_prb     <= '0;
      emit_antenna <= '0;
      emit_entry   <= '0;
    end else if (emit_arm) begin
      emit_active  <= 1'b1;
      emit_step    <= '0;
      emit_prb     <= '0;
      emit_antenna <= '0;
      emit_entry   <= '0;
    end else if (emit_active) begin
      if (emit_step == 6'd47) begin
        emit_step    <= '0;
        emit_prb     <= emit_prb + 2'd1;
        emit_antenna <= '0;
        emit_entry   <= '0;
      end else begin
        emit_step <= emit_step + 6'd1;
        if (emit_entry == 3'd6) begin
          emit_entry   <= '0;
          emit_antenna <= emit_antenna + 2'd1;
        end else begin
          emit_entry <= emit_entry + 3'd1;
        end
      end
      if (emit_prb == 2'd3 && emit_step == 6'd27) emit_active <= 1'b0;
    end

  logic [NLINK-1:0]      link_emit;
  logic [NLINK-1:0][1:0] link_antenna;
  logic [NLINK-1:0][2:0] link_entry;
  logic [NLINK-1:0]      send_emit;
  logic [NLINK-1:0][1:0] send_antenna;
  logic [NLINK-2:0]      later_emit;
  logic [NLINK-2:0][1:0] later_antenna;
  logic [NLINK-2:0][2:0] later_entry;

  assign link_emit    = {later_emit, emit_active && emit_step < 6'd28};
  assign link_antenna = {later_antenna, emit_antenna};
  assign link_entry   = {later_entry, emit_entry};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      later_emit <= '0;
      send_emit  <= '0;
    end else begin
      later_emit <= link_emit[NLINK-2:0];
      send_emit  <= link_emit;
    end

  always_ff @(posedge clk) begin
    later_antenna <= link_antenna[NLINK-2:0];
    later_entry   <= link_entry[NLINK-2:0];
    send_antenna  <= link_antenna;
  end

  // TAG ENTRIES
  logic        tag_write;
  logic [35:0] tag_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tag_write <= 1'b0;
    else        tag_write <= take_mute || commit;

  always_ff @(posedge clk)
    tag_word <= take_mute ? tag_entry(1'b1, pending.sym, pending.group, pending.epoch)
                          : tag_entry(1'b0, current.sym, current.group, current.epoch);

  // COMPRESSORS AND FRAMER WRITES
  for (genvar n = 0; n < NLINK; n++) begin : g_link
    logic [3:0]            finish_now, finish_1, finish_2, finish_3;
    logic [3:0]            drain_next, drain_hot, pack_wait, pack_hot, store_shift;
    logic [127:0]          heads [4];
    logic [2:0]            head_exponents [4];
    logic [35:0]           entries [4];
    logic [71:0]           mantissas;

    // Antennas of a link finish a PRB four cycles apart. Each is drained through the
    // shared rounding stage for three cycles, starting two cycles after its last quad,
    // and its mantissas come back two cycles after that. The flags below are one-hot
    // per link for that reason.
    for (genvar i = 0; i < 4; i++) begin : g_finish
      assign finish_now[i] = load_slot[4*i + n] && out_last;
    end

    assign drain_next = finish_1 | finish_2 | finish_3;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        finish_1     <= '0;
        finish_2     <= '0;
        finish_3     <= '0;
        drain_hot    <= '0;
        pack_wait    <= '0;
        pack_hot     <= '0;
        store_shift  <= '0;
      end else begin
        finish_1     <= finish_now;
        finish_2     <= finish_1;
        finish_3     <= finish_2;
        drain_hot    <= drain_next;
        pack_wait    <= drain_hot;
        pack_hot     <= pack_wait;
        for (int i = 0; i < 4; i++) store_shift[i] <= load_early[4*i + n] || drain_next[i];
      end

    for (genvar i = 0; i < 4; i++) begin : g_antenna
      compressor u_compressor (
        .clk,
        .load          (load_slot[4*i + n]),
        .first         (out_first),
        .last          (out_last),
        .din           (antenna_out),
        .din_spread    (quad_spread),
        .shift         (store_shift[i]),
        .drain         (drain_hot[i]),
        .pack          (pack_hot[i]),
        .mantissas,
        .entry         (link_entry[n]),
        .head          (heads[i]),
        .head_exponent (head_exponents[i]),
        .entry_data    (entries[i])
      );
    end

    mantissa_round u_round (
      .clk,
      .heads,
      .exponents (head_exponents),
      .mantissas
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) fb_valid[n] <= 1'b0;
      else        fb_valid[n] <= tag_write || send_emit[n];

    always_ff @(posedge clk)
      fb_data[n] <= tag_write ? tag_word : entries[send_antenna[n]];
  end

endmodule
