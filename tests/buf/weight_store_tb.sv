`timescale 1ps / 1ps

module weight_store_tb;
  import dl_pkg::*;

  localparam longint unsigned BUF_HALF  = 5425;   // 92.16 MHz
  localparam longint unsigned WORD_HALF = 4069;   // 122.88 MHz
  localparam longint unsigned RELEASE   = 100;    // reset synchronizer clock-to-out
  localparam int NROW  = 1 << WROW_AW;
  localparam int BEATS = NANT * NLAYER;

  // DUT
  logic                 buf_clk = 1'b0;
  logic                 word_clk = 1'b0;
  logic                 buf_rst_n = 1'b1;
  logic                 word_rst_n = 1'b1;
  logic                 wt_valid = 1'b0;
  logic                 wt_ready;
  logic [1:0]           wt_page = '0;
  logic [3:0]           wt_group = '0;
  logic [3:0]           wt_antenna = '0;
  logic [2:0]           wt_layer = '0;
  logic [15:0]          wt_re = '0;
  logic [15:0]          wt_im = '0;
  logic                 wt_last = 1'b0;
  logic                 load_done;
  logic                 wrd_en = 1'b0;
  logic [WROW_AW-1:0]   wrd_row = '0;
  logic [WROW_BITS-1:0] wrd_data;

  weight_store dut (.*);

  // RANDOM
  logic [63:0] rng = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] random64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int below(input int n);
    return int'(random64() % 64'(n));
  endfunction

  // A quarter of the weights sit at the extremes, where d - c and c + d need 17 bits.
  function automatic logic [15:0] random_weight();
    case (below(8))
      0:       return 16'h8000;
      1:       return 16'h7FFF;
      default: return 16'(random64());
    endcase
  endfunction

  // CLOCKS
  logic lockstep = 1'b1;

  initial begin : clocks
    longint unsigned buf_edge;
    longint unsigned word_edge;
    longint unsigned next_edge;
    forever begin
      if (lockstep) begin
        #(BUF_HALF);
        buf_clk   = ~buf_clk;
        word_clk  = buf_clk;
        buf_edge  = $time + BUF_HALF;
        word_edge = $time + WORD_HALF;
      end else begin
        next_edge = (buf_edge < word_edge) ? buf_edge : word_edge;
        #(next_edge - $time);
        if ($time == buf_edge) begin
          buf_clk  = ~buf_clk;
          buf_edge = buf_edge + BUF_HALF;
        end
        if ($time == word_edge) begin
          word_clk  = ~word_clk;
          word_edge = word_edge + WORD_HALF;
        end
      end
    end
  end

  // MODEL
  logic [WROW_BITS-1:0] model [NROW];
  logic [WROW_BITS-1:0] assembly;
  logic                 pending_valid = 1'b0;   // row completed at the last edge
  logic [WROW_AW-1:0]   pending_row;
  logic [WROW_BITS-1:0] pending_data;
  logic                 done_due [2];
  int                   errors = 0;
  int                   loads_done = 0;

  initial begin
    for (int r = 0; r < NROW; r++) model[r] = '0;
    done_due[0] = 1'b0;
    done_due[1] = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, message);
  endtask

  function automatic logic [WLAYER_BITS-1:0] weight_form(input logic [15:0] re, input logic [15:0] im);
    int c;
    int d;
    int difference;
    int sum;
    c = int'(signed'(re));
    d = int'(signed'(im));
    difference = d - c;
    sum = d + c;
    return {re, difference[16:0], sum[16:0]};
  endfunction

  // SECTIONS
  logic [15:0] section_re [BEATS];
  logic [15:0] section_im [BEATS];
  logic [1:0]  section_page;
  logic [3:0]  section_group;
  int          beat_next = BEATS;
  int          stall_percent = 0;

  task automatic build_section(input int page, input int group);
    section_page  = 2'(page);
    section_group = 4'(group);
    for (int i = 0; i < BEATS; i++) begin
      section_re[i] = random_weight();
      section_im[i] = random_weight();
    end
  endtask

  // READS
  int          read_mode = 0;            // 0 off, 1 random, 2 scan
  int          scan_low;
  int          scan_high;
  int          scan_next;
  logic        read_pipe_valid [2];
  logic [9:0]  read_pipe_row   [2];
  logic [WROW_BITS-1:0] read_pipe_data [2];
  longint      reads_checked = 0;
  logic        word_rst_seen = 1'b0;
  logic        first_read_checked = 1'b0;

  initial begin
    read_pipe_valid[0] = 1'b0;
    read_pipe_valid[1] = 1'b0;
  end

  task automatic check_read();
    if (read_pipe_valid[1]) begin
      if (wrd_data !== read_pipe_data[1])
        fail($sformatf("row %0d got %h expected %h", read_pipe_row[1], wrd_data, read_pipe_data[1]));
      reads_checked++;
    end
    read_pipe_valid[1] = read_pipe_valid[0];
    read_pipe_row[1]   = read_pipe_row[0];
    read_pipe_data[1]  = read_pipe_data[0];
    read_pipe_valid[0] = wrd_en && word_rst_n;
    read_pipe_row[0]   = wrd_row;
    read_pipe_data[0]  = model[wrd_row];
    if (word_rst_n && !word_rst_seen && wrd_en) first_read_checked = 1'b1;
    word_rst_seen = word_rst_n;
  endtask

  task automatic drive_read();
    case (read_mode)
      1: begin
        wrd_en  <= below(100) < 80;
        wrd_row <= below(2) == 0 ? {section_page, section_group, 4'(below(16))} : 10'(below(NROW));
      end
      2: begin
        wrd_en  <= 1'b1;
        wrd_row <= 10'(scan_next);
        scan_next = (scan_next + 1 >= scan_high) ? scan_low : scan_next + 1;
      end
      default: wrd_en <= 1'b0;
    endcase
  endtask

  // BUFFER CLOCK SIDE
  logic buf_rst_seen = 1'b0;
  int   first_edge_accepted = 0;

  always @(posedge buf_clk) begin
    if (lockstep) begin
      if (!word_rst_n && wrd_data !== '0) fail("wrd_data not zero in word reset");
      check_read();
      drive_read();
    end

    if (load_done !== done_due[1]) fail($sformatf("load_done %b expected %b", load_done, done_due[1]));
    if (load_done === 1'b1) loads_done++;
    done_due[1] = done_due[0];
    done_due[0] = 1'b0;

    // The row completed at the last edge is in the blocks from this edge on.
    if (pending_valid) model[pending_row] = pending_data;
    pending_valid = 1'b0;

    if (!buf_rst_n && wt_ready !== 1'b0) fail("ready asserted in buffer reset");
    if (buf_rst_n && !buf_rst_seen) first_edge_accepted = int'(wt_valid && wt_ready);
    buf_rst_seen = buf_rst_n;

    if (wt_valid && wt_ready) begin
      assembly[WLAYER_BITS*wt_layer +: WLAYER_BITS] = weight_form(wt_re, wt_im);
      if (wt_layer == 3'(NLAYER - 1)) begin
        pending_valid = 1'b1;
        pending_row   = {wt_page, wt_group, wt_antenna};
        pending_data  = assembly;
        done_due[0]   = wt_last;
      end
      beat_next++;
    end

    if (!wt_valid || wt_ready || beat_next >= BEATS) begin
      if (beat_next < BEATS && below(100) >= stall_percent) begin
        wt_valid   <= 1'b1;
        wt_page    <= section_page;
        wt_group   <= section_group;
        wt_antenna <= 4'(beat_next / NLAYER);
        wt_layer   <= 3'(beat_next % NLAYER);
        wt_re      <= section_re[beat_next];
        wt_im      <= section_im[beat_next];
        wt_last    <= beat_next == BEATS - 1;
      end else
        wt_valid <= 1'b0;
    end
  end

  // WORD CLOCK SIDE
  always @(posedge word_clk)
    if (!lockstep) begin
      if (!word_rst_n && wrd_data !== '0) fail("wrd_data not zero in word reset");
      check_read();
      drive_read();
    end

  // RUNNING
  // The sequence moves on falling edges. Icarus and Verilator run the processes woken by
  // one edge in different orders, so it must never act on an edge that a driver waits on.
  task automatic load(input int page, input int group);
    build_section(page, group);
    @(negedge buf_clk);
    beat_next = 0;
    while (beat_next < BEATS) @(negedge buf_clk);
    repeat (4) @(negedge buf_clk);
  endtask

  task automatic settle();
    repeat (6) @(negedge buf_clk);
    if (!lockstep) repeat (6) @(negedge word_clk);
  endtask

  // While the clocks run free, a falling edge of buf_clk can meet a rising edge of
  // word_clk, so the read mode is changed on a falling edge of word_clk instead.
  task automatic stop_reads();
    if (!lockstep) @(negedge word_clk);
    read_mode = 0;
  endtask

  task automatic read_back();
    stop_reads();
    settle();
    scan_low  = 0;
    scan_high = NROW;
    scan_next = 0;
    read_mode = 2;
    if (lockstep) repeat (NROW) @(negedge buf_clk);
    else          repeat (NROW) @(negedge word_clk);
    read_mode = 0;
    settle();
  endtask

  // SEQUENCE
  int seed_arg;
  int expected_loads;

  // Icarus and Verilator evaluate call arguments in opposite orders, so every random
  // value is drawn in a statement of its own.
  int page;
  int group;

  initial begin
    if ($value$plusargs("seed=%d", seed_arg)) rng = 64'(seed_arg) * 64'h9E3779B97F4A7C15 + 1;

    // Power-up reset
    #1;
    buf_rst_n  = 1'b0;
    word_rst_n = 1'b0;
    repeat (5) @(posedge buf_clk);
    @(posedge buf_clk);
    #(RELEASE);
    buf_rst_n  = 1'b1;
    word_rst_n = 1'b1;
    repeat (2) @(negedge buf_clk);

    // LOCKSTEP LOADS
    read_mode = 1;
    expected_loads = 0;
    for (int i = 0; i < 24; i++) begin
      stall_percent = (i % 2 == 1) ? 30 : 0;
      group = below(NGROUP_MAX);
      page  = below(4);
      load(page, group);
      expected_loads++;
    end
    if (loads_done != expected_loads) fail($sformatf("%0d loads done, %0d expected", loads_done, expected_loads));

    // BUFFER RESET IN MID-LOAD
    // The reset comes half a cycle after the last beat is taken, before its row is written.
    stall_percent = 0;
    build_section(1, 5);
    @(negedge buf_clk);
    beat_next = 0;
    while (beat_next < BEATS) @(negedge buf_clk);
    buf_rst_n     = 1'b0;
    pending_valid = 1'b0;
    done_due[0]   = 1'b0;
    done_due[1]   = 1'b0;
    #1;
    if (wt_ready !== 1'b0) fail("ready not dropped at reset");
    repeat (2) @(negedge buf_clk);

    // The next section is presented while reset is held and taken in the first cycle after it.
    build_section(2, 7);
    beat_next = 0;
    repeat (2) @(posedge buf_clk);
    #(RELEASE);
    buf_rst_n = 1'b1;
    while (beat_next < BEATS) @(negedge buf_clk);
    repeat (4) @(negedge buf_clk);
    expected_loads++;
    if (first_edge_accepted != 1) fail("no beat taken in the first cycle after reset");

    // Reset in the middle of a section
    build_section(3, 2);
    @(negedge buf_clk);
    beat_next = 0;
    repeat (40) @(negedge buf_clk);
    @(posedge buf_clk);
    #(BUF_HALF / 2);
    buf_rst_n     = 1'b0;
    pending_valid = 1'b0;
    beat_next     = BEATS;
    repeat (3) @(posedge buf_clk);
    #(RELEASE);
    buf_rst_n = 1'b1;
    load(3, 2);
    expected_loads++;
    if (loads_done != expected_loads) fail($sformatf("%0d loads done, %0d expected", loads_done, expected_loads));
    read_back();

    // WORD RESET IN MID-TRAFFIC
    scan_low  = 0;
    scan_high = NROW;
    scan_next = 0;
    read_mode = 2;
    first_read_checked = 1'b0;
    fork
      load(0, 9);
      begin
        repeat (30) @(negedge buf_clk);
        @(posedge buf_clk);
        #(BUF_HALF / 2);
        word_rst_n = 1'b0;
        read_pipe_valid[0] = 1'b0;
        read_pipe_valid[1] = 1'b0;
        #1;
        if (wrd_data !== '0) fail("wrd_data not cleared at word reset");
        repeat (4) @(posedge buf_clk);
        #(RELEASE);
        word_rst_n = 1'b1;
      end
    join
    expected_loads++;
    if (!first_read_checked) fail("no read in the first cycle after word reset");
    read_back();

    // FREE-RUNNING CLOCKS
    // Pages 0 and 1 are loaded while 2 and 3 are read, then the other way round.
    @(negedge buf_clk);
    lockstep = 1'b0;
    stall_percent = 20;
    scan_low  = NROW / 2;
    scan_high = NROW;
    scan_next = scan_low;
    read_mode = 2;
    for (int i = 0; i < 8; i++) begin
      group = below(NGROUP_MAX);
      page  = below(2);
      load(page, group);
      expected_loads++;
    end
    stop_reads();
    settle();
    scan_low  = 0;
    scan_high = NROW / 2;
    scan_next = scan_low;
    read_mode = 2;
    for (int i = 0; i < 8; i++) begin
      group = below(NGROUP_MAX);
      page  = 2 + below(2);
      load(page, group);
      expected_loads++;
    end
    read_back();

    if (loads_done != expected_loads) fail($sformatf("%0d loads done, %0d expected", loads_done, expected_loads));
    $display("%0d sections loaded, %0d reads checked", loads_done, reads_checked);
    if (errors != 0) $fatal(1, "FAIL weight_store_tb: %0d errors", errors);
    $display("PASS weight_store_tb");
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    $fatal(1, "FAIL weight_store_tb: timeout");
  end

endmodule
