module precode_tb;
  import dl_pkg::*;

  // verilator coverage_off

  localparam int HEADER_WORDS = 14 * NBUF_SYM;
  localparam int BUFFER_WORDS = BUF_HDR_BASE + HEADER_WORDS;
  localparam int GROUP_ENTRIES = 1 + 4 * 4 * 7;
  localparam int MAX_CYCLES = 400_000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                 job_valid, job_ready;
  job_t                 job;
  logic                 rel_valid, rel_ready;
  release_t             rel;
  logic                 rd_en;
  logic [BUF_AW-1:0]    rd_addr;
  logic [35:0]          rd_data [NLAYER];
  logic                 wrd_en;
  logic [WROW_AW-1:0]   wrd_row;
  logic [WROW_BITS-1:0] wrd_data;
  logic [4:0]           precode_shift;
  logic [NLINK-1:0]     fb_valid;
  logic [35:0]          fb_data [NLINK];
  logic [NLINK-1:0]     fb_room;
  logic                 jobs_done;
  carrier_t             carrier = carrier_tables(6'(NPRB));

  precode dut (
    .clk, .rst_n,
    .job_valid, .job_ready, .job,
    .rel_valid, .rel_ready, .rel,
    .rd_en, .rd_addr, .rd_data,
    .wrd_en, .wrd_row, .wrd_data,
    .precode_shift,
    .carrier,
    .mult_high (1'b1),
    .mult_low  (1'b0),
    .fb_valid, .fb_data, .fb_room,
    .jobs_done
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) $fatal(1, "too many errors");
  endfunction

  // SYMBOL BUFFER AND WEIGHT STORE
  // Both read ports answer two cycles after rd_en. Between reads the data lines carry
  // noise, so a word used at the wrong cycle shows up as a mismatch.
  logic [35:0]           buffer [NLAYER][BUFFER_WORDS];
  logic [WROW_BITS-1:0]  weight_rows [1 << WROW_AW];
  logic                  rd_pending, wrd_pending;
  logic [BUF_AW-1:0]     rd_addr_q;
  logic [WROW_AW-1:0]    wrd_row_q;

  function automatic logic [35:0] noise36();
    return {4'($urandom()), 32'($urandom())};
  endfunction

  function automatic logic [WROW_BITS-1:0] noise_row();
    logic [WROW_BITS-1:0] row;
    for (int i = 0; i < WROW_BITS; i += 32) row[i +: 16] = 16'($urandom());
    for (int i = 16; i < WROW_BITS; i += 32) row[i +: 16] = 16'($urandom());
    return row;
  endfunction

  always @(posedge clk) begin
    rd_pending  <= rd_en;
    rd_addr_q   <= rd_addr;
    wrd_pending <= wrd_en;
    wrd_row_q   <= wrd_row;
    for (int l = 0; l < NLAYER; l++)
      rd_data[l] <= rd_pending ? buffer[l][rd_addr_q] : noise36();
    wrd_data <= wrd_pending ? weight_rows[wrd_row_q] : noise_row();
  end

  // JOB SOURCE
  // A 16-entry first-word-fall-through queue, like the crossing FIFO in front of the array.
  typedef struct {
    job_t   job;
    int     shift;
    int     pushed_at;
  } job_record_t;

  job_record_t job_fifo [16];
  int          job_head = 0;
  int          job_tail = 0;
  logic        source_hold = 1'b0;

  assign job_valid = (job_tail != job_head) && !source_hold && rst_n;
  assign job       = (job_tail != job_head) ? job_fifo[job_head % 16].job : '0;

  // RELEASE TOKENS
  logic      rel_random = 1'b0;
  release_t  token_expected [$];
  logic      token_returned [256][NGROUP_MAX];
  int        tokens_seen = 0;

  always @(posedge clk)
    rel_ready <= rel_random ? ($urandom_range(0, 3) != 0) : 1'b1;

  // FRAMERS
  // fb_room is derived from the write count room_lag cycles back, the worst the array
  // is designed to tolerate. Reads free entries at once.
  int          capacity = 1024;
  int          room_lag = 10;
  int          drain_period [NLINK] = '{2, 2, 2, 2};
  longint      write_count [NLINK];
  longint      read_count [NLINK];
  longint      write_history [NLINK][32];
  logic [35:0] entry_expected [NLINK][$];
  string       entry_name [NLINK][$];     // where each expected entry comes from
  int          entries_checked = 0;
  int          tag_cycle [$];
  int          last_entry_cycle = 0;
  bit          entry_closes_group [$];   // runs beside the last link's expected entries
  int          groups_finished = 0;

  initial begin
    for (int n = 0; n < NLINK; n++) begin
      write_count[n] = 0;
      read_count[n]  = 0;
      for (int k = 0; k < 32; k++) write_history[n][k] = 0;
    end
    fb_room = '0;
  end

  // The framer's write side shares the word domain reset, so its buffer empties with ours.
  always @(posedge clk) begin
    for (int n = 0; n < NLINK; n++) begin
      if (!rst_n) begin
        entry_expected[n].delete();
        entry_name[n].delete();
        write_count[n] = 0;
        read_count[n]  = 0;
      end
      if (rst_n && fb_valid[n]) begin
        if (entry_expected[n].size() == 0)
          fail($sformatf("link %0d: unexpected entry %h", n, fb_data[n]));
        else begin
          logic [35:0] want;
          string       name;
          want = entry_expected[n].pop_front();
          name = entry_name[n].pop_front();
          if (fb_data[n] !== want)
            fail($sformatf("link %0d: entry %h, expected %h (%s)", n, fb_data[n], want, name));
          entries_checked++;
          if (n == NLINK - 1 && entry_closes_group.pop_front()) groups_finished++;
        end
        if (n == 0 && fb_data[n][35] && !fb_data[n][34]) tag_cycle.push_back(cycle);

        // A mute returns its token at once, so the token is out by the time its tag is written.
        if (n == 0 && fb_data[n][35] && fb_data[n][34]) begin
          abs_sym_t   sym;
          logic [3:0] group;
          sym   = fb_data[n][33:26];
          group = fb_data[n][25:22];
          if (!token_returned[sym][group] && !(rel_valid && rel == {sym, group}))
            fail($sformatf("mute of symbol %0d group %0d written before its token", sym, group));
        end
        last_entry_cycle = cycle;
        write_count[n]++;
        if (write_count[n] - read_count[n] > longint'(capacity))
          fail($sformatf("link %0d: framer buffer overflow", n));
      end
      if (drain_period[n] != 0 && cycle % drain_period[n] == 0 && read_count[n] < write_count[n])
        read_count[n]++;
      for (int k = 31; k > 0; k--) write_history[n][k] = write_history[n][k-1];
      write_history[n][0] = write_count[n];
      fb_room[n] <= (write_history[n][room_lag - 1] - read_count[n] + GROUP_ENTRIES) <= longint'(capacity);
    end
  end

  // TOKEN AND RESET-STATE CHECKS
  logic released [NBUF_SYM][NGROUP_MAX];
  int   header_reads [NBUF_SYM][NGROUP_MAX];
  int   restarts = 0;
  int   done_pulses = 0;
  int   room_waits = 0;
  int   last_pop_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      token_expected.delete();
      entry_closes_group.delete();
      if (fb_valid !== '0 || rel_valid !== 1'b0 || rd_en !== 1'b0 || wrd_en !== 1'b0 ||
          job_ready !== 1'b0 || jobs_done !== 1'b0)
        fail("control output active during reset");
    end else begin
      if (job_valid && job_ready) begin
        job_head <= job_head + 1;
        last_pop_cycle = cycle;
        token_returned[job.sym][job.group] = 1'b0;
      end
      if (job_valid && !job_ready && !(&fb_room)) room_waits++;

      if (rel_valid && rel_ready) begin
        tokens_seen++;
        if (token_expected.size() == 0) fail("unexpected release token");
        else begin
          release_t want;
          want = token_expected.pop_front();
          if (rel !== want) fail($sformatf("token %h, expected %h", rel, want));
          released[rel.sym[3:0]][rel.group] = 1'b1;
          token_returned[rel.sym][rel.group] = 1'b1;
        end
      end

      if (rd_en) begin
        int slot, group;
        if (rd_addr >= BUF_AW'(BUF_HDR_BASE)) begin
          slot  = (int'(rd_addr) - BUF_HDR_BASE) / NGROUP_MAX;
          group = (int'(rd_addr) - BUF_HDR_BASE) % NGROUP_MAX;
          header_reads[slot][group]++;
          if (header_reads[slot][group] == 2) restarts++;
        end else begin
          slot  = int'(rd_addr) / (NPRB_MAX * WORDS_PER_PRB);
          group = (int'(rd_addr) % (NPRB_MAX * WORDS_PER_PRB)) / (4 * WORDS_PER_PRB);
        end
        if (released[slot][group]) fail($sformatf("read of slot %0d group %0d after its release", slot, group));
      end

      if (jobs_done) done_pulses++;
    end
  end

  // REFERENCE MODEL
  int weight_c [4][NGROUP_MAX][NANT][NLAYER];
  int weight_d [4][NGROUP_MAX][NANT][NLAYER];

  int cover_out_exponent [8];
  int cover_in_exponent [8];
  int cover_saturate_high = 0;
  int cover_saturate_low = 0;
  int cover_mantissa_clip = 0;
  int cover_shift [32];
  int cover_mismatch = 0;
  int cover_past_carrier = 0;
  int groups_pushed = 0;
  int mutes_pushed = 0;

  // Full-scale layer terms. An imaginary term c*b + d*a reaches +2^31 only for
  // a = b = c = d = -32768, one above the 32-bit range.
  localparam longint TERM_TOP = 64'sd1 <<< 31;
  localparam longint RE_LOWEST = -(64'sd1 <<< 34) + (64'sd1 <<< 18);
  localparam longint IM_LOWEST = -(64'sd1 <<< 34) + (64'sd1 <<< 19);
  int     cover_top_sum [32];          // all eight layers at +2^31, by shift
  int     cover_top_in_range [32];     // a +2^31 term in a sum that needs no saturation
  longint lowest_re = 0;
  longint lowest_im = 0;

  function automatic int field9(logic [35:0] word, int position);
    return int'(signed'(word[position -: 9]));
  endfunction

  function automatic bit fits_after_shift(longint sum, int shift);
    longint r;
    r = (shift == 0) ? sum : (sum + (64'sd1 <<< (shift - 1))) >>> shift;
    return r >= -32768 && r <= 32767;
  endfunction

  function automatic int scale(longint sum, int shift);
    longint r;
    r = (shift == 0) ? sum : (sum + (64'sd1 <<< (shift - 1))) >>> shift;
    if (r > 32767) begin
      cover_saturate_high++;
      return 32767;
    end
    if (r < -32768) begin
      cover_saturate_low++;
      return -32768;
    end
    return int'(r);
  endfunction

  function automatic logic [223:0] compress(int values [24]);
    int          e;
    logic [223:0] bits;
    e = 0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      bit fits;
      fits = 1'b1;
      foreach (values[i]) if ((values[i] >>> candidate) < -256 || (values[i] >>> candidate) > 255) fits = 1'b0;
      if (fits) begin
        e = candidate;
        break;
      end
    end
    cover_out_exponent[e]++;
    bits[223:216] = 8'(e);
    foreach (values[i]) begin
      int m;
      m = (e == 0) ? values[i] : (values[i] + (1 << (e - 1))) >>> e;
      if (m > 255) begin
        m = 255;
        cover_mantissa_clip++;
      end
      if (m < -256) m = -256;
      bits[215 - 9*i -: 9] = 9'(m);
    end
    return bits;
  endfunction

  function automatic logic [35:0] tag_word(bit mute, abs_sym_t sym, logic [3:0] group);
    return {1'b1, mute, sym, group, 4'b0000, 18'd0};
  endfunction

  function automatic void expect_job(job_t j, int shift);
    logic [3:0] slot;
    int         x_re [4][NSC][NLAYER];
    int         x_im [4][NSC][NLAYER];

    for (int n = 0; n < NLINK; n++) begin
      entry_expected[n].push_back(tag_word(j.mute, j.sym, j.group));
      entry_name[n].push_back($sformatf("symbol %0d group %0d tag", j.sym, j.group));
    end
    entry_closes_group.push_back(1'b0);
    token_expected.push_back('{sym: j.sym, group: j.group});
    if (j.mute) return;

    slot = j.sym[3:0];
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < NLAYER; l++) begin
        logic [8:0] lane;
        bit         keep;
        int         prb;
        prb  = 4 * int'(j.group) + p;
        lane = buffer[l][hdr_addr(slot, j.group)][9*p + 8 -: 9];
        keep = lane[8:5] == j.sym[7:4] && prb < int'(carrier.nprb);
        if (lane[8:5] == j.sym[7:4] && !keep) cover_past_carrier++;
        if (!keep) cover_mismatch++;
        else       cover_in_exponent[lane[2:0]]++;
        for (int k = 0; k < NSC; k++) begin
          logic [35:0] word;
          word = buffer[l][data_addr(slot, 6'(prb), 3'(k / 2))];
          x_re[p][k][l] = keep ? field9(word, 35 - 18 * (k % 2)) * (1 << lane[2:0]) : 0;
          x_im[p][k][l] = keep ? field9(word, 26 - 18 * (k % 2)) * (1 << lane[2:0]) : 0;
        end
      end

    cover_shift[shift]++;
    for (int p = 0; p < 4; p++)
      for (int antenna = 0; antenna < NANT; antenna++) begin
        int           values [24];
        logic [223:0] bits;
        for (int k = 0; k < NSC; k++) begin
          longint re, im;
          int     top_terms;
          re = 0;
          im = 0;
          top_terms = 0;
          for (int l = 0; l < NLAYER; l++) begin
            longint c, d, term;
            c = weight_c[j.page][j.group][antenna][l];
            d = weight_d[j.page][j.group][antenna][l];
            term = c * x_im[p][k][l] + d * x_re[p][k][l];
            if (term == TERM_TOP) top_terms++;
            re += c * x_re[p][k][l] - d * x_im[p][k][l];
            im += term;
          end
          if (top_terms == NLAYER) cover_top_sum[shift]++;
          if (top_terms != 0 && fits_after_shift(im, shift)) cover_top_in_range[shift]++;
          if (re < lowest_re) lowest_re = re;
          if (im < lowest_im) lowest_im = im;
          values[2*k]     = scale(re, shift);
          values[2*k + 1] = scale(im, shift);
        end
        bits = compress(values);
        for (int e = 0; e < 7; e++) begin
          entry_expected[antenna / 4].push_back({2'b00, bits[223 - 32*e -: 16], 2'b00, bits[207 - 32*e -: 16]});
          entry_name[antenna / 4].push_back($sformatf("symbol %0d group %0d shift %0d PRB %0d antenna %0d entry %0d",
                                                      j.sym, j.group, shift, p, antenna, e));
          if (antenna / 4 == NLINK - 1) entry_closes_group.push_back(p == 3 && antenna == NANT - 1 && e == 6);
        end
      end
  endfunction

  // STIMULUS
  typedef struct {
    int exponent_low, exponent_high;   // PRB exponent range
    int mantissa_bits;                  // largest mantissa magnitude is 2^(bits-1)
    int weight_bits;                    // largest weight magnitude is 2^(bits-1)
    int mismatch_percent;
    int extreme;                        // 1, 2, 3: layer terms near the limits of the sums
  } profile_t;

  int job_number = 0;

  function automatic int random_signed(int bits);
    int limit;
    limit = 1 << (bits - 1);
    return $urandom_range(0, 2 * limit - 1) - limit;
  endfunction

  // FULL-SCALE PATTERNS
  // Pattern 1 holds one sample of -32768 - j32768 in layer 0 of PRB 0 and nothing
  // else in that PRB, and -32768 - j32768 everywhere in PRBs 1 to 3. Pattern 2 has
  // that sample on every subcarrier of every layer in PRB 0 and a random mix around
  // it in PRBs 1 to 3.
  localparam int SPEC_PATTERN = 1;
  localparam int MIXED_PATTERN = 2;

  function automatic logic [35:0] full_scale_word(int pattern, int layer, int prb, int w);
    logic [35:0] word;
    for (int h = 0; h < 2; h++) begin
      int i, q;
      case ((pattern == SPEC_PATTERN || prb == 0) ? 0 : $urandom_range(0, 9))
        1:       begin i = 255;               q = 255;               end
        2:       begin i = -256;              q = 255;               end
        3:       begin i = 255;               q = -256;              end
        4:       begin i = 0;                 q = 0;                 end
        5:       begin i = random_signed(9);  q = random_signed(9);  end
        default: begin i = -256;              q = -256;              end
      endcase
      if (pattern == SPEC_PATTERN && prb == 0 && !(layer == 0 && 2*w + h == 5)) begin
        i = 0;
        q = 0;
      end
      word[35 - 18*h -: 9] = 9'(i);
      word[26 - 18*h -: 9] = 9'(q);
    end
    return word;
  endfunction

  // One weight row per antenna, a hex digit per layer from layer 0 on the left:
  // 0 zero, 1 -1 - j1, 2 +1 + j1, 3 -1 + j1, 4 +1 - j1, 5 -0.021 + j0.037, 6 random.
  // Against -32768 - j32768 in every layer, digit 1 adds 2^31 and digit 2 adds
  // -(2^31 - 2^16) to the imaginary sum, so rows 5, 6, 7, 10, 11 and 13 stay in
  // range at a shift of 12 only if no term wraps. Rows 1 to 4 give the largest
  // imaginary sum and the lowest imaginary, lowest real and largest real sums.
  localparam logic [31:0] FULL_SCALE_ROWS [NANT] = '{
    32'h1000_0000, 32'h1111_1111, 32'h2222_2222, 32'h4444_4444,
    32'h3333_3333, 32'h1111_2222, 32'h1200_0000, 32'h1112_2250,
    32'h1111_1115, 32'h1222_2222, 32'h1122_3400, 32'h1212_1212,
    32'h0000_0001, 32'h1002_0000, 32'h6666_6666, 32'h2221_2222};

  task automatic full_scale_weight(int antenna, int layer, output int c, output int d);
    case (FULL_SCALE_ROWS[antenna][31 - 4*layer -: 4])
      4'h1:    begin c = -32768;             d = -32768;             end
      4'h2:    begin c = 32767;              d = 32767;              end
      4'h3:    begin c = -32768;             d = 32767;              end
      4'h4:    begin c = 32767;              d = -32768;             end
      4'h5:    begin c = -700;               d = 1200;               end
      4'h6:    begin c = random_signed(16);  d = random_signed(16);  end
      default: begin c = 0;                  d = 0;                  end
    endcase
  endtask

  // Fill one group of one symbol in all eight layers and its weight page, then queue it.
  task automatic push_job(bit mute, int shift, profile_t profile, int pattern = 0);
    job_t       j;
    logic [3:0] slot;
    int         group;

    // The scheduler walks only the carrier's groups
    while (job_number % NGROUP > int'(carrier.last_group)) job_number++;
    group  = job_number % NGROUP;
    j.sym  = 8'(job_number / NGROUP);
    j.group = 4'(group);
    j.page = 2'((job_number / NGROUP) % 4);
    j.mute = mute;
    slot   = j.sym[3:0];
    job_number++;

    while (job_tail - job_head >= 16) @(negedge clk);

    released[slot][group]     = 1'b0;
    header_reads[slot][group] = 0;

    for (int l = 0; l < NLAYER; l++) begin
      logic [35:0] header;
      header = noise36();
      for (int p = 0; p < 4; p++) begin
        int   exponent;
        logic [3:0] tag;
        exponent = (pattern != 0 || profile.extreme != 0) ? 7
                                                          : $urandom_range(profile.exponent_low, profile.exponent_high);
        tag      = ($urandom_range(0, 99) < profile.mismatch_percent) ? j.sym[7:4] ^ 4'($urandom_range(1, 15))
                                                                      : j.sym[7:4];
        header[9*p + 8 -: 9] = {tag, 2'($urandom()), 3'(exponent)};
        for (int w = 0; w < WORDS_PER_PRB; w++) begin
          logic [35:0] word;
          if (pattern != 0) word = full_scale_word(pattern, l, p, w);
          else
            for (int s = 0; s < 4; s++) begin
              int m;
              m = profile.extreme == 1 ? -256 :
                  profile.extreme >= 2 ? ((s % 2 == 0) ? -256 : 255) : random_signed(profile.mantissa_bits);
              word[35 - 9*s -: 9] = 9'(m);
            end
          buffer[l][data_addr(slot, 6'(4 * group + p), 3'(w))] = word;
        end
      end
      buffer[l][hdr_addr(slot, 4'(group))] = header;
    end

    for (int antenna = 0; antenna < NANT; antenna++) begin
      logic [WROW_BITS-1:0] row;
      for (int l = 0; l < NLAYER; l++) begin
        int c, d;
        if (pattern != 0) full_scale_weight(antenna, l, c, d);
        else begin
          c = profile.extreme != 0 ? -32768 : random_signed(profile.weight_bits);
          d = profile.extreme == 1 ? 0 : profile.extreme == 2 ? 32767 :
              profile.extreme == 3 ? -32768 : random_signed(profile.weight_bits);
        end
        weight_c[j.page][group][antenna][l] = c;
        weight_d[j.page][group][antenna][l] = d;
        row[WLAYER_BITS*l + 49 -: 16] = 16'(c);
        row[WLAYER_BITS*l + 33 -: 17] = 17'(d - c);
        row[WLAYER_BITS*l + 16 -: 17] = 17'(c + d);
      end
      weight_rows[{j.page, 4'(group), 4'(antenna)}] = row;
    end

    expect_job(j, shift);
    if (mute) mutes_pushed++;
    else      groups_pushed++;
    job_fifo[job_tail % 16] = '{job: j, shift: shift, pushed_at: cycle};
    job_tail++;
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    while (job_tail != job_head || token_expected.size() != 0 ||
           entry_expected[0].size() != 0 || entry_expected[1].size() != 0 ||
           entry_expected[2].size() != 0 || entry_expected[3].size() != 0) begin
      @(negedge clk);
      if (cycle - start > 60_000) $fatal(1, "array stalled: %0d jobs queued, %0d tokens owed",
                                         job_tail - job_head, token_expected.size());
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic wait_drained();
    for (int n = 0; n < NLINK; n++)
      while (read_count[n] != write_count[n]) @(negedge clk);
  endtask

  task automatic set_shift(int shift);
    precode_shift = 5'(shift);
    repeat (2) @(negedge clk);
  endtask

  // The job FIFO is emptied by either side's reset, so queued jobs are dropped too.
  task automatic word_reset();
    #3 rst_n = 1'b0;
    job_tail = job_head;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  // The carrier changes only while the word domain is held in reset, as in a carrier change.
  task automatic set_carrier(int prbs);
    #3 rst_n = 1'b0;
    job_tail = job_head;
    carrier  = carrier_tables(6'(prbs));
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  // PHASES
  profile_t random_profile = '{exponent_low: 0, exponent_high: 7, mantissa_bits: 9,
                               weight_bits: 16, mismatch_percent: 0, extreme: 0};
  profile_t quiet_profile  = '{exponent_low: 0, exponent_high: 0, mantissa_bits: 5,
                               weight_bits: 7, mismatch_percent: 0, extreme: 0};
  int latency = 0;
  int narrow_carriers [3] = '{53, 1, 38};
  int full_scale_shifts [4] = '{12, 0, 1, 31};

  initial begin
    if ($value$plusargs("room_lag=%d", room_lag)) $display("framer room lags writes by %0d cycles", room_lag);
    precode_shift = 5'd15;
    for (int s = 0; s < NBUF_SYM; s++)
      for (int g = 0; g < NGROUP_MAX; g++) begin
        released[s][g]     = 1'b0;
        header_reads[s][g] = 0;
      end
    for (int l = 0; l < NLAYER; l++)
      for (int a = 0; a < BUFFER_WORDS; a++) buffer[l][a] = noise36();
    for (int r = 0; r < (1 << WROW_AW); r++) weight_rows[r] = noise_row();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Latency, one group with the array idle and room in every framer
    begin
      push_job(1'b0, 15, random_profile);
      wait_idle();
      latency = last_entry_cycle - last_pop_cycle;
      $display("latency from job at the head to last framer entry: %0d word clocks", latency);
      if (latency >= 384 - 128) fail("group latency too long");
    end

    // Back-to-back groups with room to spare: one group every 192 word clocks
    begin
      int first_tag;
      first_tag = tag_cycle.size();
      for (int g = 0; g < 6; g++) push_job(1'b0, 15, random_profile);
      wait_idle();
      for (int t = first_tag + 1; t < tag_cycle.size(); t++)
        if (tag_cycle[t] - tag_cycle[t-1] != 192)
          fail($sformatf("groups %0d word clocks apart", tag_cycle[t] - tag_cycle[t-1]));
    end

    // Exponents 0 to 7 in and out, with random shifts and scales
    for (int g = 0; g < 40; g++) begin
      profile_t profile;
      int       low;
      low     = $urandom_range(0, 7);
      profile = '{exponent_low: low, exponent_high: low, mantissa_bits: $urandom_range(2, 9),
                  weight_bits: $urandom_range(8, 16), mismatch_percent: 0, extreme: 0};
      push_job(1'b0, 15, profile);
    end
    wait_idle();

    // Saturation both ways, and the mantissa clip at +255
    set_shift(15);
    push_job(1'b0, 15, '{0, 0, 9, 16, 0, 1});
    push_job(1'b0, 15, '{0, 0, 9, 16, 0, 2});
    wait_idle();
    set_shift(2);
    for (int g = 0; g < 3; g++) push_job(1'b0, 2, random_profile);
    wait_idle();

    // Shift 0 with small values, and shift 31 at full scale
    set_shift(0);
    for (int g = 0; g < 4; g++) push_job(1'b0, 0, quiet_profile);
    push_job(1'b0, 0, random_profile);
    wait_idle();
    set_shift(31);
    for (int g = 0; g < 3; g++) push_job(1'b0, 31, random_profile);
    push_job(1'b0, 31, '{0, 0, 9, 16, 0, 1});
    push_job(1'b0, 31, '{0, 0, 9, 16, 0, 3});
    wait_idle();
    set_shift(20);
    push_job(1'b0, 20, '{0, 0, 9, 16, 0, 3});
    wait_idle();
    for (int s = 1; s < 31; s += 3) begin
      set_shift(s);
      push_job(1'b0, s, random_profile);
      wait_idle();
    end
    set_shift(15);

    // Mutes, tag mismatches and the PRB past the carrier, with the token port stalling
    rel_random = 1'b1;
    for (int g = 0; g < 30; g++) begin
      profile_t profile;
      profile = random_profile;
      profile.mismatch_percent = $urandom_range(0, 60);
      push_job($urandom_range(0, 2) == 0, 15, profile);
    end
    wait_idle();

    // Back-to-back groups with framer room coming and going. With 225 entries and no
    // reads, the second group is taken while the first still writes, finds 112 entries
    // free at its commit and must restart.
    wait_drained();
    capacity = 2 * GROUP_ENTRIES - 1;
    drain_period = '{0, 0, 0, 0};
    push_job(1'b0, 15, random_profile);
    push_job(1'b0, 15, random_profile);
    push_job(1'b1, 15, random_profile);
    repeat (1200) @(negedge clk);
    drain_period = '{2, 2, 3, 2};
    wait_idle();
    wait_drained();
    capacity = 2 * GROUP_ENTRIES + 40;
    drain_period = '{3, 4, 5, 6};
    for (int g = 0; g < 36; g++) push_job($urandom_range(0, 5) == 0, 15, random_profile);
    repeat (3000) @(negedge clk);
    drain_period = '{0, 0, 0, 0};
    repeat (2000) @(negedge clk);
    drain_period = '{2, 7, 3, 2};
    wait_idle();
    capacity = 1024;
    drain_period = '{2, 2, 2, 2};
    rel_random = 1'b0;

    // Word domain reset in mid-group, then a job in the first cycle after it
    push_job(1'b0, 15, random_profile);
    push_job(1'b0, 15, random_profile);
    push_job(1'b1, 15, random_profile);
    repeat (300) @(negedge clk);
    word_reset();
    push_job(1'b0, 15, random_profile);
    wait_idle();
    push_job(1'b0, 15, random_profile);
    repeat (100) @(negedge clk);
    word_reset();
    push_job(1'b1, 15, random_profile);
    push_job(1'b0, 15, random_profile);
    wait_idle();

    // Narrower carriers. Every lane tag matches, so the last group's positions past the
    // carrier come out as zero samples only if the array masks them itself.
    foreach (narrow_carriers[c]) begin
      int tried;
      set_carrier(narrow_carriers[c]);
      tried = cover_past_carrier;
      for (int g = 0; g < 2 * (int'(carrier.last_group) + 1); g++) push_job(1'b0, 15, random_profile);
      wait_idle();
      if (cover_past_carrier == tried && carrier.last_mask != 4'b1111)
        fail($sformatf("no PRB past the carrier of %0d tried", narrow_carriers[c]));
    end
    set_carrier(NPRB);
    push_job(1'b0, 15, random_profile);
    wait_idle();

    // Full-scale layer sums, where a layer term reaches 2^31
    foreach (full_scale_shifts[i]) begin
      set_shift(full_scale_shifts[i]);
      push_job(1'b0, full_scale_shifts[i], random_profile, SPEC_PATTERN);
      push_job(1'b0, full_scale_shifts[i], random_profile, MIXED_PATTERN);
      wait_idle();
    end
    set_shift(15);

    report();
  end

  task automatic report();
    int missing;
    missing = 0;
    $display("");
    $display("groups pushed %0d, mutes %0d, framer entries checked %0d, tokens %0d, jobs_done %0d",
             groups_pushed, mutes_pushed, entries_checked, tokens_seen, done_pulses);
    $display("commit restarts %0d, cycles waiting for room %0d", restarts, room_waits);
    for (int e = 0; e < 8; e++)
      $display("exponent %0d: %0d PRBs in, %0d antenna PRBs out", e, cover_in_exponent[e], cover_out_exponent[e]);
    $display("saturated high %0d, low %0d, mantissa clipped %0d, muted lanes %0d, %0d of them past the carrier",
             cover_saturate_high, cover_saturate_low, cover_mantissa_clip, cover_mismatch, cover_past_carrier);
    $display("sums of eight +2^31 terms at shifts 0, 1, 12, 31: %0d %0d %0d %0d, in range with a +2^31 term at shift 12: %0d",
             cover_top_sum[0], cover_top_sum[1], cover_top_sum[12], cover_top_sum[31], cover_top_in_range[12]);
    $display("lowest real sum %0d, lowest imaginary sum %0d", lowest_re, lowest_im);
    for (int e = 0; e < 8; e++) if (cover_out_exponent[e] == 0 || cover_in_exponent[e] == 0) missing++;
    if (cover_saturate_high == 0 || cover_saturate_low == 0 || cover_mantissa_clip == 0) missing++;
    if (cover_shift[0] == 0 || cover_shift[31] == 0 || cover_mismatch == 0) missing++;
    if (restarts == 0 || room_waits == 0 || mutes_pushed == 0) missing++;
    if (cover_top_sum[0] == 0 || cover_top_sum[1] == 0 || cover_top_sum[12] == 0 || cover_top_sum[31] == 0) missing++;
    if (cover_top_in_range[12] == 0 || lowest_re != RE_LOWEST || lowest_im != IM_LOWEST) missing++;
    if (done_pulses != groups_finished)
      fail($sformatf("%0d jobs_done pulses for %0d finished groups", done_pulses, groups_finished));
    if (missing != 0) fail("coverage goals not reached");
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  endtask

  initial begin
    #(MAX_CYCLES * 8);
    $fatal(1, "FAIL: time-out");
  end

endmodule
