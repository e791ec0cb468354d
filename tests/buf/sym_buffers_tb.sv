`timescale 1ps / 1ps

module sym_buffers_tb;
  import dl_pkg::*;

  localparam longint unsigned BUF_HALF  = 5425;          // 92.16 MHz
  localparam longint unsigned WORD_HALF = 4069;          // 122.88 MHz
  localparam longint unsigned RELEASE = 100;   // reset synchronizer clock-to-out
  localparam int LIST      = 4096;
  localparam int STORED    = 6144;          // words per layer that have a block

  // DUT
  logic                         buf_clk = 1'b0;
  logic                         word_clk = 1'b0;
  logic                         buf_rst_n = 1'b1;
  logic                         word_rst_n = 1'b1;
  logic [NPORT-1:0]             wr_valid = '0;
  logic [NPORT-1:0][2:0]        wr_layer = '0;
  logic [NPORT-1:0][BUF_AW-1:0] wr_addr = '0;
  logic [NPORT-1:0][3:0]        wr_be = '0;
  logic [NPORT-1:0][35:0]       wr_data = '0;
  logic                         rd_en = 1'b0;
  logic [BUF_AW-1:0]            rd_addr = '0;
  logic [NLAYER-1:0][35:0]      rd_data;

  sym_buffers dut (.*);

  // RANDOM
  logic [63:0] rng = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int below(input int n);
    return int'(random64() % 64'(n));
  endfunction

  // CLOCKS
  // In lockstep both clocks share every edge, which makes the write latency
  // visible through the read port. Otherwise they run free at their own rates.
  logic lockstep = 1'b1;

  initial begin : clocks
    longint unsigned buf_edge;
    longint unsigned word_edge;
    longint unsigned next_edge;
    forever begin
      if (lockstep) begin
        #(BUF_HALF);
        buf_clk  = ~buf_clk;
        word_clk = buf_clk;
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
  logic [35:0] model [NLAYER][STORED];
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, message);
  endtask

  function automatic logic [35:0] merge(input logic [35:0] old, input logic [3:0] be,
                                        input logic [35:0] data);
    logic [35:0] result;
    result = old;
    for (int lane = 0; lane < 4; lane++)
      if (be[lane]) result[9*lane +: 9] = data[9*lane +: 9];
    return result;
  endfunction

  function automatic logic [35:0] expected(input int layer, input int addr);
    return (addr < STORED) ? model[layer][addr] : 36'd0;
  endfunction

  // Writes accepted at the last two edges, not yet in the blocks
  logic [NPORT-1:0]       pending_valid [2];
  logic [NPORT-1:0][2:0]  pending_layer [2];
  logic [NPORT-1:0][12:0] pending_addr  [2];
  logic [NPORT-1:0][3:0]  pending_be    [2];
  logic [NPORT-1:0][35:0] pending_data  [2];

  initial begin
    for (int l = 0; l < NLAYER; l++)
      for (int a = 0; a < STORED; a++) model[l][a] = '0;
    pending_valid[0] = '0;
    pending_valid[1] = '0;
  end

  // PORT LISTS
  logic [2:0]  list_layer [NPORT][LIST];
  logic [12:0] list_addr  [NPORT][LIST];
  logic [3:0]  list_be    [NPORT][LIST];
  logic [35:0] list_data  [NPORT][LIST];
  int          list_length [NPORT];
  int          list_next   [NPORT];
  int          stall_percent = 0;
  logic        ports_on = 1'b0;

  // MEASUREMENT
  longint      accepted     [NPORT];
  longint      busy_cycles;            // some port has a request
  longint      full_cycles;            // every port has a request
  longint      full_words;
  int          waiting      [NPORT];
  int          longest_wait = 0;
  int          first_edge_accepts = -1;
  logic        buf_rst_seen = 1'b0;

  // ARBITER REFERENCE
  // The unit has no ready. The testbench acts as a requester that sees the arbiter: it
  // offers colliding writes on purpose, takes the reference winner as written and offers
  // the others again. A bank that picks another winner shows up in the reads.
  int          reference_last [NLAYER * 4];
  logic [NPORT-1:0] wr_ready;

  initial
    for (int k = 0; k < NLAYER * 4; k++) reference_last[k] = NPORT - 1;

  function automatic int key_of(input int p);
    logic [2:0]  layer;
    logic [12:0] addr;
    layer = wr_layer[p];
    addr  = wr_addr[p];
    return 4 * int'(layer) + int'(addr[1:0]);
  endfunction

  // Rank of port p on a bank whose last winner was last, 0 being served first
  function automatic int rank(input int last, input int p);
    return (p - last - 1 + NPORT) % NPORT;
  endfunction

  function automatic logic [NPORT-1:0] reference_ready();
    logic [NPORT-1:0] ready;
    for (int p = 0; p < NPORT; p++) begin
      ready[p] = buf_rst_n;
      for (int q = 0; q < NPORT; q++)
        if (q != p && wr_valid[q] && key_of(q) == key_of(p) &&
            rank(reference_last[key_of(p)], q) < rank(reference_last[key_of(p)], p))
          ready[p] = 1'b0;
    end
    return ready;
  endfunction

  // Icarus 13 can return a wrong $countones for an expression argument, so the
  // ports are counted here instead.
  function automatic int count_ports(input logic [NPORT-1:0] ports);
    int count;
    count = 0;
    for (int p = 0; p < NPORT; p++) count += int'(ports[p]);
    return count;
  endfunction

  task automatic update_arbiter();
    for (int p = 0; p < NPORT; p++)
      if (wr_valid[p] && wr_ready[p]) reference_last[key_of(p)] = p;
    if (!buf_rst_n)
      for (int k = 0; k < NLAYER * 4; k++) reference_last[k] = NPORT - 1;
  endtask

  // READS
  int          read_mode = 0;          // 0 off, 1 random, 2 scan
  int          scan_low;
  int          scan_high;
  int          scan_next;
  logic        read_pipe_valid [2];
  logic [12:0] read_pipe_addr  [2];
  logic [35:0] read_pipe_data  [2][NLAYER];
  longint      reads_checked = 0;
  logic [12:0] recent [16];
  logic        word_rst_seen = 1'b1;
  logic        first_read_checked = 1'b0;

  // LATENCY PROBE
  longint      edge_count = 0;
  logic [2:0]  probe_layer;
  logic [12:0] probe_addr;
  logic [35:0] probe_value;
  longint      probe_accepted;
  longint      probe_seen;

  initial begin
    read_pipe_valid[0] = 1'b0;
    read_pipe_valid[1] = 1'b0;
    for (int i = 0; i < 16; i++) recent[i] = '0;
  end

  task automatic check_read();
    if (read_pipe_valid[1]) begin
      for (int l = 0; l < NLAYER; l++)
        if (rd_data[l] !== read_pipe_data[1][l])
          fail($sformatf("read layer %0d addr %0d got %h expected %h", l, read_pipe_addr[1],
                         rd_data[l], read_pipe_data[1][l]));
      reads_checked++;
    end
    read_pipe_valid[1] = read_pipe_valid[0];
    read_pipe_addr[1]  = read_pipe_addr[0];
    read_pipe_valid[0] = rd_en && word_rst_n;
    read_pipe_addr[0]  = rd_addr;
    for (int l = 0; l < NLAYER; l++) begin
      read_pipe_data[1][l] = read_pipe_data[0][l];
      read_pipe_data[0][l] = expected(l, int'(rd_addr));
    end
    if (word_rst_n && !word_rst_seen && rd_en) first_read_checked = 1'b1;
    word_rst_seen = word_rst_n;
  endtask

  task automatic drive_read();
    case (read_mode)
      1: begin
        rd_en   <= below(100) < 80;
        rd_addr <= below(2) == 0 ? recent[below(16)] : 13'(below(8192));
      end
      2: begin
        rd_en   <= 1'b1;
        rd_addr <= 13'(scan_next);
        scan_next = (scan_next + 1 >= scan_high) ? scan_low : scan_next + 1;
      end
      3: begin
        rd_en   <= 1'b1;
        rd_addr <= probe_addr;
      end
      default: rd_en <= 1'b0;
    endcase
  endtask

  // BUFFER CLOCK SIDE
  always @(posedge buf_clk) begin
    wr_ready = reference_ready();
    if (lockstep) begin
      if (!word_rst_n && !word_rst_seen && rd_data !== '0) fail("rd_data not zero in word reset");
      check_read();
      drive_read();
    end

    // Commit the writes accepted two edges ago, after the read above sampled the old data.
    for (int p = 0; p < NPORT; p++)
      if (pending_valid[1][p] && int'(pending_addr[1][p]) < STORED)
        model[pending_layer[1][p]][pending_addr[1][p]] =
          merge(model[pending_layer[1][p]][pending_addr[1][p]], pending_be[1][p], pending_data[1][p]);
    pending_valid[1] = pending_valid[0];
    pending_layer[1] = pending_layer[0];
    pending_addr[1]  = pending_addr[0];
    pending_be[1]    = pending_be[0];
    pending_data[1]  = pending_data[0];
    pending_valid[0] = wr_valid & wr_ready;
    pending_layer[0] = wr_layer;
    pending_addr[0]  = wr_addr;
    pending_be[0]    = wr_be;
    pending_data[0]  = wr_data;

    if (!buf_rst_n && dut.bank_lanes !== '0) fail("block write enabled in buffer reset");
    update_arbiter();

    edge_count++;
    for (int p = 0; p < NPORT; p++)
      if (wr_valid[p] && wr_ready[p] && wr_layer[p] == probe_layer && wr_addr[p] == probe_addr &&
          wr_data[p] == probe_value)
        probe_accepted = edge_count;
    if (probe_seen < 0 && rd_data[probe_layer] == probe_value) probe_seen = edge_count;

    if (buf_rst_n && !buf_rst_seen) first_edge_accepts = count_ports(wr_valid & wr_ready);
    buf_rst_seen = buf_rst_n;

    if (|wr_valid) busy_cycles++;
    if (&wr_valid) begin
      full_cycles++;
      full_words += longint'(count_ports(wr_ready));
    end

    for (int p = 0; p < NPORT; p++) begin
      if (wr_valid[p] && !wr_ready[p] && buf_rst_n) begin
        waiting[p]++;
        if (waiting[p] > longest_wait) longest_wait = waiting[p];
      end else
        waiting[p] = 0;

      if (wr_valid[p] && wr_ready[p]) begin
        accepted[p]++;
        list_next[p]++;
        recent[below(16)] = wr_addr[p];
      end

      // A presented request stays until it is accepted.
      if (!wr_valid[p] || wr_ready[p]) begin
        if (ports_on && list_next[p] < list_length[p] && below(100) >= stall_percent) begin
          wr_valid[p] <= 1'b1;
          wr_layer[p] <= list_layer[p][list_next[p]];
          wr_addr[p]  <= list_addr[p][list_next[p]];
          wr_be[p]    <= list_be[p][list_next[p]];
          wr_data[p]  <= list_data[p][list_next[p]];
        end else
          wr_valid[p] <= 1'b0;
      end
    end
  end

  // WORD CLOCK SIDE
  always @(posedge word_clk)
    if (!lockstep) begin
      if (!word_rst_n && !word_rst_seen && rd_data !== '0) fail("rd_data not zero in word reset");
      check_read();
      drive_read();
    end

  // LIST BUILDERS
  // Each draw is a statement of its own. Icarus evaluates call arguments left to right
  // and Verilator right to left, so two draws in one call differ between them. The
  // list builders draw in Verilator's old order, which keeps the earlier stimulus.
  task automatic clear_lists();
    for (int p = 0; p < NPORT; p++) begin
      list_length[p] = 0;
      list_next[p]   = 0;
    end
  endtask

  task automatic add(input int p, input int layer, input int addr, input logic [3:0] be,
                     input logic [35:0] data);
    if (list_length[p] >= LIST) $fatal(1, "port list overflow");
    list_layer[p][list_length[p]] = 3'(layer);
    list_addr[p][list_length[p]]  = 13'(addr);
    list_be[p][list_length[p]]    = be;
    list_data[p][list_length[p]]  = data;
    list_length[p]++;
  endtask

  function automatic logic [35:0] random_word();
    return 36'(random64());
  endfunction

  // One data section per port, PRBs split evenly, optionally with header lanes.
  task automatic build_section(input int layer, input int slot, input logic headers);
    int first;
    int last;
    logic [2:0] exponent;
    logic [3:0] tag;
    clear_lists();
    for (int p = 0; p < NPORT; p++) begin
      first = p * (NPRB / NPORT);
      last  = (p == NPORT - 1) ? NPRB - 1 : first + NPRB / NPORT - 1;
      for (int prb = first; prb <= last; prb++) begin
        for (int w = 0; w < WORDS_PER_PRB; w++)
          add(p, layer, int'(data_addr(4'(slot), 6'(prb), 3'(w))), 4'hF, random_word());
        if (headers) begin
          exponent = 3'(below(8));
          tag      = 4'(below(16));
          add(p, layer, int'(hdr_addr(4'(slot), 4'(prb / 4))), 4'(1 << (prb % 4)),
              {4{hdr_lane(tag, exponent)}});
        end
      end
    end
  endtask

  task automatic build_same_bank(input int layer, input int words);
    clear_lists();
    for (int p = 0; p < NPORT; p++)
      for (int i = 0; i < words; i++)
        add(p, layer, 4 * (p * words + i), 4'hF, random_word());
  endtask

  task automatic build_layers(input int words, input int start);
    clear_lists();
    for (int p = 0; p < NPORT; p++)
      for (int i = 0; i < words; i++)
        add(p, 2 * p + (i % 2), start + i, 4'hF, random_word());
  endtask

  task automatic build_random(input int words, input int low, input int high);
    logic [35:0] data;
    logic [3:0]  be;
    int          addr;
    int          layer;
    clear_lists();
    for (int p = 0; p < NPORT; p++)
      for (int i = 0; i < words; i++) begin
        data  = random_word();
        be    = 4'(random64());
        addr  = low + below(high - low);
        layer = below(NLAYER);
        add(p, layer, addr, be, data);
      end
  endtask

  // Addresses up to 8,191, a quarter of them beyond the stored 6,144.
  task automatic build_wide(input int words);
    logic [35:0] data;
    logic [3:0]  be;
    int          addr;
    int          layer;
    clear_lists();
    for (int p = 0; p < NPORT; p++)
      for (int i = 0; i < words; i++) begin
        data  = random_word();
        be    = 4'(random64());
        addr  = below(4) == 0 ? STORED + below(8192 - STORED) : below(STORED);
        layer = below(NLAYER);
        add(p, layer, addr, be, data);
      end
  endtask

  // Port 3 writes a probe word while ports 0 to 2 hold earlier places on the same bank,
  // and the read port polls the address. A read sampled at edge e shows up at e + 2.
  task automatic measure_latency(input int contenders, output int latency);
    probe_layer = 3'(below(NLAYER));
    probe_addr  = 13'(4 * below(STORED / 4));
    probe_value = random_word();
    probe_accepted = -1;
    probe_seen     = -1;
    clear_lists();
    for (int p = 0; p < contenders; p++)
      add(p, int'(probe_layer), int'(probe_addr) + 4 * (p + 1), 4'hF, random_word());
    add(3, int'(probe_layer), int'(probe_addr), 4'hF, probe_value);
    read_mode = 3;
    run_lists();
    repeat (4) @(negedge buf_clk);
    read_mode = 0;
    settle();
    latency = int'(probe_seen - probe_accepted) - 3;
    $display("probe with %0d contenders: accepted at edge %0d, in the block at edge %0d, latency %0d",
             contenders, probe_accepted, probe_accepted + longint'(latency), latency);
    if (probe_accepted < 0 || latency != 2) fail("write latency is not two cycles");
  endtask

  // RUNNING
  // The sequence steps on falling edges, away from the drivers on the rising edges,
  // because simulators wake the processes of one edge in different orders.
  task automatic reset_counters();
    for (int p = 0; p < NPORT; p++) begin
      accepted[p] = 0;
      waiting[p]  = 0;
    end
    busy_cycles = 0;
    full_cycles = 0;
    full_words  = 0;
  endtask

  function automatic logic lists_done();
    for (int p = 0; p < NPORT; p++)
      if (list_next[p] < list_length[p]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_lists();
    @(negedge buf_clk);
    reset_counters();
    ports_on = 1'b1;
    while (!lists_done()) @(negedge buf_clk);
    ports_on = 1'b0;
    repeat (4) @(negedge buf_clk);
  endtask

  function automatic longint total_accepted();
    longint sum;
    sum = 0;
    for (int p = 0; p < NPORT; p++) sum += accepted[p];
    return sum;
  endfunction

  task automatic report(input string name, input real floor);
    real rate;
    real full_rate;
    rate      = real'(total_accepted()) / real'(busy_cycles);
    full_rate = (full_cycles > 0) ? real'(full_words) / real'(full_cycles) : 0.0;
    $display("RATE %-28s words %5d cycles %5d  %.3f words/cycle  (all four busy: %.3f)",
             name, total_accepted(), busy_cycles, rate, full_rate);
    if (rate < floor) fail($sformatf("%s rate %.3f below %.3f", name, rate, floor));
  endtask

  task automatic settle();
    repeat (6) @(negedge buf_clk);
    if (!lockstep) repeat (6) @(negedge word_clk);
  endtask

  // Full read-back of every layer, through the read port.
  task automatic read_back();
    read_mode = 0;
    settle();
    scan_low  = 0;
    scan_high = 8192;
    scan_next = 0;
    read_mode = 2;
    if (lockstep) repeat (8192) @(negedge buf_clk);
    else          repeat (8192) @(negedge word_clk);
    read_mode = 0;
    settle();
  endtask

  // SEQUENCE
  int seed_arg;

  initial begin
    if ($value$plusargs("seed=%d", seed_arg)) rng = 64'(seed_arg) * 64'h9E3779B97F4A7C15 + 1;
    clear_lists();
    reset_counters();

    // Power-up reset
    #1;
    buf_rst_n  = 1'b0;
    word_rst_n = 1'b0;
    repeat (6) @(posedge buf_clk);
    #(RELEASE);
    buf_rst_n  = 1'b1;
    word_rst_n = 1'b1;
    repeat (2) @(negedge buf_clk);

    // LATENCY
    for (int contenders = 0; contenders < NPORT; contenders++) begin
      int latency;
      measure_latency(contenders, latency);
    end

    // RANDOM TRAFFIC
    read_mode     = 1;
    stall_percent = 30;
    build_wide(1500);
    run_lists();
    stall_percent = 0;
    build_random(1500, 0, 64);
    run_lists();
    $display("lockstep random traffic: %0d reads checked, longest wait %0d cycles",
             reads_checked, longest_wait);

    // THROUGHPUT
    build_section(5, 3, 1'b0);
    run_lists();
    report("one layer, consecutive", 1.16);
    build_section(2, 9, 1'b1);
    run_lists();
    report("one layer, with headers", 1.16);
    build_same_bank(1, 512);
    run_lists();
    report("one layer, one bank", 0.99);
    build_layers(1024, 1000);
    run_lists();
    report("four layers, consecutive", 3.9);
    build_random(1024, 0, STORED);
    run_lists();
    report("random layer and address", 2.0);
    if (longest_wait > 3) fail($sformatf("a port waited %0d cycles", longest_wait));

    // BUFFER RESET IN MID-TRAFFIC
    build_layers(600, 2000);
    first_edge_accepts = -1;
    fork
      run_lists();
      begin
        repeat (200) @(posedge buf_clk);
        #(BUF_HALF / 2);
        buf_rst_n = 1'b0;
        pending_valid[0] = '0;
        pending_valid[1] = '0;
        repeat (4) @(posedge buf_clk);
        #(RELEASE);
        buf_rst_n = 1'b1;
      end
    join
    if (first_edge_accepts != NPORT)
      fail($sformatf("%0d ports accepted in the first cycle after reset", first_edge_accepts));

    // WORD RESET IN MID-TRAFFIC
    build_random(600, 0, STORED);
    scan_low  = 0;
    scan_high = 8192;
    scan_next = 0;
    read_mode = 2;
    first_read_checked = 1'b0;
    fork
      run_lists();
      begin
        repeat (150) @(posedge buf_clk);
        #(BUF_HALF / 2);
        word_rst_n = 1'b0;
        read_pipe_valid[0] = 1'b0;
        read_pipe_valid[1] = 1'b0;
        repeat (4) @(posedge buf_clk);
        #(RELEASE);
        word_rst_n = 1'b1;
      end
    join
    if (!first_read_checked) fail("no read in the first cycle after word reset");
    read_back();

    // FREE-RUNNING CLOCKS
    @(negedge buf_clk);
    lockstep = 1'b0;
    stall_percent = 20;
    scan_low  = STORED / 2;
    scan_high = STORED;
    scan_next = scan_low;
    read_mode = 2;
    build_random(1500, 0, STORED / 2);
    run_lists();
    read_mode = 0;
    settle();
    scan_low  = 0;
    scan_high = STORED / 2;
    scan_next = scan_low;
    read_mode = 2;
    build_random(1500, STORED / 2, STORED);
    run_lists();
    read_back();

    $display("%0d reads checked", reads_checked);
    if (errors != 0) $fatal(1, "FAIL sym_buffers_tb: %0d errors", errors);
    $display("PASS sym_buffers_tb");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "FAIL sym_buffers_tb: timeout");
  end

endmodule
