`timescale 1ns/1ps

// Unit testbench for the receive path of one port.
module tb_rx_port;
  import dl_pkg::NPRB, dl_pkg::NGROUP;

  localparam real BUF_HALF = 1000.0 / 92.16 / 2.0;
  localparam real RXC_HALF = 4.0;
  localparam real DRIFT    = 0.003;      // peak fractional drift of phy_rxc
  localparam int  MAX_COUNT = (1518 - 14 - 8 - 4) / 28;   // largest section in one frame, 53

  // CLOCKS AND RESETS
  logic phy_rxc   = 1'b0;
  logic buf_clk   = 1'b0;
  logic rx_arst_n = 1'b0;
  logic buf_rst_n = 1'b0;
  real  rxc_half  = RXC_HALF;
  real  drift     = 0.0;
  real  drift_step = DRIFT / 1500.0;
  bit   rxc_stopped = 1'b0;

  always #(BUF_HALF) buf_clk = ~buf_clk;

  initial forever begin
    if (rxc_stopped) begin
      phy_rxc = 1'b0;
      wait (!rxc_stopped);
    end
    #(rxc_half) phy_rxc = 1'b1;
    #(rxc_half) phy_rxc = 1'b0;
    drift = drift + drift_step;
    if (drift > DRIFT || drift < -DRIFT) drift_step = -drift_step;
    rxc_half = RXC_HALF * (1.0 + drift);
  end

  // DUT
  logic              phy_rx_ctl;
  logic [3:0]        phy_rxd;
  logic              sec_valid;
  logic              sec_ready;
  dl_pkg::sec_beat_t sec_beat;
  logic              sec_abort;
  logic              port_up;
  logic              ev_frames_ok;
  logic              ev_fcs_errors;
  logic              ev_oversize_frames;
  logic              ev_fifo_overflow;
  logic              ev_malformed;
  logic              ev_other_type;
  logic              ev_section_abort;
  logic              ev_link_down;
  dl_pkg::carrier_t  carrier = dl_pkg::carrier_tables(6'(NPRB));

  rx_port dut (
    .phy_rxc(phy_rxc), .phy_rx_ctl(phy_rx_ctl), .phy_rxd(phy_rxd), .rx_arst_n(rx_arst_n),
    .buf_clk(buf_clk), .buf_rst_n(buf_rst_n), .carrier(carrier),
    .sec_valid(sec_valid), .sec_ready(sec_ready), .sec_beat(sec_beat), .sec_abort(sec_abort),
    .port_up(port_up),
    .ev_frames_ok(ev_frames_ok), .ev_fcs_errors(ev_fcs_errors), .ev_oversize_frames(ev_oversize_frames),
    .ev_fifo_overflow(ev_fifo_overflow),
    .ev_malformed(ev_malformed), .ev_other_type(ev_other_type), .ev_section_abort(ev_section_abort),
    .ev_link_down(ev_link_down)
  );

  // PHY MODEL
  // Each entry is one phy_rxc cycle. The PHY delays its clock by a quarter period
  // (RGMII-ID), so every nibble is launched a quarter period before its edge.
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } line_t;

  logic [$bits(line_t)-1:0] line_q[$];
  line_t current = '0;
  bit    link_up = 1'b1;

  function automatic logic [3:0] status_nibble();
    return {1'b1, 2'b10, link_up};   // full duplex, 1000 Mb/s
  endfunction

  initial begin
    phy_rxd    = status_nibble();
    phy_rx_ctl = 1'b0;
    forever begin
      @(posedge phy_rxc);
      #(rxc_half * 0.5);
      phy_rxd    = current.dv ? current.data[7:4] : status_nibble();
      phy_rx_ctl = current.dv ^ current.er;
      @(negedge phy_rxc);
      #(rxc_half * 0.5);
      if (line_q.size() != 0) current = line_t'(line_q.pop_front());
      else                    current = '0;
      phy_rxd    = current.dv ? current.data[3:0] : status_nibble();
      phy_rx_ctl = current.dv;
    end
  end

  // FRAME BUILDER
  logic [7:0]        frame_bytes[$];
  logic [$bits(dl_pkg::sec_beat_t)-1:0] stage_beats[$];
  logic [7:0]        sequence_number = 8'd0;

  function automatic logic [31:0] crc32();
    logic [31:0] c;
    logic [7:0]  data;
    c = '1;
    for (int i = 0; i < frame_bytes.size(); i++) begin
      data = frame_bytes[i];
      for (int b = 0; b < 8; b++)
        c = (c[0] ^ data[b]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    end
    return ~c;
  endfunction

  task automatic mac_header(input logic [15:0] ethertype);
    frame_bytes.delete();
    stage_beats.delete();
    for (int i = 0; i < 6; i++) frame_bytes.push_back(8'h02 + 8'(i));
    for (int i = 0; i < 6; i++) frame_bytes.push_back(8'h30 + 8'(i));
    frame_bytes.push_back(ethertype[15:8]);
    frame_bytes.push_back(ethertype[7:0]);
  endtask

  task automatic section_header(input logic [7:0] b0, b1, b2, b3, b4, b5, b6);
    frame_bytes.push_back(b0);
    frame_bytes.push_back(b1);
    frame_bytes.push_back(b2);
    frame_bytes.push_back(b3);
    frame_bytes.push_back(b4);
    frame_bytes.push_back(b5);
    frame_bytes.push_back(b6);
    frame_bytes.push_back(sequence_number);
    sequence_number = sequence_number + 1'b1;
  endtask

  task automatic data_prb(input int frame_number, slot, symbol, layer, prb, input bit first, last);
    logic [8:0]        sample [24];     // I0, Q0, I1, Q1, ...
    logic [215:0]      mantissa;
    logic [7:0]        exponent_byte;
    dl_pkg::sec_beat_t beat;

    exponent_byte = 8'($urandom);
    frame_bytes.push_back(exponent_byte);
    mantissa = '0;
    for (int k = 0; k < 24; k++) begin
      sample[k] = 9'($urandom);
      mantissa  = {mantissa[206:0], sample[k]};
    end
    for (int b = 0; b < 27; b++) frame_bytes.push_back(mantissa[215 - 8*b -: 8]);

    for (int w = 0; w < 6; w++) begin
      beat          = '0;
      beat.kind     = 1'b0;
      beat.first    = first && w == 0;
      beat.last     = last && w == 5;
      beat.frame    = 8'(frame_number);
      beat.slot     = 5'(slot);
      beat.symbol   = 4'(symbol);
      beat.layer    = 3'(layer);
      beat.prb      = 6'(prb);
      beat.index    = 4'(w);
      beat.exponent = exponent_byte[2:0];
      beat.data     = {sample[4*w], sample[4*w+1], sample[4*w+2], sample[4*w+3]};
      stage_beats.push_back(beat);
    end
  endtask

  task automatic pad_minimum();
    while (frame_bytes.size() < 60) frame_bytes.push_back(8'h00);
  endtask

  task automatic data_section(input int frame_number, slot, symbol, layer, start, count);
    mac_header(16'h88B5);
    section_header(8'h11, 8'(frame_number), 8'(slot), 8'(symbol), 8'(layer), 8'(start), 8'(count));
    for (int p = 0; p < count; p++)
      data_prb(frame_number, slot, symbol, layer, start + p, p == 0, p == count - 1);
    pad_minimum();
  endtask

  task automatic weight_section(input int frame_number, slot, group);
    logic [15:0]       re;
    logic [15:0]       im;
    dl_pkg::sec_beat_t beat;

    mac_header(16'h88B5);
    section_header(8'h12, 8'(frame_number), 8'(slot), 8'd0, 8'(group), 8'd0, 8'd0);
    for (int i = 0; i < 128; i++) begin
      re = 16'($urandom);
      im = 16'($urandom);
      frame_bytes.push_back(re[15:8]);
      frame_bytes.push_back(re[7:0]);
      frame_bytes.push_back(im[15:8]);
      frame_bytes.push_back(im[7:0]);
      beat       = '0;
      beat.kind  = 1'b1;
      beat.first = i == 0;
      beat.last  = i == 127;
      beat.frame = 8'(frame_number);
      beat.slot  = 5'(slot);
      beat.layer = 3'(i % 8);
      beat.prb   = 6'(group);
      beat.index = 4'(i / 8);
      beat.data  = {4'd0, re, im};
      stage_beats.push_back(beat);
    end
  endtask

  task automatic raw_frame(input logic [15:0] ethertype, input int length);
    mac_header(ethertype);
    while (frame_bytes.size() < length) frame_bytes.push_back(8'($urandom));
  endtask

  // Appends the FCS and puts the frame on the line.
  task automatic send(input int preamble = 7, input int gap = 12, input int error_at = -1,
                      input bit corrupt_fcs = 1'b0, input int flip_byte = -1,
                      input bit preamble_error = 1'b0);
    logic [31:0] fcs;
    line_t       symbol;

    fcs = crc32();
    if (corrupt_fcs) fcs[5] = ~fcs[5];
    symbol.dv = 1'b1;
    symbol.er = 1'b0;
    for (int i = 0; i < preamble; i++) begin
      symbol.data = 8'h55;
      symbol.er   = preamble_error && i == 2;
      line_q.push_back(symbol);
    end
    symbol.er = 1'b0;
    symbol.data = 8'hD5;
    line_q.push_back(symbol);
    for (int i = 0; i < frame_bytes.size(); i++) begin
      symbol.data = frame_bytes[i] ^ ((i == flip_byte) ? 8'h10 : 8'h00);
      symbol.er   = i == error_at;
      line_q.push_back(symbol);
    end
    symbol.er = 1'b0;
    for (int i = 0; i < 4; i++) begin
      symbol.data = fcs[8*i +: 8];
      line_q.push_back(symbol);
    end
    idle(gap);
  endtask

  task automatic idle(input int cycles);
    line_t symbol;
    symbol = '0;
    repeat (cycles) line_q.push_back(symbol);
  endtask

  // SCOREBOARD
  logic [$bits(dl_pkg::sec_beat_t)-1:0] expected_beats[$];
  int                expected_size[$];        // beats of each expected section
  bit                expected_may_drop[$];
  bit                expected_may_abort[$];
  int                position = 0;     // beats received of the section in flight
  int                errors   = 0;
  int                dropped  = 0;
  int                received = 0;

  task automatic expect_staged(input bit may_drop = 1'b0, input bit may_abort = 1'b0);
    expected_size.push_back(stage_beats.size());
    expected_may_drop.push_back(may_drop);
    expected_may_abort.push_back(may_abort);
    foreach (stage_beats[i]) expected_beats.push_back(stage_beats[i]);
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, message);
    if (errors == 20) $display("further errors not shown");
  endfunction

  function automatic void pop_expected();
    void'(expected_size.pop_front());
    void'(expected_may_drop.pop_front());
    void'(expected_may_abort.pop_front());
    position = 0;
  endfunction

  function automatic void drop_front();
    repeat (expected_size[0] - position) void'(expected_beats.pop_front());
    pop_expected();
  endfunction

  // Beats of a section that the reset cut off are dropped with it.
  function automatic void cut_section();
    if (position != 0) begin
      if (!expected_may_abort[0]) fail("section cut by reset was not expected to be");
      drop_front();
    end
  endfunction

  int unsigned count_frames_ok;
  int unsigned count_fcs_errors;
  int unsigned count_oversize;
  int unsigned count_overflow;
  int unsigned count_malformed;
  int unsigned count_other_type;
  int unsigned count_aborts;
  int unsigned count_link_down;

  logic              last_valid = 1'b0;
  logic              last_ready = 1'b0;
  logic              last_flush = 1'b0;
  logic              last_abort = 1'b0;
  dl_pkg::sec_beat_t last_beat;

  always @(posedge buf_clk) begin
    if (buf_rst_n) begin
      // KNOWN OUTPUTS
      if ((^{sec_valid, sec_abort, port_up, ev_frames_ok, ev_fcs_errors, ev_oversize_frames, ev_fifo_overflow,
             ev_malformed, ev_other_type, ev_section_abort, ev_link_down}) === 1'bx)
        fail($sformatf("unknown control output out of reset: %b", {sec_valid, sec_abort, port_up,
             ev_frames_ok, ev_fcs_errors, ev_oversize_frames, ev_fifo_overflow, ev_malformed, ev_other_type,
             ev_section_abort, ev_link_down}));
      if (sec_valid && (^sec_beat) === 1'bx) fail("unknown beat");

      // HANDSHAKE RULES
      if (last_valid && !last_ready && !last_flush && !(sec_valid && sec_beat == last_beat))
        fail("beat withdrawn or changed before it was taken");
      if (sec_abort && (last_abort || sec_valid)) fail("sec_abort longer than one cycle or with a beat");

      // BEATS
      if (sec_valid && sec_ready) begin
        if (position == 0)
          while (expected_size.size() != 0 && expected_may_drop[0] && expected_beats[0] != sec_beat) begin
            drop_front();
            dropped++;
          end
        if (expected_size.size() == 0) begin
          fail($sformatf("unexpected beat prb %0d index %0d", sec_beat.prb, sec_beat.index));
        end else begin
          if (sec_beat != expected_beats[0])
            fail($sformatf("beat %0d: got %h expected %h", position, sec_beat, expected_beats[0]));
          void'(expected_beats.pop_front());
          position++;
          if (position == expected_size[0]) begin
            pop_expected();
            received++;
          end
        end
      end

      if (sec_abort) begin
        count_aborts++;
        if (position == 0 || !expected_may_abort[0]) fail("unexpected sec_abort");
        else drop_front();
      end

      // EVENTS
      if (ev_frames_ok)     count_frames_ok++;
      if (ev_fcs_errors)    count_fcs_errors++;
      if (ev_oversize_frames) count_oversize++;
      if (ev_fifo_overflow) count_overflow++;
      if (ev_malformed)     count_malformed++;
      if (ev_other_type)    count_other_type++;
      if (ev_link_down)     count_link_down++;
      if (ev_section_abort != sec_abort) fail("section_abort event differs from sec_abort");
    end
    last_valid = sec_valid && buf_rst_n;
    last_ready = sec_ready;
    last_flush = dut.u_fifo.flush;
    last_abort = sec_abort;
    last_beat  = sec_beat;
  end

  // READY PATTERN
  int ready_percent = 100;

  always @(posedge buf_clk)
    sec_ready <= ($urandom % 100) < ready_percent;

  // FIFO OCCUPANCY
  int peak_words = 0;

  always @(posedge phy_rxc) begin
    int used;
    used = int'(dut.u_mac.wr_ptr - dut.u_mac.rd_bin);
    if (used > peak_words) peak_words = used;
  end

  // TEST SEQUENCING
  int passed = 0;
  int failed = 0;
  int test_errors;
  string test_name;

  int unsigned base_frames_ok, base_fcs, base_overflow, base_malformed, base_other, base_aborts, base_link_down;
  int unsigned base_oversize;

  task automatic begin_test(input string name);
    test_name       = name;
    test_errors     = errors;
    base_frames_ok  = count_frames_ok;
    base_fcs        = count_fcs_errors;
    base_oversize   = count_oversize;
    base_overflow   = count_overflow;
    base_malformed  = count_malformed;
    base_other      = count_other_type;
    base_aborts     = count_aborts;
    base_link_down  = count_link_down;
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s", test_name);
    end
  endtask

  task automatic check_events(input int frames_ok, fcs, overflow, malformed, other, aborts, input int oversize = 0);
    if (count_frames_ok - base_frames_ok != frames_ok)
      fail($sformatf("frames_ok %0d, expected %0d", count_frames_ok - base_frames_ok, frames_ok));
    if (count_fcs_errors - base_fcs != fcs)
      fail($sformatf("fcs_errors %0d, expected %0d", count_fcs_errors - base_fcs, fcs));
    if (count_overflow - base_overflow != overflow)
      fail($sformatf("fifo_overflow %0d, expected %0d", count_overflow - base_overflow, overflow));
    if (count_malformed - base_malformed != malformed)
      fail($sformatf("malformed %0d, expected %0d", count_malformed - base_malformed, malformed));
    if (count_other_type - base_other != other)
      fail($sformatf("other_type %0d, expected %0d", count_other_type - base_other, other));
    if (count_aborts - base_aborts != aborts)
      fail($sformatf("section aborts %0d, expected %0d", count_aborts - base_aborts, aborts));
    if (count_oversize - base_oversize != oversize)
      fail($sformatf("oversize frames %0d, expected %0d", count_oversize - base_oversize, oversize));
  endtask

  task automatic line_quiet();
    while (line_q.size() != 0) @(posedge phy_rxc or posedge buf_clk);
  endtask

  // Waits until the line is quiet and every expected section has left the unit.
  task automatic drain();
    int quiet;
    line_quiet();
    quiet = 0;
    while (quiet < 400) begin
      @(posedge buf_clk);
      if (sec_valid || dut.word_valid) quiet = 0;
      else quiet++;
    end
    while (expected_size.size() != 0) begin
      if (!expected_may_drop[0]) begin
        fail($sformatf("%0d expected sections never arrived", expected_size.size()));
        expected_size.delete();
        expected_may_drop.delete();
        expected_may_abort.delete();
        expected_beats.delete();
      end else begin
        drop_front();
        dropped++;
      end
    end
    position = 0;
  endtask

  task automatic pulse_buf_reset(input real low_time);
    buf_rst_n = 1'b0;
    cut_section();
    #(low_time);
    @(posedge buf_clk);
    #0.2 buf_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_good_sections();
    begin_test("good data and weight sections, random ready");
    ready_percent = 70;
    data_section(3, 4, 5, 6, 0, 1);    send(); expect_staged();
    data_section(255, 19, 13, 7, 54, 2); send(); expect_staged();
    data_section(0, 0, 0, 0, 10, 13);  send(.preamble(1)); expect_staged();
    data_section(17, 2, 9, 3, 0, MAX_COUNT); send(); expect_staged();
    weight_section(8, 11, 0);          send(); expect_staged();
    weight_section(9, 19, NGROUP - 1); send(.preamble(0)); expect_staged();
    data_section(1, 1, 1, 1, NPRB - 1, 1); send(); expect_staged();
    for (int i = 0; i < 6; i++) begin
      int start, count;
      start = $urandom % NPRB;
      count = 1 + $urandom % ((NPRB - start < MAX_COUNT) ? NPRB - start : MAX_COUNT);
      data_section($urandom % 256, $urandom % 20, $urandom % 14, $urandom % 8, start, count);
      send();
      expect_staged();
    end
    drain();
    check_events(13, 0, 0, 0, 0, 0);
    end_test();
  endtask

  task automatic test_mac_errors();
    begin_test("bad FCS, RX_ER, runts, oversize and preamble errors");
    ready_percent = 70;
    data_section(1, 2, 3, 4, 5, 6);  send(.corrupt_fcs(1));
    data_section(1, 2, 3, 4, 5, 6);  send(.flip_byte(30));
    data_section(1, 2, 3, 4, 5, 6);  send(.error_at(100));
    raw_frame(16'h88B5, 36);  send();                 // 40 bytes on the wire
    raw_frame(16'h88B5, 59);  send();                 // 63 bytes
    raw_frame(16'h88B5, 1515); send();                // 1,519 bytes
    raw_frame(16'h88B5, 2100); send();
    raw_frame(16'h0800, 1514); send();                // 1,518 bytes, largest accepted
    data_section(2, 2, 2, 2, 0, 3); send();           // good, among the errors
    expect_staged();

    // RX_ER IN THE PREAMBLE, THEN A CARRIER WITHOUT A START OF FRAME
    data_section(1, 2, 3, 4, 5, 6);  send(.preamble_error(1'b1));
    begin
      line_t symbol;
      symbol.dv = 1'b1;
      symbol.er = 1'b0;
      for (int i = 0; i < 20; i++) begin
        symbol.data = 8'($urandom) | 8'h03;          // bit 1 set, so never 0x55 or 0xD5
        line_q.push_back(symbol);
      end
      idle(12);
    end
    drain();
    check_events(2, 5, 0, 0, 1, 0, 2);
    end_test();
  endtask

  task automatic malformed_data(input int b0, slot, symbol, layer, start, count, payload_prbs, extra);
    mac_header(16'h88B5);
    section_header(8'(b0), 8'd7, 8'(slot), 8'(symbol), 8'(layer), 8'(start), 8'(count));
    for (int p = 0; p < payload_prbs; p++) data_prb(7, slot, symbol, layer, p, 1'b0, 1'b0);
    repeat (extra) frame_bytes.push_back(8'hA5);
    pad_minimum();
    send();
  endtask

  task automatic malformed_weight(input int b0, symbol, group, b5, b6, entries);
    mac_header(16'h88B5);
    section_header(8'(b0), 8'd7, 8'd3, 8'(symbol), 8'(group), 8'(b5), 8'(b6));
    repeat (4 * entries) frame_bytes.push_back(8'($urandom));
    send();
  endtask

  task automatic test_malformed();
    begin_test("malformed headers and lengths");
    ready_percent = 70;
    malformed_data(8'h21, 1, 1, 1, 0, 2, 2, 0);      // version 2
    malformed_data(8'h13, 1, 1, 1, 0, 2, 2, 0);      // type 3
    malformed_data(8'h10, 1, 1, 1, 0, 2, 2, 0);      // type 0
    malformed_data(8'h11, 20, 1, 1, 0, 2, 2, 0);     // slot 20
    malformed_data(8'h11, 1, 14, 1, 0, 2, 2, 0);     // symbol 14
    malformed_data(8'h11, 1, 1, 8, 0, 2, 2, 0);      // layer 8
    malformed_data(8'h11, 1, 1, 1, 56, 1, 1, 0);     // start 56
    malformed_data(8'h11, 1, 1, 1, 0, 0, 0, 0);      // count 0
    malformed_data(8'h11, 1, 1, 1, 45, 12, 12, 0);   // start + count 57
    malformed_data(8'h11, 1, 1, 1, 4, 53, 53, 0);    // 53 PRBs from 4, start + count 57
    malformed_data(8'h11, 1, 1, 1, 0, 3, 2, 0);      // one PRB short
    malformed_data(8'h11, 1, 1, 1, 0, 3, 3, 4);      // four bytes too many
    malformed_data(8'h11, 1, 1, 1, 0, 1, 1, 14);     // padded to 50 bytes, not 46
    malformed_weight(8'h12, 0, 14, 0, 0, 128);       // group 14
    malformed_weight(8'h12, 1, 2, 0, 0, 128);        // symbol byte set
    malformed_weight(8'h12, 0, 2, 1, 0, 128);
    malformed_weight(8'h12, 0, 2, 0, 1, 128);
    malformed_weight(8'h12, 0, 2, 0, 0, 127);        // one entry short
    malformed_weight(8'h02, 0, 2, 0, 0, 128);        // version 0
    data_section(4, 4, 4, 4, 4, 4); send(); expect_staged();
    drain();
    check_events(20, 0, 0, 19, 0, 0);
    end_test();
  endtask

  task automatic frame_size(input int bytes);
    if (frame_bytes.size() + 4 != bytes)
      fail($sformatf("testbench built a %0d-byte frame, meant %0d", frame_bytes.size() + 4, bytes));
  endtask

  task automatic test_carrier_limits();
    begin_test("largest sections and frames of the carrier");
    ready_percent = 70;
    data_section(5, 6, 7, 2, 0, MAX_COUNT);
    frame_size(1510);
    send();
    expect_staged();
    data_section(5, 6, 7, 3, NPRB - MAX_COUNT, MAX_COUNT);
    send();
    expect_staged();
    malformed_data(8'h11, 6, 7, 4, NPRB - MAX_COUNT + 1, MAX_COUNT, MAX_COUNT, 0);   // start + count 57
    malformed_data(8'h11, 6, 7, 4, NPRB - 1, 2, 2, 0);                             // PRBs 55 and 56

    // Good headers in frames over 1,518 bytes, dropped by the MAC before the parser. The second
    // has a bad FCS as well and still counts as oversize only.
    data_section(5, 6, 7, 5, 0, MAX_COUNT);
    repeat (9) frame_bytes.push_back(8'h5A);
    frame_size(1519);
    send();
    data_section(5, 6, 7, 6, 0, MAX_COUNT + 1);
    frame_size(1538);
    send(.corrupt_fcs(1'b1));

    weight_section(5, 6, NGROUP - 1); send(); expect_staged();
    data_section(5, 6, 7, 7, NPRB - 4, 4); send(); expect_staged();
    drain();
    check_events(6, 0, 0, 2, 0, 0, 2);
    end_test();
  endtask

  // The carrier changes only while the buffer domain is held, as in a carrier change.
  task automatic set_carrier(input int prbs);
    line_quiet();
    drain();
    buf_rst_n = 1'b0;
    carrier   = dl_pkg::carrier_tables(6'(prbs));
    #200;
    @(posedge buf_clk);
    #0.2 buf_rst_n = 1'b1;
    wait (port_up);
  endtask

  task automatic test_narrow_carriers();
    begin_test("carrier of 38 PRBs, last group of two");
    ready_percent = 70;
    set_carrier(38);
    data_section(6, 2, 3, 0, 0, 38);  send(); expect_staged();
    data_section(6, 2, 3, 1, 37, 1);  send(); expect_staged();
    malformed_data(8'h11, 2, 3, 2, 37, 2, 2, 0);   // PRB 38
    malformed_data(8'h11, 2, 3, 2, 38, 1, 1, 0);
    weight_section(6, 2, 9);          send(); expect_staged();
    malformed_weight(8'h12, 0, 10, 0, 0, 128);
    drain();
    check_events(6, 0, 0, 3, 0, 0);
    end_test();

    begin_test("carrier of 1 PRB");
    set_carrier(1);
    data_section(6, 3, 0, 4, 0, 1);   send(); expect_staged();
    malformed_data(8'h11, 3, 0, 4, 0, 2, 2, 0);
    malformed_data(8'h11, 3, 0, 4, 1, 1, 1, 0);
    weight_section(6, 3, 0);          send(); expect_staged();
    malformed_weight(8'h12, 0, 1, 0, 0, 128);
    drain();
    check_events(5, 0, 0, 3, 0, 0);
    end_test();

    begin_test("carrier of 53 PRBs, last group of one");
    set_carrier(53);
    data_section(6, 4, 1, 5, 0, MAX_COUNT); send(); expect_staged();
    data_section(6, 4, 1, 6, 52, 1);  send(); expect_staged();
    malformed_data(8'h11, 4, 1, 7, 53, 1, 1, 0);
    malformed_data(8'h11, 4, 1, 7, 1, MAX_COUNT, MAX_COUNT, 0);   // PRB 53
    weight_section(6, 4, 13);         send(); expect_staged();
    drain();
    check_events(5, 0, 0, 2, 0, 0);
    end_test();

    begin_test("carrier of 56 PRBs again");
    set_carrier(NPRB);
    data_section(6, 5, 2, 0, NPRB - 3, 3); send(); expect_staged();
    weight_section(6, 5, NGROUP - 1); send(); expect_staged();
    drain();
    check_events(2, 0, 0, 0, 0, 0);
    end_test();
  endtask

  task automatic test_other_type();
    begin_test("other EtherType");
    raw_frame(16'h0800, 60); send();
    mac_header(16'h8100);
    frame_bytes.push_back(8'h00);
    frame_bytes.push_back(8'h05);
    frame_bytes.push_back(8'h88);
    frame_bytes.push_back(8'hB5);
    section_header(8'h11, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd1);
    repeat (28) frame_bytes.push_back(8'h11);
    pad_minimum();
    send();
    raw_frame(16'h88B4, 100); send();
    drain();
    check_events(3, 0, 0, 0, 3, 0);
    end_test();
  endtask

  task automatic test_full_rate();
    begin_test("back-to-back frames at line rate");
    ready_percent = 100;
    peak_words = 0;
    for (int i = 0; i < 24; i++) begin
      if (i % 6 == 5) weight_section(i, 3, i % NGROUP);
      else            data_section(i, 3, i % 14, i % 8, i % 4, MAX_COUNT);
      send();
      expect_staged();
    end
    for (int i = 0; i < 60; i++) begin
      data_section(i, 5, 6, i % 8, i % NPRB, 1);
      send();
      expect_staged();
    end
    drain();
    check_events(84, 0, 0, 0, 0, 0);
    $display("     peak FIFO occupancy %0d of 2048 words", peak_words);
    end_test();

    begin_test("back-to-back frames with 60% ready");
    ready_percent = 60;
    peak_words = 0;
    for (int i = 0; i < 12; i++) begin
      data_section(i, 7, i % 14, i % 8, 0, MAX_COUNT);
      send();
      expect_staged();
    end
    drain();
    check_events(12, 0, 0, 0, 0, 0);
    $display("     peak FIFO occupancy %0d of 2048 words", peak_words);
    end_test();
  endtask

  task automatic test_overflow();
    begin_test("FIFO overflow drops whole frames");
    ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      data_section(i, 9, 1, i, 0, MAX_COUNT);
      send();
      if (i < 5) expect_staged();
    end
    line_quiet();
    #2000;
    ready_percent = 100;
    data_section(8, 9, 2, 0, 0, MAX_COUNT); send(); expect_staged();
    data_section(9, 9, 2, 1, 0, 2);  send(); expect_staged();
    drain();
    check_events(7, 0, 3, 0, 0, 0);
    end_test();

    begin_test("frame length queue overflow");
    ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      data_section(i, 10, 1, i % 8, i, 1);
      send();
      expect_staged(.may_drop(1'b1));
    end
    line_quiet();
    #2000;
    ready_percent = 100;
    begin
      int dropped_before;
      int received_before;
      dropped_before  = dropped;
      received_before = received;
      drain();
      if (count_overflow - base_overflow == 0) fail("no overflow seen");
      if (dropped - dropped_before != count_overflow - base_overflow)
        fail($sformatf("%0d frames missing, %0d overflow events", dropped - dropped_before,
                       count_overflow - base_overflow));
      if (received - received_before < 32) fail("fewer than 32 frames kept");
      $display("     %0d kept, %0d dropped", received - received_before, dropped - dropped_before);
    end
    end_test();
  endtask

  task automatic test_rx_reset();
    begin_test("receive reset under a section, frame in the first cycle after");
    ready_percent = 100;
    data_section(20, 4, 4, 4, 0, MAX_COUNT); send(); expect_staged(.may_drop(1'b1), .may_abort(1'b1));
    data_section(21, 4, 4, 5, 0, MAX_COUNT); send(); expect_staged(.may_drop(1'b1));
    wait (position >= 50);
    #3;
    rx_arst_n = 1'b0;
    #13000;
    line_q.delete();
    @(posedge phy_rxc);
    #0.5 rx_arst_n = 1'b1;
    data_section(22, 4, 4, 6, 0, 2); send(); expect_staged();
    drain();
    check_events(2, 0, 0, 0, 0, 1);
    end_test();

    begin_test("receive reset glitch, frame right behind it");
    ready_percent = 100;
    data_section(23, 4, 5, 0, 0, 4); send(); expect_staged();
    drain();
    @(posedge phy_rxc);
    #1 rx_arst_n = 1'b0;
    #1 rx_arst_n = 1'b1;
    data_section(24, 4, 5, 1, 0, 4); send(); expect_staged();
    data_section(25, 4, 5, 2, 0, 4); send(); expect_staged();
    drain();
    check_events(3, 0, 0, 0, 0, 0);
    end_test();

    begin_test("receive reset while sections wait in the FIFO");
    ready_percent = 0;
    for (int i = 0; i < 3; i++) begin
      data_section(26, 4, 6, i, 0, 30);
      send();
      expect_staged(.may_drop(1'b1), .may_abort(1'b1));
    end
    line_quiet();
    #500;
    rx_arst_n = 1'b0;
    #200;
    rx_arst_n = 1'b1;
    #300;
    ready_percent = 100;
    data_section(27, 4, 6, 3, 0, 3); send(); expect_staged();
    drain();
    check_events(2, 0, 0, 0, 0, 0);
    end_test();
  endtask

  task automatic test_buf_reset();
    begin_test("buffer reset under a section, frame in the first cycle after");
    ready_percent = 100;
    data_section(30, 6, 4, 4, 0, MAX_COUNT); send(); expect_staged(.may_drop(1'b1), .may_abort(1'b1));
    data_section(31, 6, 4, 5, 0, MAX_COUNT); send(); expect_staged(.may_drop(1'b1));
    wait (position >= 80);
    #2.3;
    pulse_buf_reset(13000.0);
    line_q.delete();
    @(posedge phy_rxc);
    data_section(32, 6, 4, 6, 0, 2); send(); expect_staged();
    drain();
    check_events(2, 0, 0, 0, 0, 0);
    if (port_up !== 1'b1) fail("port not up again");
    end_test();
  endtask

  task automatic test_port_monitor();
    begin_test("in-band link status");
    link_up = 1'b0;
    #2000;
    if (port_up !== 1'b0) fail("port_up still high with link down");
    if (count_link_down - base_link_down != 1) fail("expected one link_down event");
    link_up = 1'b1;
    #2000;
    if (port_up !== 1'b1) fail("port_up low with link up");
    end_test();

    begin_test("receive clock stopped");
    rxc_stopped = 1'b1;
    #4000;
    if (port_up !== 1'b1) fail("port_up dropped before the timeout");
    #6000;
    if (port_up !== 1'b0) fail("port_up high with the clock stopped");
    rxc_stopped = 1'b0;
    #2000;
    if (port_up !== 1'b1) fail("port_up low after the clock returned");
    if (count_link_down - base_link_down != 1) fail("expected one link_down event");
    end_test();

    begin_test("receive clock stopped in mid-frame");
    ready_percent = 100;
    data_section(40, 8, 8, 0, 0, 20); send();
    while (line_q.size() >= 200) @(posedge buf_clk);
    rxc_stopped = 1'b1;
    #8000;
    line_q.delete();
    idle(12);
    rxc_stopped = 1'b0;
    data_section(41, 8, 8, 1, 0, 2); send(); expect_staged();
    drain();
    check_events(1, 1, 0, 0, 0, 0);
    if (count_link_down - base_link_down != 1) fail("expected one link_down event");
    end_test();
  endtask

  // MAIN
  initial begin
    sec_ready = 1'b0;
    begin
      string text;
      text = "123456789";
      for (int i = 0; i < text.len(); i++) frame_bytes.push_back(text[i]);
      if (crc32() != 32'hCBF43926) begin
        $display("ERROR testbench CRC-32 fails its check value");
        $fatal(1);
      end
    end

    begin_test("start-up");
    #100;
    rx_arst_n = 1'b1;
    @(posedge buf_clk);
    #0.2 buf_rst_n = 1'b1;
    wait (port_up);
    end_test();

    test_good_sections();
    test_mac_errors();
    test_malformed();
    test_carrier_limits();
    test_narrow_carriers();
    test_other_type();
    test_full_rate();
    test_overflow();
    test_rx_reset();
    test_buf_reset();
    test_port_monitor();

    if (errors != 0 && failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) $fatal(1, "rx_port testbench failed");
    $finish;
  end

  initial begin
    #30ms;
    $display("ERROR time-out");
    $fatal(1, "rx_port testbench timed out");
  end

endmodule
