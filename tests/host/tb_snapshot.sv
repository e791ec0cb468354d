// Unit testbenches of the counter capture, alone and through the host SPI.
`timescale 1ps / 1ps

// Counters alone, against a cycle model of every event, clear and capture.
module tb_capture;

  localparam int N      = 12;
  localparam int IW     = $clog2(N);
  localparam int ROUNDS = 400;

  int seed = 1;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [N-1:0]    event_pulse = '0;
  logic            clear = 1'b0;
  logic            capture = 1'b0;
  logic            read_en = 1'b0;
  logic            read_snapshot = 1'b0;
  logic [IW-1:0]   read_index = '0;
  logic            captured;
  logic [31:0]     read_data;

  always #5000 clk = ~clk;

  event_counters #(.N(N)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_pulse   (event_pulse),
    .clear         (clear),
    .capture       (capture),
    .captured      (captured),
    .read_en       (read_en),
    .read_snapshot (read_snapshot),
    .read_index    (read_index),
    .read_data     (read_data)
  );

  // RESULTS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 10) $display("  %0t ps %s", $realtime, what);
    end
  endtask

  // MODEL
  // Inputs change on the falling edge and are taken on the rising edge, like the DUT's. The
  // clear that the DUT applies is followed from its own clear_now, and its delay is checked.
  longint unsigned model [N];
  longint unsigned expected [N];   // counts at the last capture edge
  int              cycle = 0;
  int              clear_asked = -1;
  int              capture_cycle = -1;
  int              reads = 0;            // register requests since the last capture
  int              longest_pass = 0;
  int              longest_clear_wait = 0;
  bit              pass_open = 1'b0;

  function automatic longint unsigned saturate(input longint unsigned value);
    return value > 64'hFFFFFFFF ? 64'hFFFFFFFF : value;
  endfunction

  // A pass, and a clear that waits for one, may take N + 5 cycles and one more per request.
  always @(posedge clk) begin
    cycle++;
    if (read_en) reads++;
    if (capture)
      for (int i = 0; i < N; i++) expected[i] = model[i];
    if (!rst_n || u_dut.clear_now) begin
      for (int i = 0; i < N; i++) model[i] = 0;
      if (rst_n && clear_asked >= 0) begin
        check(cycle - clear_asked <= N + 5 + reads,
              $sformatf("clear applied %0d cycles after its request", cycle - clear_asked));
        if (cycle - clear_asked > longest_clear_wait) longest_clear_wait = cycle - clear_asked;
        clear_asked = -1;
      end
    end else begin
      for (int i = 0; i < N; i++)
        if (event_pulse[i]) model[i] = saturate(model[i] + 1);
    end
    if (clear && !u_dut.clear_now && clear_asked < 0) clear_asked = cycle;
    if (capture) begin
      capture_cycle = cycle;
      pass_open     = 1'b1;
      reads         = 0;
    end
    if (captured && pass_open) begin
      pass_open = 1'b0;
      check(cycle - capture_cycle <= N + 5 + reads,
            $sformatf("pass of %0d cycles with %0d requests", cycle - capture_cycle, reads));
      if (cycle - capture_cycle > longest_pass) longest_pass = cycle - capture_cycle;
    end
  end

  // EVENTS
  // Counters 0 to 3 count on every cycle, the others at rates from one in two to one in sixty.
  bit events_on = 1'b1;

  always @(negedge clk) begin
    logic [N-1:0] next;
    for (int i = 0; i < N; i++)
      next[i] = i < 4 ? 1'b1 : ($urandom_range(0, 2 * i + 1) == 0);
    event_pulse <= events_on ? next : '0;
  end

  // HOST READS
  // At most one request in four cycles, as the register handshake guarantees.
  task automatic host_read(input bit snapshot, input int index, output logic [31:0] value);
    @(negedge clk);
    read_en       = 1'b1;
    read_snapshot = snapshot;
    read_index    = IW'(index);
    @(negedge clk);
    read_en       = 1'b0;
    read_snapshot = 1'b0;
    value         = read_data;
    repeat (2) @(negedge clk);
  endtask

  // Background live reads during a pass stall the scan, which stretches the pass.
  bit stray_reads = 1'b0;

  initial forever begin
    logic [31:0] value;
    @(negedge clk);
    if (stray_reads && $urandom_range(0, 5) == 0) host_read(1'b0, $urandom_range(0, N - 1), value);
  end

  // SCENARIO
  task automatic pulse_capture();
    @(negedge clk);
    capture = 1'b1;
    @(negedge clk);
    capture = 1'b0;
  endtask

  task automatic check_snapshot(input string what);
    logic [31:0] value;
    wait (!pass_open);
    for (int i = 0; i < N; i++) begin
      host_read(1'b1, i, value);
      check(value == 32'(expected[i]),
            $sformatf("%s: counter %0d snapshot %0d, count at the capture edge %0d",
                      what, i, value, expected[i]));
    end
  endtask

  task automatic check_live(input string what);
    logic [31:0] value;
    events_on = 1'b0;
    repeat (3 * N + 8) @(negedge clk);
    for (int i = 0; i < N; i++) begin
      host_read(1'b0, i, value);
      check(value == 32'(model[i]),
            $sformatf("%s: counter %0d live %0d, events %0d", what, i, value, model[i]));
    end
    events_on = 1'b1;
  endtask

  // A count near the top is planted in the RAM word while the scan is far from it.
  task automatic plant(input int index, input logic [31:0] count);
    events_on = 1'b0;
    repeat (N + 8) @(negedge clk);
    wait (u_dut.scan == IW'((index + N / 2) % N));
    @(negedge clk);
    u_dut.words[index] = {count, u_dut.low[index]};
    u_dut.zero[index]  = 1'b0;
    model[index]       = count;
    events_on = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < N; i++) model[i] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3 * N) @(negedge clk);

    // captures at random distances, some with live reads and clears during the pass
    for (int round = 0; round < ROUNDS; round++) begin
      stray_reads = round % 3 == 1;
      repeat ($urandom_range(1, 3 * N)) @(negedge clk);
      if (round % 7 == 3) begin
        fork
          pulse_capture();
          begin
            repeat ($urandom_range(0, N)) @(negedge clk);
            clear = 1'b1;
            @(negedge clk);
            clear = 1'b0;
          end
        join
      end else begin
        pulse_capture();
      end
      check_snapshot($sformatf("round %0d", round));
      stray_reads = 1'b0;
      if (round % 50 == 49) check_live($sformatf("round %0d", round));
    end

    // saturation, in the snapshot and in the live count
    plant(2, 32'hFFFFFFF0);
    plant(5, 32'hFFFFFFFE);
    repeat (5) @(negedge clk);
    pulse_capture();
    check_snapshot("near saturation");
    repeat (40) @(negedge clk);
    pulse_capture();
    check_snapshot("saturated");
    check_live("saturated");

    // a reset keeps the snapshot bank
    pulse_capture();
    wait (!pass_open);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_snapshot("after a reset");
    check_live("after a reset");

    $display("longest pass %0d cycles, longest clear wait %0d cycles", longest_pass, longest_clear_wait);

    if (errors == 0) $display("PASS capture (%0d checks)", checks);
    else             $display("FAIL capture (%0d of %0d checks failed)", errors, checks);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #(2000000000);
    $display("FAIL capture timed out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

// Host unit through SPI: capture edges against the SNAPSHOT write, shadow contents, no lost
// events, and a domain reset during a snapshot.
module tb_snapshot;

  localparam int NBUF  = 44;
  localparam int NWORD = 17;
  localparam int RING  = 256;

  // Capture windows after the last data edge of the SNAPSHOT write, from the interface note
  localparam real BUF_EARLY_PS  = 69600.0;
  localparam real BUF_LATE_PS   = 107500.0;
  localparam real WORD_EARLY_PS = 64200.0;
  localparam real WORD_LATE_PS  = 96600.0;
  localparam real SKEW_LOW_PS   = -10900.0;
  localparam real SKEW_HIGH_PS  = 27200.0;

  int  seed        = 1;
  real spi_half_ps = 50000.0;       // 10 MHz

  // CLOCKS
  // Real-valued schedules with a phase drawn from the seed.
  logic ctl_clk  = 1'b0;
  logic buf_clk  = 1'b0;
  logic word_clk = 1'b0;
  logic ref_clk  = 1'b0;
  real  phase [4];

  // A stopped far clock stays low from its next falling edge, and starts again on a rising edge.
  bit   buf_run  = 1'b1;
  bit   word_run = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) phase[i] = real'($urandom_range(0, 7999));
  end

  initial begin
    real next_edge;
    #1;
    next_edge = phase[0];
    forever begin
      #(next_edge - $realtime);
      ctl_clk   = ~ctl_clk;
      next_edge = next_edge + 4000.0;
    end
  end

  initial begin
    real next_edge;
    #1;
    next_edge = phase[1];
    forever begin
      #(next_edge - $realtime);
      if (buf_run || buf_clk) buf_clk = ~buf_clk;
      next_edge = next_edge + 1.0e6 / 92.16 / 2.0;
    end
  end

  initial begin
    real next_edge;
    #1;
    next_edge = phase[2];
    forever begin
      #(next_edge - $realtime);
      if (word_run || word_clk) word_clk = ~word_clk;
      next_edge = next_edge + 1.0e6 / 122.88 / 2.0;
    end
  end

  initial begin
    real next_edge;
    #1;
    next_edge = phase[3];
    forever begin
      #(next_edge - $realtime);
      ref_clk   = ~ref_clk;
      next_edge = next_edge + 1.0e6 / 30.72 / 2.0;
    end
  end

  // RESETS
  // Released on a falling edge of their own clock, as reset_sync would release them.
  logic ctl_rst_n  = 1'b0;
  logic buf_rst_n  = 1'b0;
  logic word_rst_n = 1'b0;

  // DUT
  logic host_sclk = 1'b0;
  logic host_cs_n = 1'b1;
  logic host_mosi = 1'b0;
  logic host_miso, host_miso_oe, host_irq_n, phy_reset_n, ref_lost;
  logic phy_mdc, phy_mdio_out, phy_mdio_oe;
  logic flash_cs_n, flash_mosi;
  logic [5:0] domain_reset;

  logic [NBUF-1:0]  buf_events  = '0;
  logic [NWORD-1:0] word_events = '0;

  logic        accept_sections, links_enable, frame_load_arm;
  logic [3:0]  port_enable, window_depth;
  logic [15:0] deadline_trim, output_offset;
  logic [4:0]  precode_shift;
  logic [7:0]  frame_load_number;

  wire [3:0] ev_port [8];
  for (genvar k = 0; k < 8; k++) begin : g_port_events
    assign ev_port[k] = {buf_events[24 + k], buf_events[16 + k], buf_events[8 + k], buf_events[k]};
  end

  host_unit u_dut (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (ctl_rst_n),
    .buf_clk           (buf_clk),
    .buf_rst_n         (buf_rst_n),
    .word_clk          (word_clk),
    .word_rst_n        (word_rst_n),
    .rx_rst_n          (4'hF),
    .ref_clk           (ref_clk),
    .pll_a_lock        (1'b1),
    .pll_b_lock        (1'b1),
    .domain_reset      (domain_reset),
    .ref_lost          (ref_lost),
    .host_sclk         (host_sclk),
    .host_cs_n         (host_cs_n),
    .host_mosi         (host_mosi),
    .host_miso         (host_miso),
    .host_miso_oe      (host_miso_oe),
    .host_irq_n        (host_irq_n),
    .phy_reset_n       (phy_reset_n),
    .phy_mdc           (phy_mdc),
    .phy_mdio_out      (phy_mdio_out),
    .phy_mdio_oe       (phy_mdio_oe),
    .phy_mdio_in       (1'b1),
    .flash_cs_n        (flash_cs_n),
    .flash_mosi        (flash_mosi),
    .flash_miso        (1'b0),
    .accept_sections   (accept_sections),
    .port_enable       (port_enable),
    .window_depth      (window_depth),
    .deadline_trim     (deadline_trim),
    .port_up           (4'h0),
    .buf_time_valid    (1'b0),
    .sched_symbol      (8'h00),
    .frame_ok          (ev_port[0]),
    .fcs_error         (ev_port[1]),
    .fifo_overflow     (ev_port[2]),
    .malformed         (ev_port[3]),
    .other_type        (ev_port[4]),
    .section_abort     (ev_port[5]),
    .link_down         (ev_port[6]),
    .oversize_frame    (ev_port[7]),
    .data_section      (buf_events[32]),
    .weight_section    (buf_events[33]),
    .prb_early         (buf_events[34]),
    .prb_late          (buf_events[35]),
    .prb_duplicate     (buf_events[36]),
    .prb_aborted       (buf_events[37]),
    .weight_early      (buf_events[38]),
    .weight_late       (buf_events[39]),
    .weight_duplicate  (buf_events[40]),
    .group_issued      (buf_events[41]),
    .group_muted       (buf_events[42]),
    .group_taken_back  (buf_events[43]),
    .links_enable      (links_enable),
    .output_offset     (output_offset),
    .precode_shift     (precode_shift),
    .frame_load_number (frame_load_number),
    .frame_load_arm    (frame_load_arm),
    .frame_loaded      (1'b0),
    .time_valid        (1'b0),
    .time_frame        (8'h00),
    .time_slot         (5'h00),
    .time_symbol       (4'h0),
    .symbol_sent       ({word_events[12], word_events[8], word_events[4], word_events[0]}),
    .muted_scheduler   ({word_events[13], word_events[9], word_events[5], word_events[1]}),
    .muted_framer      ({word_events[14], word_events[10], word_events[6], word_events[2]}),
    .stale             ({word_events[15], word_events[11], word_events[7], word_events[3]}),
    .job_done          (word_events[16])
  );

  // RESULTS
  int    tests_passed = 0;
  int    tests_failed = 0;
  int    test_errors  = 0;
  int    test_checks  = 0;
  string test_name;

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = 0;
    test_checks = 0;
  endtask

  task automatic end_test();
    if (test_errors == 0 && test_checks > 0) begin
      tests_passed++;
      $display("PASS %s (%0d checks)", test_name, test_checks);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d of %0d checks failed)", test_name, test_errors, test_checks);
    end
  endtask

  task automatic check(input bit ok, input string what);
    test_checks++;
    if (!ok) begin
      test_errors++;
      if (test_errors <= 10) $display("  %0t ps %s: %s", $realtime, test_name, what);
    end
  endtask

  // EVENTS
  // Frame counters of every port and the first counter of every link count on every cycle, so
  // neighbouring edges never give the same set of counts.
  bit buf_on  = 1'b0;
  bit word_on = 1'b0;

  function automatic bit buf_counter(input int i);
    return 1'b1;
  endfunction

  always @(negedge buf_clk) begin
    logic [NBUF-1:0] next;
    for (int i = 0; i < NBUF; i++)
      next[i] = buf_counter(i) && (i % 8 == 0 || $urandom_range(0, 1 + i % 5) == 0);
    buf_events <= buf_on ? next : '0;
  end

  always @(negedge word_clk) begin
    logic [NWORD-1:0] next;
    for (int i = 0; i < NWORD; i++)
      next[i] = i % 4 == 0 || $urandom_range(0, 1 + i % 3) == 0;
    word_events <= word_on ? next : '0;
  end

  // MODEL
  // Counts after every edge, kept for the last RING edges of each domain.
  longint unsigned buf_model [NBUF];
  longint unsigned word_model [NWORD];
  longint unsigned buf_ring [RING][NBUF];
  longint unsigned word_ring [RING][NWORD];
  real             buf_time [RING];
  real             word_time [RING];
  int              buf_edges = 0;
  int              word_edges = 0;

  always @(posedge buf_clk) begin
    for (int i = 0; i < NBUF; i++)
      if (!buf_rst_n)         buf_model[i] = 0;
      else if (buf_events[i]) buf_model[i] = buf_model[i] + 1;
    buf_ring[buf_edges % RING] = buf_model;
    buf_time[buf_edges % RING] = $realtime;
    buf_edges++;
  end

  always @(posedge word_clk) begin
    for (int i = 0; i < NWORD; i++)
      if (!word_rst_n)         word_model[i] = 0;
      else if (word_events[i]) word_model[i] = word_model[i] + 1;
    word_ring[word_edges % RING] = word_model;
    word_time[word_edges % RING] = $realtime;
    word_edges++;
  end

  // COUNTS AT THE CAPTURE EDGE
  // Taken from the capture pulse inside the host unit, for the snapshots whose capture is held
  // up by a stopped clock and so falls outside the window of the interface note.
  longint unsigned buf_at_capture [NBUF];
  longint unsigned word_at_capture [NWORD];
  int              buf_captures = 0;

  always @(negedge buf_clk)
    if (u_dut.buf_capture) begin
      buf_at_capture = buf_ring[(buf_edges - 1) % RING];
      buf_captures++;
    end

  always @(negedge word_clk)
    if (u_dut.word_capture) word_at_capture = word_ring[(word_edges - 1) % RING];

  // BANK GUARD
  // A walk read of the snapshot bank while a pass still writes it would mix two captures.
  always @(negedge buf_clk)
    if (u_dut.buf_req && u_dut.buf_snapshot)
      check(!u_dut.u_reg_buf.u_counters.passing, "a walk read of the buffer snapshot bank during a pass");

  always @(negedge word_clk)
    if (u_dut.word_req && u_dut.word_snapshot)
      check(!u_dut.u_reg_word.u_counters.passing, "a walk read of the word snapshot bank during a pass");

  // SPI MASTER
  wire miso_pin = host_miso_oe ? host_miso : 1'bz;
  real last_data_edge = 0.0;

  task automatic spi_transfer(input int bits, input logic [71:0] tx, output logic [71:0] rx);
    rx = '0;
    host_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      host_mosi = tx[71 - i];
      #(spi_half_ps);
      host_sclk = 1'b1;
      last_data_edge = $realtime;
      rx[71 - i] = miso_pin;
      #(spi_half_ps);
      host_sclk = 1'b0;
    end
    #(spi_half_ps);
    host_cs_n = 1'b1;
    host_mosi = 1'b0;
    #(2.0 * spi_half_ps);
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] value);
    logic [71:0] rx;
    spi_transfer(56, {8'h02, addr, value, 16'h0000}, rx);
  endtask

  task automatic spi_read(input logic [15:0] addr, output logic [31:0] value, output logic [7:0] status);
    logic [71:0] rx;
    spi_transfer(72, {8'h03, addr, 48'h0}, rx);
    value  = rx[39:8];
    status = rx[7:0];
  endtask

  // SNAPSHOT
  // The edges in each capture window are kept as candidates. A shadow must equal the counts
  // after exactly one of them, the same one for every counter of the domain.
  typedef struct {
    int              count;
    real             at [8];
    longint unsigned values [8][NBUF];
  } candidates_t;

  candidates_t buf_candidates;
  candidates_t word_candidates;
  real         write_edge;
  logic [31:0] buf_shadow [NBUF];
  logic [31:0] word_shadow [NWORD];
  real         found_buf [$];
  real         found_word [$];
  real         longest_busy = 0.0;

  always @(negedge u_dut.snapshot_busy)
    if ($realtime - write_edge > longest_busy) longest_busy = $realtime - write_edge;

  task automatic take_snapshot(input bit wait_done = 1'b1);
    logic [31:0] value;
    logic [7:0]  status;
    spi_write(16'h0005, 32'h1);
    write_edge = last_data_edge;
    wait ($realtime > write_edge + BUF_LATE_PS + 20000.0);
    buf_candidates.count  = 0;
    word_candidates.count = 0;
    for (int k = buf_edges - 1; k >= buf_edges - 40; k--)
      if (buf_time[k % RING] >= write_edge + BUF_EARLY_PS && buf_time[k % RING] <= write_edge + BUF_LATE_PS) begin
        buf_candidates.at[buf_candidates.count] = buf_time[k % RING];
        for (int i = 0; i < NBUF; i++) buf_candidates.values[buf_candidates.count][i] = buf_ring[k % RING][i];
        buf_candidates.count++;
      end
    for (int k = word_edges - 1; k >= word_edges - 40; k--)
      if (word_time[k % RING] >= write_edge + WORD_EARLY_PS && word_time[k % RING] <= write_edge + WORD_LATE_PS) begin
        word_candidates.at[word_candidates.count] = word_time[k % RING];
        for (int i = 0; i < NWORD; i++) word_candidates.values[word_candidates.count][i] = word_ring[k % RING][i];
        word_candidates.count++;
      end
    if (wait_done)
      do begin
        #(2000000);
        spi_read(16'h0002, value, status);
      end while (value[5]);
  endtask

  task automatic read_buf_shadow();
    logic [7:0] status;
    for (int i = 0; i < NBUF; i++)
      if (buf_counter(i)) spi_read(16'h3010 + 16'(i), buf_shadow[i], status);
  endtask

  task automatic read_word_shadow();
    logic [7:0] status;
    for (int i = 0; i < NWORD; i++) spi_read(16'h3110 + 16'(i), word_shadow[i], status);
  endtask

  task automatic read_shadow();
    read_buf_shadow();
    read_word_shadow();
  endtask

  // Index of the candidate that matches every counter, or -1
  function automatic int match_buf();
    for (int c = 0; c < buf_candidates.count; c++) begin
      bit same = 1'b1;
      for (int i = 0; i < NBUF; i++)
        if (buf_counter(i) && 64'(buf_shadow[i]) != buf_candidates.values[c][i]) same = 1'b0;
      if (same) return c;
    end
    return -1;
  endfunction

  function automatic int match_word();
    for (int c = 0; c < word_candidates.count; c++) begin
      bit same = 1'b1;
      for (int i = 0; i < NWORD; i++)
        if (64'(word_shadow[i]) != word_candidates.values[c][i]) same = 1'b0;
      if (same) return c;
    end
    return -1;
  endfunction

  task automatic check_capture(input string what);
    int b;
    int w;
    read_shadow();
    b = match_buf();
    w = match_word();
    check(b >= 0, $sformatf("%s: buffer shadow matches no buf_clk edge %.1f to %.1f ns after the write (FRAMES_OK of port 0 %0d, last edge in the window %0d)",
                            what, BUF_EARLY_PS / 1000.0, BUF_LATE_PS / 1000.0, buf_shadow[0],
                            buf_candidates.values[0][0]));
    check(w >= 0, $sformatf("%s: word shadow matches no word_clk edge %.1f to %.1f ns after the write (SYMBOLS_SENT of link 0 %0d, last edge in the window %0d)",
                            what, WORD_EARLY_PS / 1000.0, WORD_LATE_PS / 1000.0, word_shadow[0],
                            word_candidates.values[0][0]));
    if (b >= 0) found_buf.push_back(buf_candidates.at[b] - write_edge);
    if (w >= 0) found_word.push_back(word_candidates.at[w] - write_edge);
    if (b >= 0 && w >= 0)
      check(buf_candidates.at[b] - word_candidates.at[w] >= SKEW_LOW_PS &&
            buf_candidates.at[b] - word_candidates.at[w] <= SKEW_HIGH_PS,
            $sformatf("%s: buffer capture %.1f ns after the word capture", what,
                      (buf_candidates.at[b] - word_candidates.at[w]) / 1000.0));
  endtask

  // TESTS
  task automatic test_capture_under_traffic();
    begin_test("capture under traffic");
    buf_on  = 1'b1;
    word_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      #(real'($urandom_range(1000, 9000)) * 1000.0);
      take_snapshot();
      check_capture($sformatf("snapshot %0d", round));
    end
    end_test();
  endtask

  task automatic test_no_lost_event();
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("no lost event");
    take_snapshot();
    buf_on  = 1'b0;
    word_on = 1'b0;
    #(2000000);
    for (int i = 0; i < NBUF; i++)
      if (buf_counter(i)) begin
        spi_read(16'h1010 + 16'(i), value, status);
        check(64'(value) == buf_model[i], $sformatf("buffer counter %0d live %0d, events %0d", i, value, buf_model[i]));
      end
    for (int i = 0; i < NWORD; i++) begin
      spi_read(16'h2010 + 16'(i), value, status);
      check(64'(value) == word_model[i], $sformatf("word counter %0d live %0d, events %0d", i, value, word_model[i]));
    end
    take_snapshot();
    read_shadow();
    for (int i = 0; i < NBUF; i++)
      if (buf_counter(i))
        check(64'(buf_shadow[i]) == buf_model[i], $sformatf("buffer counter %0d shadow %0d, events %0d", i, buf_shadow[i], buf_model[i]));
    for (int i = 0; i < NWORD; i++)
      check(64'(word_shadow[i]) == word_model[i], $sformatf("word counter %0d shadow %0d, events %0d", i, word_shadow[i], word_model[i]));
    for (int a = 'h00; a < 'h10; a++) begin
      spi_read(16'h3000 + 16'(a), value, status);
      check(value == 0, $sformatf("shadow 0x%04h reads 0x%08h", 16'h3000 + 16'(a), value));
    end
    spi_read(16'h3090, value, status);
    check(value == 0, $sformatf("shadow 0x3090 reads 0x%08h", value));
    end_test();
  endtask

  // The buffer domain is reset in the middle of the walk, so its shadow must keep the last
  // copy whole, while the word shadow takes the new capture.
  task automatic test_reset_during_snapshot();
    logic [31:0] last_copy [NBUF];
    logic [31:0] value;
    logic [7:0]  status;
    int          w;
    begin_test("buffer reset during a snapshot");
    buf_on  = 1'b1;
    word_on = 1'b1;
    #(3000000);
    take_snapshot();
    read_shadow();
    last_copy = buf_shadow;
    #(3000000);
    take_snapshot(1'b0);
    #(2000000);
    buf_on = 1'b0;
    @(negedge buf_clk);
    buf_rst_n = 1'b0;
    #(1000000);
    @(negedge buf_clk);
    buf_rst_n = 1'b1;
    #(1000000);
    buf_on = 1'b1;
    do begin
      #(2000000);
      spi_read(16'h0002, value, status);
    end while (value[5]);
    read_shadow();
    for (int i = 0; i < NBUF; i++)
      if (buf_counter(i))
        check(buf_shadow[i] == last_copy[i], $sformatf("buffer counter %0d shadow %0d, last whole copy %0d", i, buf_shadow[i], last_copy[i]));
    w = match_word();
    check(w >= 0, "word shadow is not the new capture");
    end_test();
  endtask

  // The word walk comes second, so a word reset 5.5 us after the write meets it.
  task automatic test_word_reset_during_snapshot();
    logic [31:0] last_copy [NWORD];
    logic [31:0] value;
    logic [7:0]  status;
    int          b;
    begin_test("word reset during a snapshot");
    buf_on  = 1'b1;
    word_on = 1'b1;
    #(3000000);
    take_snapshot();
    read_shadow();
    last_copy = word_shadow;
    #(3000000);
    take_snapshot(1'b0);
    wait ($realtime > write_edge + 5.5e6);
    word_on = 1'b0;
    @(negedge word_clk);
    word_rst_n = 1'b0;
    #(1000000);
    @(negedge word_clk);
    word_rst_n = 1'b1;
    #(1000000);
    word_on = 1'b1;
    do begin
      #(2000000);
      spi_read(16'h0002, value, status);
    end while (value[5]);
    read_shadow();
    for (int i = 0; i < NWORD; i++)
      check(word_shadow[i] == last_copy[i], $sformatf("word counter %0d shadow %0d, last whole copy %0d", i, word_shadow[i], last_copy[i]));
    b = match_buf();
    check(b >= 0, "buffer shadow is not the new capture");
    end_test();
  endtask

  // STOPPED CLOCK
  // Waits for the snapshot to end, then reads STATUS. A snapshot still busy 20 us after its
  // write counts as hung.
  real longest_stopped_busy = 0.0;

  task automatic wait_done(input string what, output logic [31:0] value);
    logic [7:0] status;
    real        took;
    fork
      wait (!u_dut.snapshot_busy);
      wait ($realtime > write_edge + 20.0e6);
    join_any
    disable fork;
    took = $realtime - write_edge;
    spi_read(16'h0002, value, status);
    check(!value[5], $sformatf("%s: STATUS 0x%08h, the snapshot still busy %.1f us after the write", what, value, took / 1.0e6));
    if (!value[5] && took > longest_stopped_busy) longest_stopped_busy = took;
  endtask

  task automatic check_kept(input string what, input logic [31:0] value, input logic [1:0] want);
    check(value[7:6] == want, $sformatf("%s: STATUS 0x%08h, shadow kept bits %b, expected %b", what, value, value[7:6], want));
  endtask

  function automatic bit buf_shadow_is(input longint unsigned counts [NBUF]);
    for (int i = 0; i < NBUF; i++)
      if (buf_counter(i) && 64'(buf_shadow[i]) != counts[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit word_shadow_is(input longint unsigned counts [NWORD]);
    for (int i = 0; i < NWORD; i++)
      if (64'(word_shadow[i]) != counts[i]) return 1'b0;
    return 1'b1;
  endfunction

  // The buffer clock stops without a reset at one of eleven points around the end of the
  // buffer pass, so in some rounds the end of that pass is still to come. The next snapshot
  // fires a capture that cannot arrive, and the one after that waits for its handshake while
  // the clock starts again, so the old pass can end just after the new request.
  task automatic test_buffer_clock_stop();
    logic [31:0]     value;
    logic [31:0]     last_copy [NBUF];
    longint unsigned word_counts [NWORD];
    int              first;
    string           round;
    begin_test("buffer clock stopped during a snapshot");
    buf_on  = 1'b1;
    word_on = 1'b1;
    for (int stop = 40; stop <= 50; stop++) begin
      round = $sformatf("stop %0d cycles after the capture", stop);
      #(3000000);
      take_snapshot(1'b0);
      wait_done({round, ", before"}, value);
      check_kept({round, ", before"}, value, 2'b00);
      read_buf_shadow();
      last_copy = buf_shadow;

      // stop in the pass
      #(1000000);
      first = buf_captures;
      fork
        take_snapshot(1'b0);
        begin
          wait (buf_captures > first);
          repeat (stop) @(negedge buf_clk);
          buf_run = 1'b0;
        end
      join
      wait_done({round, ", stopping"}, value);
      check_kept({round, ", stopping"}, value, 2'b01);
      read_shadow();
      check(match_word() >= 0, {round, ", stopping: word shadow is not the new capture"});
      for (int i = 0; i < NBUF; i++)
        if (buf_counter(i))
          check(buf_shadow[i] == last_copy[i], $sformatf("%s, stopping: buffer counter %0d shadow %0d, last whole copy %0d",
                                                         round, i, buf_shadow[i], last_copy[i]));

      // stopped, so the capture request is sent but cannot arrive
      take_snapshot(1'b0);
      wait_done({round, ", stopped"}, value);
      check_kept({round, ", stopped"}, value, 2'b01);
      read_word_shadow();
      check(match_word() >= 0, {round, ", stopped: word shadow is not the new capture"});

      // the clock returns while the next snapshot waits for the handshake
      spi_write(16'h0005, 32'h1);
      write_edge = last_data_edge;
      #(800000);
      buf_run = 1'b1;
      wait_done({round, ", restarted"}, value);
      word_counts = word_at_capture;
      check_kept({round, ", restarted"}, value, 2'b00);
      read_shadow();
      check(buf_shadow_is(buf_at_capture), $sformatf("%s, restarted: buffer shadow is not the counts at the last capture (FRAMES_OK of port 0 %0d, at the capture %0d)",
                                                      round, buf_shadow[0], buf_at_capture[0]));
      check(word_shadow_is(word_counts), {round, ", restarted: word shadow is not the counts at its capture"});

      // and the next one is complete and on time
      #(2000000);
      take_snapshot(1'b0);
      wait_done({round, ", after"}, value);
      check_kept({round, ", after"}, value, 2'b00);
      check_capture({round, ", after"});
    end
    end_test();
  endtask

  // The word clock stops in its pass and returns after the snapshot has given up on it.
  task automatic test_word_clock_stop();
    logic [31:0] value;
    logic [31:0] last_copy [NWORD];
    begin_test("word clock stopped during a snapshot");
    buf_on  = 1'b1;
    word_on = 1'b1;
    #(3000000);
    take_snapshot(1'b0);
    wait_done("before", value);
    read_shadow();
    last_copy = word_shadow;
    #(1000000);
    take_snapshot(1'b0);
    repeat (10) @(negedge word_clk);
    word_run = 1'b0;
    wait_done("stopping", value);
    check_kept("stopping", value, 2'b10);
    read_shadow();
    check(match_buf() >= 0, "stopping: buffer shadow is not the new capture");
    for (int i = 0; i < NWORD; i++)
      check(word_shadow[i] == last_copy[i], $sformatf("stopping: word counter %0d shadow %0d, last whole copy %0d",
                                                      i, word_shadow[i], last_copy[i]));
    #(5000000);
    word_run = 1'b1;
    #(2000000);
    take_snapshot(1'b0);
    wait_done("after", value);
    check_kept("after", value, 2'b00);
    check_capture("after");
    end_test();
  endtask

  initial begin
    #(20000);
    ctl_rst_n = 1'b1;
    @(negedge buf_clk);
    buf_rst_n = 1'b1;
    @(negedge word_clk);
    word_rst_n = 1'b1;
    #(2000000);

    test_capture_under_traffic();
    test_no_lost_event();
    test_reset_during_snapshot();
    test_word_reset_during_snapshot();
    test_buffer_clock_stop();
    test_word_clock_stop();

    begin
      real low_b  = 1.0e9;
      real high_b = 0.0;
      real low_w  = 1.0e9;
      real high_w = 0.0;
      foreach (found_buf[i]) begin
        if (found_buf[i] < low_b)  low_b  = found_buf[i];
        if (found_buf[i] > high_b) high_b = found_buf[i];
      end
      foreach (found_word[i]) begin
        if (found_word[i] < low_w)  low_w  = found_word[i];
        if (found_word[i] > high_w) high_w = found_word[i];
      end
      $display("buffer capture %.1f to %.1f ns, word capture %.1f to %.1f ns after the write, busy for at most %.2f us",
               low_b / 1000.0, high_b / 1000.0, low_w / 1000.0, high_w / 1000.0, longest_busy / 1.0e6);
    end
    $display("with a far clock stopped, busy for at most %.2f us", longest_stopped_busy / 1.0e6);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #(60000000000.0);
    $display("FAIL timed out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
