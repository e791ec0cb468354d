// Unit testbench of the host block, its resets and the clock tree models.
`timescale 1ps / 1ps
module tb_host;

  localparam logic [31:0] NO_DATA = 32'hDEADDEAD;

  // SETTINGS
  int  seed        = 1;
  bit  right_late  = 1'b0;          // sclk_r expected one edge clock after word_clk
  real spi_half_ps = 50000.0;       // 10 MHz

  // CLOCK SOURCES
  bit   xtal_run = 1'b1;
  bit   ref_run  = 1'b1;
  logic clk_25m  = 1'b0;
  logic ref_clk  = 1'b0;
  logic [3:0] rx_clk = '0;

  initial forever begin
    #20000;
    if (xtal_run) clk_25m = ~clk_25m;
  end

  // The reference runs on a real-valued schedule so its 30.72 MHz does not drift.
  initial begin
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + 1.0e6 / 30.72 / 2.0;
      #(next_edge - $realtime);
      if (ref_run) ref_clk = ~ref_clk;
    end
  end

  // The receive clocks only run where a test needs their resets to move.
  bit rx_run = 1'b1;

  for (genvar n = 0; n < 4; n++) begin : g_rx
    initial forever begin
      if (!rx_run) wait (rx_run);
      #(4000 + n);
      rx_clk[n] = ~rx_clk[n];
    end
  end

  // CLOCK TREE
  logic ctl_clk, pll_a_lock, pll_b_lock;
  logic buf_clk_pll, edge_left, edge_right, word_clk, sclk_r;
  logic divider_reset;

  clock_tree u_clocks (
    .clk_25m        (clk_25m),
    .ref_clk        (ref_clk),
    .divider_reset  (divider_reset),
    .ctl_clk        (ctl_clk),
    .pll_a_lock     (pll_a_lock),
    .buf_clk        (buf_clk_pll),
    .edge_clk_left  (edge_left),
    .edge_clk_right (edge_right),
    .word_clk       (word_clk),
    .sclk_r         (sclk_r),
    .pll_b_lock     (pll_b_lock)
  );

  // The buffer clock can be stopped, without a reset, to make an access go unanswered.
  bit   buf_clk_run  = 1'b1;
  logic buf_clk_gate = 1'b1;
  logic buf_clk;

  always @(negedge buf_clk_pll) buf_clk_gate <= buf_clk_run;
  assign buf_clk = buf_clk_pll & buf_clk_gate;

  // RESETS
  // The testbench can hold the buffer or word domain on top of reset_ctl, released through a
  // reset_sync on the domain clock like every other reset.
  logic [5:0] domain_reset;
  logic       ref_lost;
  logic       ctl_rst_n, sclk_r_rst_n, timebase_rst_n;
  logic [3:0] rx_rst_n;
  logic       buf_rst_gen_n, word_rst_gen_n, buf_tb_rst_n, word_tb_rst_n;
  logic       buf_rst_n, word_rst_n;
  bit         buf_hold  = 1'b0;
  bit         word_hold = 1'b0;
  logic       carrier_hold;
  logic       buf_path_rst_n, word_path_rst_n;
  dl_pkg::carrier_t buf_carrier, word_carrier;

  reset_ctl u_reset (
    .ctl_clk        (ctl_clk),
    .pll_a_lock     (pll_a_lock),
    .pll_b_lock     (pll_b_lock),
    .ref_lost       (ref_lost),
    .domain_reset   (domain_reset),
    .carrier_hold   (carrier_hold),
    .rx_clk         (rx_clk),
    .buf_clk        (buf_clk),
    .word_clk       (word_clk),
    .sclk_r         (sclk_r),
    .ctl_rst_n      (ctl_rst_n),
    .rx_rst_n       (rx_rst_n),
    .buf_rst_n      (buf_rst_gen_n),
    .buf_path_rst_n (buf_path_rst_n),
    .word_rst_n     (word_rst_gen_n),
    .word_path_rst_n (word_path_rst_n),
    .sclk_r_rst_n   (sclk_r_rst_n),
    .timebase_rst_n (timebase_rst_n),
    .divider_reset  (divider_reset)
  );

  reset_sync u_tb_buf  (.clk(buf_clk),  .arst_n(!buf_hold),  .rst_n(buf_tb_rst_n));
  reset_sync u_tb_word (.clk(word_clk), .arst_n(!word_hold), .rst_n(word_tb_rst_n));

  assign buf_rst_n  = buf_rst_gen_n & buf_tb_rst_n;
  assign word_rst_n = word_rst_gen_n & word_tb_rst_n;

  // DUT
  logic host_sclk = 1'b0;
  logic host_cs_n = 1'b1;
  logic host_mosi = 1'b0;
  logic host_miso, host_miso_oe, host_irq_n, phy_reset_n;
  logic phy_mdc, phy_mdio_out, phy_mdio_oe, phy_mdio_in;
  logic flash_cs_n, flash_mosi;
  logic flash_miso = 1'b0;

  logic [43:0] buf_events  = '0;
  logic [16:0] word_events = '0;
  logic [3:0]  port_up      = '0;
  logic        buf_time_valid = 1'b0;
  logic [7:0]  sched_symbol = '0;
  logic        frame_loaded = 1'b0;
  logic        time_valid   = 1'b0;
  logic [7:0]  time_frame   = '0;
  logic [4:0]  time_slot    = '0;
  logic [3:0]  time_symbol  = '0;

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
    .rx_rst_n          (rx_rst_n),
    .ref_clk           (ref_clk),
    .pll_a_lock        (pll_a_lock),
    .pll_b_lock        (pll_b_lock),
    .domain_reset      (domain_reset),
    .ref_lost          (ref_lost),
    .carrier_hold      (carrier_hold),
    .buf_carrier       (buf_carrier),
    .word_carrier      (word_carrier),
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
    .phy_mdio_in       (phy_mdio_in),
    .flash_cs_n        (flash_cs_n),
    .flash_mosi        (flash_mosi),
    .flash_miso        (flash_miso),
    .accept_sections   (accept_sections),
    .port_enable       (port_enable),
    .window_depth      (window_depth),
    .deadline_trim     (deadline_trim),
    .port_up           (port_up),
    .buf_time_valid    (buf_time_valid),
    .sched_symbol      (sched_symbol),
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
    .frame_loaded      (frame_loaded),
    .time_valid        (time_valid),
    .time_frame        (time_frame),
    .time_slot         (time_slot),
    .time_symbol       (time_symbol),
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

  // SPI MASTER
  // Mode 0. MISO is taken exactly at each rising edge. The check below asks MISO to have been
  // steady for 20 ns before that edge, which leaves room for pad and board delays.
  wire  miso_pin = host_miso_oe ? host_miso : 1'bz;
  real  miso_changed = 0.0;
  int   miso_setup_errors = 0;

  always @(miso_pin) miso_changed = $realtime;

  task automatic spi_transfer(input int bits, input logic [71:0] tx, output logic [71:0] rx);
    rx = '0;
    host_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      host_mosi = tx[71 - i];
      #(spi_half_ps);
      host_sclk = 1'b1;
      rx[71 - i] = miso_pin;
      if (i >= 32 && $realtime - miso_changed < 20000.0) miso_setup_errors++;
      #(spi_half_ps);
      host_sclk = 1'b0;
    end
    #(spi_half_ps);
    host_cs_n = 1'b1;
    host_mosi = 1'b0;
    #(2.0 * spi_half_ps);
  endtask

  // Time of rising edge i of a transaction whose CS falls at start
  function automatic real spi_edge(input real start, input int i);
    return start + spi_half_ps * (2 * i + 1);
  endfunction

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

  // REGISTER MODEL
  logic [7:0]  m_buf_control;
  logic [3:0]  m_window_depth;
  logic [15:0] m_deadline_trim;
  logic        m_word_control;
  logic [15:0] m_output_offset;
  logic [4:0]  m_precode_shift;
  logic [8:0]  m_frame_load;
  logic [5:0]  m_domain_reset;
  logic [4:0]  m_irq_enable;
  logic        m_phy_control;
  logic [31:0] m_mdio_command;
  logic [31:0] m_mdio_status;
  logic        m_flash_select;
  logic [5:0]  m_carrier = 6'd56;
  longint      m_buf_count  [44];
  longint      m_word_count [17];
  logic [31:0] m_shadow [512];

  function automatic void model_reset_buf();
    m_buf_control   = 8'hF1;
    m_window_depth  = 4'd14;
    m_deadline_trim = '0;
    foreach (m_buf_count[i]) m_buf_count[i] = 0;
  endfunction

  function automatic void model_reset_word();
    m_word_control  = 1'b1;
    m_output_offset = 16'd2192;
    m_precode_shift = 5'd15;
    m_frame_load    = '0;
    foreach (m_word_count[i]) m_word_count[i] = 0;
  endfunction

  function automatic void model_reset_ctl();
    m_domain_reset = '0;
    m_irq_enable   = '0;
    m_phy_control  = 1'b0;
    m_mdio_command = '0;
    m_mdio_status  = '0;
    m_flash_select = 1'b0;
  endfunction

  function automatic logic [31:0] sat(input longint value);
    return (value > 64'hFFFFFFFF) ? 32'hFFFFFFFF : value[31:0];
  endfunction

  // Counter index of a far address, or -1
  function automatic int buf_counter(input logic [11:0] a);
    if (a >= 12'h010 && a < 12'h030) return int'(a) - 'h10;
    if (a >= 12'h030 && a < 12'h03C) return int'(a) - 'h30 + 32;
    return -1;
  endfunction

  function automatic int word_counter(input logic [11:0] a);
    if (a >= 12'h010 && a < 12'h020) return int'(a) - 'h10;
    if (a == 12'h020) return 16;
    return -1;
  endfunction

  function automatic logic [31:0] expected(input logic [15:0] addr);
    logic [11:0] a;
    a = addr[11:0];
    case (addr[15:12])
      4'h0:
        case (a)
          12'h000: return 32'h444C5250;
          12'h001: return 32'h00020100;
          12'h003: return 32'(m_domain_reset);
          12'h004: return 32'(m_irq_enable);
          12'h006: return 32'(m_phy_control);
          12'h008: return m_mdio_command;
          12'h009: return m_mdio_status;
          12'h00A: return {18'b0, m_carrier, 2'b0, m_carrier};
          12'h010: return 32'(m_flash_select);
          default: return '0;
        endcase
      4'h1:
        if (buf_counter(a) >= 0) return sat(m_buf_count[buf_counter(a)]);
        else
          case (a)
            12'h000: return 32'(m_buf_control);
            12'h001: return 32'(m_window_depth);
            12'h002: return {{16{m_deadline_trim[15]}}, m_deadline_trim};
            12'h003: return {16'h0, sched_symbol, 3'b0, buf_time_valid, port_up};
            12'h005: return 32'(m_carrier);
            default: return '0;
          endcase
      4'h2:
        if (word_counter(a) >= 0) return sat(m_word_count[word_counter(a)]);
        else
          case (a)
            12'h000: return 32'(m_word_control);
            12'h001: return 32'(m_output_offset);
            12'h002: return 32'(m_precode_shift);
            12'h003: return 32'(m_frame_load);
            12'h004: return {time_valid, 7'b0, time_frame, 3'b0, time_slot, 4'b0, time_symbol};
            12'h006: return 32'(m_carrier);
            default: return '0;
          endcase
      4'h3:
        return (addr[11:9] == 3'b000) ? m_shadow[addr[8:0]] : '0;
      default:
        return '0;
    endcase
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] value);
    logic [11:0] a;
    a = addr[11:0];
    case (addr[15:12])
      4'h0:
        case (a)
          12'h003: m_domain_reset = value[5:0];
          12'h004: m_irq_enable   = {value[4], 3'b000, value[0]};
          12'h006: m_phy_control  = value[0];
          12'h010: m_flash_select = value[0];
          default: ;
        endcase
      4'h1:
        case (a)
          12'h000: m_buf_control   = {value[7:4], 3'b000, value[0]};
          12'h001: m_window_depth  = (value > 14) ? 4'd14 : value[3:0];
          12'h002: m_deadline_trim = value[15:0];
          12'h004: if (value[0]) foreach (m_buf_count[i]) m_buf_count[i] = 0;
          default: ;
        endcase
      4'h2:
        case (a)
          12'h000: m_word_control  = value[0];
          12'h001: m_output_offset = value[15:0];
          12'h002: m_precode_shift = value[4:0];
          12'h003: m_frame_load    = value[8:0];
          12'h005: if (value[0]) foreach (m_word_count[i]) m_word_count[i] = 0;
          default: ;
        endcase
      default: ;
    endcase
  endfunction

  // ACCESS HELPERS
  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    spi_write(addr, value);
    model_write(addr, value);
  endtask

  task automatic read_check(input logic [15:0] addr, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    logic [31:0] want;
    want = expected(addr);
    spi_read(addr, value, status);
    check(status == 8'h00 && value === want,
          $sformatf("%s: read 0x%04h gave 0x%08h status 0x%02h, expected 0x%08h", what, addr, value,
                    status, want));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value, output logic [7:0] status);
    spi_read(addr, value, status);
  endtask

  // EVENTS
  // Pulses are set after a clock edge and counted by the DUT at the next one.
  task automatic pulse_buf(input int index, input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(posedge buf_clk);
      buf_events[index] <= 1'b1;
      m_buf_count[index]++;
      @(posedge buf_clk);
      buf_events[index] <= 1'b0;
      repeat (gap) @(posedge buf_clk);
    end
  endtask

  task automatic pulse_word(input int index, input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(posedge word_clk);
      word_events[index] <= 1'b1;
      m_word_count[index]++;
      @(posedge word_clk);
      word_events[index] <= 1'b0;
      repeat (gap) @(posedge word_clk);
    end
  endtask

  // Every counter pulses on every cycle for a while, the worst case for the scan.
  task automatic burst_all(input int cycles);
    fork
      begin
        @(posedge buf_clk);
        buf_events <= '1;
        repeat (cycles) @(posedge buf_clk);
        buf_events <= '0;
        for (int i = 0; i < 44; i++) m_buf_count[i] += cycles;
      end
      begin
        @(posedge word_clk);
        word_events <= '1;
        repeat (cycles) @(posedge word_clk);
        word_events <= '0;
        for (int i = 0; i < 17; i++) m_word_count[i] += cycles;
      end
    join
  endtask

  task automatic random_events(input int rounds);
    for (int r = 0; r < rounds; r++)
      fork
        pulse_buf(8 * $urandom_range(0, 3) + $urandom_range(0, 7), $urandom_range(1, 5), $urandom_range(0, 3));
        pulse_buf(32 + $urandom_range(0, 11), $urandom_range(1, 5), $urandom_range(0, 3));
        pulse_word($urandom_range(0, 16), $urandom_range(1, 5), $urandom_range(0, 3));
      join
  endtask

  // Events reach the RAM within one scan
  task automatic settle();
    #(2000000);
  endtask

  // FLASH MODEL
  // Mode 0. Each reply byte is the inverse of the byte before it, and the first is 0xA5.
  wire        flash_sck = u_dut.u_flash.u_mclk.MCLK;
  logic [7:0] flash_shift;
  logic [7:0] flash_reply = 8'hA5;
  int         flash_bits  = 0;
  logic [7:0] flash_seen [$];

  always @(negedge flash_cs_n) begin
    flash_bits  = 0;
    flash_reply = 8'hA5;
    flash_miso <= flash_reply[7];
  end

  always @(posedge flash_sck)
    if (!flash_cs_n) begin
      flash_shift = {flash_shift[6:0], flash_mosi};
      flash_bits++;
      if (flash_bits % 8 == 0) begin
        flash_seen.push_back(flash_shift);
        flash_reply = ~flash_shift;
      end
    end

  always @(negedge flash_sck)
    if (!flash_cs_n) flash_miso <= #7000 flash_reply[7 - flash_bits % 8];

  // PHY MODEL
  // Four PHYs share the bus at addresses 1 to 4, and the tests use address 9 for an absent one.
  // A PHY drives each read bit phy_delay_ps after the rising MDC edge, and is held in reset with
  // phy_reset_n.
  localparam int MDC_HALF_PS = 208000;

  logic [31:0] phy_present = 32'h0000_001E;
  int          phy_delay_ps = 20000;
  logic [15:0] phy_regs [32][32];
  logic        phy_oe  = 1'b0;
  logic        phy_out = 1'b1;
  logic        mdio_bus;
  int          mdio_contention = 0;

  assign mdio_bus = phy_mdio_oe ? phy_mdio_out : (phy_oe && phy_reset_n) ? phy_out : 1'b1;

  // input register at the pad, as in dlrp_top
  always @(posedge ctl_clk) phy_mdio_in <= mdio_bus;

  always @(phy_mdio_oe or phy_oe or phy_reset_n)
    if (phy_mdio_oe && phy_oe && phy_reset_n) mdio_contention++;

  initial
    for (int a = 0; a < 32; a++)
      for (int r = 0; r < 32; r++) phy_regs[a][r] = {5'(a), 5'(r), 6'h2A};

  // Delayed drives still pending at a reset land while it is held, so the release clears them.
  always @(posedge phy_reset_n) begin
    phy_oe  = 1'b0;
    phy_out = 1'b1;
  end

  int          phy_state = 0;             // 0 preamble, 1 header, 2 write, 3 read
  int          phy_ones  = 0;
  int          phy_bits  = 0;
  logic [12:0] phy_header;
  logic [17:0] phy_write_bits;
  logic [15:0] phy_read_bits;
  int          phy_frames_stored = 0;

  always @(posedge phy_mdc or negedge phy_reset_n)
    if (!phy_reset_n) begin
      phy_state = 0;
      phy_ones  = 0;
    end else begin
      case (phy_state)
        0:
          if (mdio_bus) phy_ones++;
          else begin
            if (phy_ones >= 32) begin
              phy_state = 1;
              phy_bits  = 0;
            end
            phy_ones = 0;
          end
        1: begin
          phy_header = {phy_header[11:0], mdio_bus};
          phy_bits++;
          if (phy_bits == 13) begin
            phy_bits  = 0;
            phy_state = 0;
            if (phy_header[12] && phy_header[11:10] == 2'b10 && phy_present[phy_header[9:5]]) begin
              phy_state     = 3;
              phy_read_bits = phy_regs[phy_header[9:5]][phy_header[4:0]];
            end else if (phy_header[12] && phy_header[11:10] == 2'b01) begin
              phy_state = 2;
            end
          end
        end
        2: begin
          phy_write_bits = {phy_write_bits[16:0], mdio_bus};
          phy_bits++;
          if (phy_bits == 18) begin
            if (phy_write_bits[17:16] == 2'b10 && phy_present[phy_header[9:5]]) begin
              phy_regs[phy_header[9:5]][phy_header[4:0]] = phy_write_bits[15:0];
              phy_frames_stored++;
            end
            phy_state = 0;
          end
        end
        3: begin
          // rising edges of the first turnaround bit, the second and data bits 15 to 1, then D0
          if (phy_bits == 0) begin
            phy_oe  <= #(phy_delay_ps) 1'b1;
            phy_out <= #(phy_delay_ps) 1'b0;
          end else if (phy_bits <= 16) begin
            phy_out <= #(phy_delay_ps) phy_read_bits[16 - phy_bits];
          end else begin
            phy_oe    <= #(phy_delay_ps) 1'b0;
            phy_out   <= #(phy_delay_ps) 1'b1;
            phy_state = 0;
          end
          phy_bits++;
        end
        default: phy_state = 0;
      endcase
    end

  // MANAGEMENT BUS MONITOR
  // Each frame is recorded from the master's side at the rising MDC edges. The master may change
  // what it drives only on a falling MDC edge, or while MDC is idle at the start of a frame.
  wire  [1:0]  master_drive = phy_mdio_oe ? {1'b1, phy_mdio_out} : 2'b00;
  real         mdc_rise_at = 0.0;
  real         mdc_fall_at = 0.0;
  real         drive_changed_at = 0.0;
  real         busy_rise_at = 0.0;
  int          mdc_rises = 0;
  int          frame_rises = 0;
  logic [63:0] frame_driven;
  logic [63:0] frame_value;
  int          mdc_shape_errors = 0;
  int          launch_errors = 0;
  int          frames_done = 0;
  int          last_rises = 0;
  real         last_length = 0.0;
  logic [63:0] last_driven;
  logic [63:0] last_value;

  function automatic bit near(input real a, input real b);
    return a - b < 10.0 && b - a < 10.0;
  endfunction

  always @(posedge phy_mdc) begin
    if (frame_rises > 0 && !near($realtime - mdc_fall_at, MDC_HALF_PS)) mdc_shape_errors++;
    if ($realtime - drive_changed_at < MDC_HALF_PS - 10.0) launch_errors++;
    if (frame_rises < 64) begin
      frame_driven[63 - frame_rises] = phy_mdio_oe;
      frame_value[63 - frame_rises]  = phy_mdio_out;
    end
    frame_rises++;
    mdc_rises++;
    mdc_rise_at = $realtime;
  end

  always @(negedge phy_mdc) begin
    if (ctl_rst_n && !near($realtime - mdc_rise_at, MDC_HALF_PS)) mdc_shape_errors++;
    mdc_fall_at = $realtime;
  end

  always @(master_drive)
    if (ctl_rst_n) begin
      if (!($realtime == mdc_fall_at || (!phy_mdc && $realtime - mdc_fall_at >= MDC_HALF_PS)))
        launch_errors++;
      if (frame_rises > 0 && $realtime - mdc_rise_at < MDC_HALF_PS - 10.0) launch_errors++;
      drive_changed_at = $realtime;
    end

  always @(posedge u_dut.u_mdio.busy) begin
    busy_rise_at = $realtime;
    frame_rises  = 0;
    frame_driven = '0;
    frame_value  = '0;
  end

  always @(negedge u_dut.u_mdio.busy)
    if (ctl_rst_n) begin
      frames_done++;
      last_rises  = frame_rises;
      last_length = $realtime - busy_rise_at;
      last_driven = frame_driven;
      last_value  = frame_value;
    end

  // CLOCK CHECKS
  // The monitors sleep while watch_clocks is low, to keep the simulation fast.
  bit  watch_clocks = 1'b1;
  real edge_rise_left = 0.0;
  real word_rise      = 0.0;
  int  word_phase_errors = 0;
  int  right_phase_errors = 0;
  int  word_edges = 0;

  always begin
    wait (watch_clocks);
    @(posedge edge_left);
    edge_rise_left = $realtime;
  end

  always begin
    wait (watch_clocks);
    @(posedge word_clk);
    if (watch_clocks) begin
      word_rise = $realtime;
      word_edges++;
      if (word_rise != edge_rise_left) word_phase_errors++;
    end
  end

  // Phase 0 puts sclk_r on word_clk's rising edge, so word_clk is still high 1 ns later.
  // One edge clock late puts it on word_clk's falling edge.
  int sclk_r_checked = 0;

  always begin
    wait (watch_clocks);
    @(posedge sclk_r);
    if (watch_clocks && word_edges > 4 && !divider_reset) begin
      #1000;
      sclk_r_checked++;
      if (word_clk !== !right_late) right_phase_errors++;
    end
  end

  logic [4:0] clocks;

  assign clocks = {sclk_r, word_clk, edge_left, buf_clk, ctl_clk};

  task automatic measure(input int which, input real want_mhz, input string name);
    real first;
    real mhz;
    @(posedge clocks[which]);
    first = $realtime;
    repeat (1000) @(posedge clocks[which]);
    mhz = 1.0e6 / (($realtime - first) / 1000.0);
    check(mhz > want_mhz * 0.99999 && mhz < want_mhz * 1.00001,
          $sformatf("%s at %.5f MHz, expected %.5f", name, mhz, want_mhz));
  endtask


  // TESTS
  real lock_a_time = 0.0;
  real lock_b_time = 0.0;
  int  buf_resets  = 0;

  always @(posedge pll_a_lock) if (lock_a_time == 0.0) lock_a_time = $realtime;
  always @(posedge pll_b_lock) if (lock_b_time == 0.0) lock_b_time = $realtime;
  always @(negedge buf_rst_n) buf_resets++;

  task automatic test_clocks();
    begin_test("clocks");
    wait (ctl_rst_n && buf_rst_n && word_rst_n);
    check(lock_a_time > 5.0e6 && lock_b_time > 5.0e6,
          $sformatf("PLLs locked at %.1f and %.1f us", lock_a_time / 1.0e6, lock_b_time / 1.0e6));
    // The outputs are copied into variables first, because Icarus 13 reports $isunknown of a
    // wide concatenation as true even when every bit is known.
    begin
      logic [25:0] controls;
      logic [55:0] registers;
      controls  = {phy_mdc, phy_mdio_oe, host_miso_oe, host_miso, host_irq_n, phy_reset_n, flash_cs_n,
                   flash_mosi, domain_reset,
                   ref_lost, ctl_rst_n, rx_rst_n, buf_rst_n, word_rst_n, sclk_r_rst_n, timebase_rst_n,
                   divider_reset};
      registers = {accept_sections, port_enable, window_depth, deadline_trim, links_enable,
                   output_offset, precode_shift, frame_load_number, frame_load_arm};
      check(!$isunknown(controls), $sformatf("unknown control output after reset: %b", controls));
      check(!$isunknown(registers), $sformatf("unknown register output after reset: %b", registers));
    end
    measure(0, 125.0, "ctl_clk");
    measure(1, 92.16, "buf_clk");
    measure(2, 245.76, "edge clock");
    measure(3, 122.88, "word_clk");
    measure(4, 122.88, "sclk_r");
    check(word_phase_errors == 0, $sformatf("%0d word_clk edges off the edge clock", word_phase_errors));
    check(sclk_r_checked > 1000 && right_phase_errors == 0,
          $sformatf("sclk_r phase wrong on %0d of %0d edges", right_phase_errors, sclk_r_checked));
    watch_clocks = 1'b0;
    end_test();
  endtask

  logic [15:0] unused [12] = '{16'h000B, 16'h0FFF, 16'h1006, 16'h100F, 16'h103C, 16'h1FFF,
                               16'h2007, 16'h2021, 16'h2FFF, 16'h3200, 16'h4000, 16'hFFFF};

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("registers");
    read_check(16'h0000, "ID");
    read_check(16'h0001, "VERSION");

    port_up        = 4'($urandom);
    buf_time_valid = 1'b1;
    sched_symbol   = 8'($urandom);
    time_valid     = 1'b1;
    time_frame     = 8'($urandom);
    time_slot      = 5'($urandom_range(0, 19));
    time_symbol    = 4'($urandom_range(0, 13));

    for (int r = 0; r < 3; r++) begin
      write_reg(16'h0004, $urandom);
      write_reg(16'h0006, $urandom);
      write_reg(16'h0010, $urandom & 32'hFFFF_FFFE);
      write_reg(16'h1000, $urandom);
      write_reg(16'h1001, $urandom_range(0, 30));
      write_reg(16'h1002, $urandom);
      write_reg(16'h2000, $urandom);
      write_reg(16'h2001, $urandom);
      write_reg(16'h2002, $urandom);
      write_reg(16'h2003, $urandom);
      read_check(16'h0004, "IRQ_ENABLE");
      read_check(16'h0006, "PHY_CONTROL");
      read_check(16'h0010, "FLASH_CONTROL");
      read_check(16'h1000, "BUF_CONTROL");
      read_check(16'h1001, "WINDOW_DEPTH");
      read_check(16'h1002, "DEADLINE_TRIM");
      read_check(16'h1003, "BUF_STATUS");
      read_check(16'h2000, "WORD_CONTROL");
      read_check(16'h2001, "OUTPUT_OFFSET");
      read_check(16'h2002, "PRECODE_SHIFT");
      read_check(16'h2003, "FRAME_LOAD");
      read_check(16'h2004, "TIME_STATUS");
      check(phy_reset_n == m_phy_control, "phy_reset_n pin");
      check(accept_sections == m_buf_control[0] && port_enable == m_buf_control[7:4] &&
            window_depth == m_window_depth && deadline_trim == m_deadline_trim, "buffer outputs");
      check(links_enable == m_word_control && output_offset == m_output_offset &&
            precode_shift == m_precode_shift && {frame_load_arm, frame_load_number} == m_frame_load,
            "word outputs");
    end

    // saturating depth and the sign of the trim
    write_reg(16'h1001, 32'hFFFF_FFFF);
    read_check(16'h1001, "WINDOW_DEPTH above 14");
    write_reg(16'h1002, 32'h0000_8001);
    read_check(16'h1002, "DEADLINE_TRIM negative");

    // read-only registers ignore writes
    spi_write(16'h0000, 32'h1234_5678);
    spi_write(16'h1003, 32'h1234_5678);
    spi_write(16'h2004, 32'h1234_5678);
    read_check(16'h0000, "ID after write");
    read_check(16'h1003, "BUF_STATUS after write");
    read_check(16'h2004, "TIME_STATUS after write");

    // arm cleared by the load
    write_reg(16'h2003, 32'h0000_01A7);
    read_check(16'h2003, "FRAME_LOAD armed");
    @(posedge word_clk) frame_loaded <= 1'b1;
    @(posedge word_clk) frame_loaded <= 1'b0;
    m_frame_load[8] = 1'b0;
    read_check(16'h2003, "FRAME_LOAD after the load");

    // unused addresses
    for (int i = 0; i < 12; i++) begin
      spi_write(unused[i], 32'hFFFF_FFFF);
      read_value(unused[i], value, status);
      check(value == 0 && status == 0, $sformatf("unused 0x%04h reads 0x%08h", unused[i], value));
    end

    // transactions cut short by CS are dropped, and do not disturb the next one
    begin
      logic [71:0] rx;
      spi_transfer(40, {8'h02, 16'h1001, 32'd3, 16'h0}, rx);
      spi_transfer(55, {8'h02, 16'h2001, 32'd99, 16'h0}, rx);
      read_check(16'h1001, "after a write cut short");
      read_check(16'h2001, "after a write cut short by one bit");
      spi_transfer(28, {8'h03, 16'h1000, 48'h0}, rx);
      read_check(16'h2002, "after a read cut short");
    end

    // a command other than read or write is ignored
    begin
      logic [71:0] rx;
      spi_transfer(72, {8'h0B, 16'h1001, 48'h0}, rx);
      check(rx == '0, "unknown command answered");
    end
    check(miso_setup_errors == 0, $sformatf("MISO moved within 20 ns of a rising edge %0d times",
                                            miso_setup_errors));
    end_test();
  endtask

  task automatic check_counters(input string what);
    for (int a = 'h10; a < 'h3C; a++)
      if (buf_counter(12'(a)) >= 0) read_check(16'h1000 + 16'(a), what);
    for (int a = 'h10; a <= 'h20; a++)
      read_check(16'h2000 + 16'(a), what);
  endtask

  task automatic test_counters();
    begin_test("counters");
    random_events(20);
    settle();
    check_counters("random events");

    burst_all(150);
    settle();
    check_counters("every counter on every cycle");

    write_reg(16'h1004, 32'h1);
    write_reg(16'h2005, 32'h1);
    check_counters("after COUNTER_CLEAR");
    random_events(10);
    settle();
    check_counters("events after the clear");

    // Saturation, from a count planted just below the top. The word is written where the scan
    // is far away, with its low count as the scan last saw it.
    begin
      int index;
      index = 35;
      wait (u_dut.u_reg_buf.u_counters.scan == 6'((index + 20) % 44));
      @(negedge buf_clk);
      u_dut.u_reg_buf.u_counters.words[index] = {32'hFFFF_FFF0,
                                                 u_dut.u_reg_buf.u_counters.low[index]};
      m_buf_count[index] = 64'hFFFF_FFF0;
      pulse_buf(index, 40, 0);
      settle();
      read_check(16'h1033, "saturated counter");
    end
    end_test();
  endtask

  // DOMAIN RESET THROUGH THE REGISTER
  task automatic test_domain_reset_register();
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("domain reset by register");
    write_reg(16'h0004, 32'h10);
    write_reg(16'h1001, 32'd3);
    write_reg(16'h2001, 32'd777);
    pulse_buf(40, 5, 1);
    pulse_word(3, 5, 1);
    settle();

    for (int d = 0; d < 2; d++) begin
      logic [15:0] base;
      logic [5:0]  bit_mask;
      base     = d ? 16'h2000 : 16'h1000;
      bit_mask = d ? 6'h20 : 6'h10;
      write_reg(16'h0003, 32'(bit_mask));
      if (d) model_reset_word(); else model_reset_buf();

      read_value(16'h0002, value, status);
      check(value[13:8] == bit_mask && !value[4], $sformatf("STATUS 0x%08h with domain %0d held", value, d));
      read_value(base + 16'h1, value, status);
      check(value == NO_DATA && status == 8'h01, $sformatf("read in reset gave 0x%08h status 0x%02h", value, status));
      spi_write(base + 16'h1, 32'd9);
      read_value(16'h0002, value, status);
      check(value[4], "ACCESS_ERROR after a write in reset");
      check(!host_irq_n, "interrupt for ACCESS_ERROR");
      check(d ? output_offset == 16'd2192 : window_depth == 4'd14, "register output at reset value");
      spi_write(16'h0002, 32'h10);
      read_value(16'h0002, value, status);
      check(!value[4], "ACCESS_ERROR cleared");
      check(host_irq_n, "interrupt cleared");

      write_reg(16'h0003, 32'h0);
      read_check(base + 16'h1, "first read after the release");
      read_check(d ? 16'h2013 : 16'h1038, "counter after the release");
    end

    // receive domains
    rx_run = 1'b1;
    write_reg(16'h0003, 32'h0F);
    read_value(16'h0002, value, status);
    check(value[13:8] == 6'h0F && rx_rst_n == 4'h0, $sformatf("STATUS 0x%08h with receive domains held", value));
    write_reg(16'h0003, 32'h00);
    read_value(16'h0002, value, status);
    check(value[13:8] == 6'h00 && rx_rst_n == 4'hF, $sformatf("STATUS 0x%08h after release", value));
    rx_run = 1'b0;
    write_reg(16'h0004, 32'h0);
    end_test();
  endtask

  // RESET SWEEPS
  // The held domain is released, or a reset is asserted, at an offset from the moment its
  // access goes out: the last address bit of a read, or the last data bit of a write. Offsets
  // run through the window where the sequencer, the handshakes and the domain copy of the
  // reset change state, and every outcome has to be one that the interface allows.
  function automatic void hold(input int d, input bit value);
    if (d) word_hold = value; else buf_hold = value;
  endfunction

  // 5 ns steps over -150 .. +150 ns, then 100 ns steps out to +1.1 us
  function automatic real sweep_offset(input int i);
    if (i < 60) return (-150.0 + 5.0 * i) * 1000.0;
    return (200.0 + 100.0 * (i - 60)) * 1000.0;
  endfunction

  localparam int SWEEP_POINTS = 70;

  task automatic test_release_sweep(input int d);
    logic [15:0] reg_addr;
    logic [31:0] value, reset_value;
    logic [7:0]  status;
    int          served, refused;
    real         start;
    begin_test(d ? "release sweep, word domain" : "release sweep, buffer domain");
    reg_addr    = d ? 16'h2001 : 16'h1001;
    reset_value = d ? 32'd2192 : 32'd14;
    served  = 0;
    refused = 0;

    // reads
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      write_reg(reg_addr, d ? 32'd1234 : 32'd5);
      hold(d, 1'b1);
      if (d) model_reset_word(); else model_reset_buf();
      #(500000);
      start = $realtime + 100000.0;
      fork
        begin
          #(start - $realtime);
          spi_read(reg_addr, value, status);
        end
        begin
          #(spi_edge(start, 23) + sweep_offset(i) - $realtime);
          hold(d, 1'b0);
        end
      join
      if (status == 8'h00 && value == reset_value) served++;
      else if (status == 8'h01 && value == NO_DATA) refused++;
      else check(1'b0, $sformatf("read at %.0f ns gave 0x%08h status 0x%02h", sweep_offset(i) / 1000.0,
                                 value, status));
      read_check(reg_addr, "read after the released one");
    end
    check(served > 0 && refused > 0, $sformatf("reads served %0d, refused %0d", served, refused));

    // writes
    served  = 0;
    refused = 0;
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      hold(d, 1'b1);
      if (d) model_reset_word(); else model_reset_buf();
      #(500000);
      start = $realtime + 100000.0;
      fork
        begin
          #(start - $realtime);
          spi_write(reg_addr, 32'd7);
        end
        begin
          #(spi_edge(start, 55) + sweep_offset(i) - $realtime);
          hold(d, 1'b0);
        end
      join
      read_value(16'h0002, value, status);
      if (value[4]) begin
        refused++;
        spi_write(16'h0002, 32'h10);
      end else begin
        served++;
        model_write(reg_addr, 32'd7);
      end
      read_check(reg_addr, "write either done or refused");
    end
    check(served > 0 && refused > 0, $sformatf("writes served %0d, refused %0d", served, refused));
    end_test();
  endtask

  task automatic test_assert_sweep(input int d);
    logic [15:0] reg_addr;
    logic [31:0] value, old_value, reset_value;
    logic [7:0]  status;
    int          served, refused;
    real         start;
    begin_test(d ? "reset sweep during access, word domain" : "reset sweep during access, buffer domain");
    reg_addr    = d ? 16'h2001 : 16'h1001;
    reset_value = d ? 32'd2192 : 32'd14;
    old_value   = d ? 32'd4321 : 32'd6;
    served  = 0;
    refused = 0;

    // reads: the answer is the value from before the reset, or the refusal
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      write_reg(reg_addr, old_value);
      start = $realtime + 100000.0;
      fork
        begin
          #(start - $realtime);
          spi_read(reg_addr, value, status);
        end
        begin
          #(spi_edge(start, 23) + sweep_offset(i) - $realtime);
          hold(d, 1'b1);
        end
      join
      if (d) model_reset_word(); else model_reset_buf();
      if (status == 8'h00 && value == old_value) served++;
      else if (status == 8'h01 && value == NO_DATA) refused++;
      else check(1'b0, $sformatf("read with reset at %.0f ns gave 0x%08h status 0x%02h",
                                 sweep_offset(i) / 1000.0, value, status));
      #(1000000);
      hold(d, 1'b0);
      #(500000);
      read_check(reg_addr, "read after the reset");
    end
    check(served > 0 && refused > 0, $sformatf("reads served %0d, refused %0d", served, refused));

    // writes: whatever happened before the reset, nothing may land after it
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      start = $realtime + 100000.0;
      fork
        begin
          #(start - $realtime);
          spi_write(reg_addr, 32'd9);
        end
        begin
          #(spi_edge(start, 55) + sweep_offset(i) - $realtime);
          hold(d, 1'b1);
        end
      join
      if (d) model_reset_word(); else model_reset_buf();
      #(2000000);
      hold(d, 1'b0);
      #(500000);
      read_check(reg_addr, "no write lands after the reset");
      spi_write(16'h0002, 32'h10);
    end
    end_test();
  endtask

  // NO ANSWER
  // The buffer clock stops without a reset. The read gives up, the write behind it is refused,
  // and once the clock runs again the late answer is dropped rather than handed to the next read.
  task automatic test_no_answer();
    logic [31:0] value;
    logic [7:0]  status;
    real         start;
    begin_test("no answer");
    write_reg(16'h1001, 32'd4);
    buf_clk_run = 1'b0;
    #(200000);
    read_value(16'h1001, value, status);
    check(value == NO_DATA && status == 8'h02, $sformatf("read gave 0x%08h status 0x%02h", value, status));
    spi_write(16'h1001, 32'd11);
    read_value(16'h0002, value, status);
    check(value[4], "ACCESS_ERROR after the unanswered write");
    spi_write(16'h0002, 32'h10);
    read_check(16'h2001, "word domain still answers");

    // The clock comes back while the next read waits to go out, so the late answer and the
    // new request cross. The new read must get its own register.
    start = $realtime + 100000.0;
    fork
      begin
        #(start - $realtime);
        read_value(16'h1000, value, status);
      end
      begin
        #(spi_edge(start, 23) + 60000.0 - $realtime);
        buf_clk_run = 1'b1;
      end
    join
    check(status == 8'h00 && value == expected(16'h1000),
          $sformatf("read crossing the late answer gave 0x%08h status 0x%02h", value, status));
    read_check(16'h1001, "next read after the clock returns");
    end_test();
  endtask

  // SNAPSHOT AND REFERENCE
  task automatic snapshot_and_wait();
    logic [31:0] value;
    logic [7:0]  status;
    spi_write(16'h0005, 32'h1);
    do begin
      #(20000000);
      read_value(16'h0002, value, status);
    end while (value[5]);
  endtask

  task automatic check_shadow(input string what);
    for (int a = 0; a < 'h40; a++)
      if (a < 5 || buf_counter(12'(a)) >= 0) read_check(16'h3000 + 16'(a), what);
    for (int a = 0; a <= 'h20; a++)
      if (a < 5 || a >= 'h10) read_check(16'h3100 + 16'(a), what);
  endtask

  task automatic test_snapshot_and_reference();
    logic [31:0] value;
    logic [7:0]  status;
    real         lost_at;
    begin_test("snapshot and reference loss");

    random_events(10);
    settle();
    snapshot_and_wait();
    // The snapshot walks the counter ranges only
    for (int i = 'h10; i <= 'h3F; i++) m_shadow[i] = expected(16'h1000 + 16'(i));
    for (int i = 'h10; i <= 'h2F; i++) m_shadow[256 + i] = expected(16'h2000 + 16'(i));
    check_shadow("snapshot");

    // loss
    write_reg(16'h0004, 32'h01);
    ref_run = 1'b0;
    lost_at = $realtime;
    wait (!host_irq_n);
    check($realtime - lost_at < 2.0e6, $sformatf("interrupt %.0f ns after the reference stopped",
                                                 ($realtime - lost_at) / 1000.0));
    #(20000000);
    model_reset_buf();
    model_reset_word();
    read_value(16'h0002, value, status);
    check(value[0] && !value[1] && !value[3] && value[13:12] == 2'b11,
          $sformatf("STATUS 0x%08h with the reference lost", value));
    read_value(16'h1030, value, status);
    check(value == NO_DATA && status == 8'h01, "buffer counter refused while the reference is lost");
    read_value(16'h2020, value, status);
    check(value == NO_DATA && status == 8'h01, "word counter refused while the reference is lost");
    check_shadow("shadow while the reference is lost");
    snapshot_and_wait();
    check_shadow("shadow after a snapshot while the reference is lost");

    // return
    ref_run        = 1'b1;
    word_edges     = 0;
    sclk_r_checked = 0;
    watch_clocks   = 1'b1;
    do begin
      #(100000000);
      read_value(16'h0002, value, status);
    end while (!value[1] && $realtime - lost_at < 6.0e9);
    check(value[1] && value[0] && value[3] && value[13:12] == 2'b00,
          $sformatf("STATUS 0x%08h after the reference returned", value));
    read_value(16'h0007, value, status);
    check(value >= 30718 && value <= 30722, $sformatf("REF_FREQ %0d", value));
    spi_write(16'h0002, 32'h01);
    read_value(16'h0002, value, status);
    check(!value[0] && host_irq_n, "REF_LOST cleared");
    read_check(16'h1001, "buffer register at reset value");
    read_check(16'h2001, "word register at reset value");
    read_check(16'h1030, "buffer counter cleared");
    watch_clocks = 1'b0;
    check(sclk_r_checked > 1000 && right_phase_errors == 0 && word_phase_errors == 0,
          $sformatf("divider phase after the restart: %0d of %0d sclk_r edges and %0d word_clk edges wrong",
                    right_phase_errors, sclk_r_checked, word_phase_errors));
    write_reg(16'h0004, 32'h0);
    end_test();
  endtask

  // FLASH
  task automatic test_flash();
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  sent [3] = '{8'h9F, 8'h12, 8'h34};
    logic [7:0]  reply;
    begin_test("flash window");
    flash_seen.delete();
    write_reg(16'h0010, 32'h1);
    check(!flash_cs_n, "flash selected");
    reply = 8'hA5;
    for (int i = 0; i < 3; i++) begin
      spi_write(16'h0011, 32'(sent[i]));
      do read_value(16'h0010, value, status); while (value[8]);
      read_value(16'h0011, value, status);
      check(value == 32'(reply), $sformatf("byte %0d read back 0x%02h, expected 0x%02h", i, value, reply));
      reply = ~sent[i];
    end
    write_reg(16'h0010, 32'h0);
    check(flash_cs_n, "flash released");
    check(flash_seen.size() == 3 && flash_seen[0] == 8'h9F && flash_seen[1] == 8'h12 &&
          flash_seen[2] == 8'h34, "bytes seen by the flash");
    end_test();
  endtask

  // MANAGEMENT BUS
  function automatic logic [31:0] mdio_word(input bit read, input int phy, input int register,
                                            input logic [15:0] data);
    return {3'b000, read, 2'b00, 5'(phy), 5'(register), data};
  endfunction

  int frames_at_start = 0;

  // Starts a command, with the bits that MDIO_COMMAND ignores set, and checks that it was taken
  task automatic mdio_start(input logic [31:0] command);
    logic [31:0] value;
    logic [7:0]  status;
    frames_at_start = frames_done;
    spi_write(16'h0008, command | 32'hEC00_0000);
    m_mdio_command = command;
    read_value(16'h0009, value, status);
    check(value[0], $sformatf("busy not set by command 0x%08h", command));
    read_check(16'h0008, "MDIO_COMMAND while busy");
  endtask

  // Waits for the command in progress to end, then checks its frame on the bus
  task automatic mdio_finish(input string what);
    logic [31:0] value;
    logic [7:0]  status;
    logic [63:0] want_value;
    logic [63:0] want_driven;
    bit          read;
    do read_value(16'h0009, value, status); while (value[0] && status == 8'h00);
    read = m_mdio_command[28];
    want_value  = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, m_mdio_command[25:16], 2'b10,
                   m_mdio_command[15:0]};
    want_driven = read ? {{46{1'b1}}, 18'h0} : '1;
    check(frames_done == frames_at_start + 1,
          $sformatf("%s: %0d frames ended", what, frames_done - frames_at_start));
    check(last_rises == 64, $sformatf("%s: %0d MDC periods", what, last_rises));
    check(last_length > 26.624e6 - 100.0 && last_length < 26.624e6 + 100.0,
          $sformatf("%s: busy for %.1f ns", what, last_length / 1000.0));
    check(last_driven == want_driven && (last_value & want_driven) == (want_value & want_driven),
          $sformatf("%s: frame %b driven %b", what, last_value, last_driven));
    check(!phy_mdc && !phy_mdio_oe, $sformatf("%s: bus not idle after the frame", what));
    check(mdio_contention == 0 && mdc_shape_errors == 0 && launch_errors == 0,
          $sformatf("%s: %0d contentions, %0d MDC edges off 208 ns, %0d launches off a falling edge",
                    what, mdio_contention, mdc_shape_errors, launch_errors));
  endtask

  task automatic mdio_write(input int phy, input int register, input logic [15:0] data, input string what);
    mdio_start(mdio_word(0, phy, register, data));
    mdio_finish(what);
    m_mdio_status[1] = 1'b0;
    read_check(16'h0009, {what, ": MDIO_STATUS"});
  endtask

  // A PHY that answers gives its register, any other address the pull-up
  task automatic mdio_read(input int phy, input int register, input string what);
    bit answered;
    mdio_start(mdio_word(1, phy, register, 16'h0));
    answered = phy_present[phy] && phy_reset_n;
    mdio_finish(what);
    m_mdio_status[31:16] = answered ? phy_regs[phy][register] : 16'hFFFF;
    m_mdio_status[1]     = !answered;
    read_check(16'h0009, {what, ": MDIO_STATUS"});
  endtask

  task automatic test_mdio(input bit short_run);
    logic [15:0] kept;
    int          stored;
    begin_test("management bus");
    read_check(16'h0008, "MDIO_COMMAND at reset");
    read_check(16'h0009, "MDIO_STATUS at reset");
    check(!phy_mdc && !phy_mdio_oe, "bus idle after reset");
    write_reg(16'h0006, 32'h1);

    // write, read back, and the pattern of another PHY
    stored = phy_frames_stored;
    mdio_write(1, 4, 16'h1234, "write PHY 1");
    check(phy_regs[1][4] == 16'h1234 && phy_frames_stored == stored + 1, "PHY 1 register 4 not written");
    mdio_read(1, 4, "read PHY 1");
    if (short_run) begin
      end_test();
      return;
    end
    mdio_read(3, 31, "read PHY 3");
    mdio_write(4, 0, 16'hA5C3, "write PHY 4");
    mdio_read(4, 0, "read PHY 4");

    // absent PHY, then a write clears NO_RESPONSE and keeps the read data
    mdio_read(9, 2, "read absent PHY");
    kept = phy_regs[9][2];
    mdio_write(9, 2, 16'h0F0F, "write absent PHY");
    check(phy_regs[9][2] == kept, "absent PHY written");
    mdio_write(2, 17, 16'hFFFF, "write PHY 2");

    // NO_RESPONSE and busy are read-only
    mdio_read(9, 0, "read absent PHY again");
    spi_write(16'h0009, 32'hFFFF_FFFB);
    read_check(16'h0009, "MDIO_STATUS after a write to its read-only bits");
    mdio_write(2, 17, 16'h0001, "write PHY 2 again");
    check(phy_regs[2][17] == 16'h0001, "PHY 2 register 17 not written");

    // a PHY held in reset does not answer
    write_reg(16'h0006, 32'h0);
    mdio_read(2, 17, "read PHY 2 in reset");
    write_reg(16'h0006, 32'h1);
    end_test();
  endtask

  // The PHY moves each read bit 1 ns, 300 ns or 411 ns after the rising MDC edge, so its bit
  // is valid from 5 ns before to 1 ns after the edge on which the master takes it.
  task automatic test_mdio_sample_point();
    int delays [3] = '{1000, 300000, 411000};
    begin_test("management bus sample point");
    for (int i = 0; i < 3; i++) begin
      phy_delay_ps = delays[i];
      for (int k = 0; k < 2; k++) begin
        phy_regs[3][10 + k] = 16'($urandom);
        mdio_read(3, 10 + k, $sformatf("read with the PHY %0d ns after MDC", delays[i] / 1000));
      end
    end
    phy_delay_ps = 20000;
    end_test();
  endtask

  // A command written while one is in progress is dropped and flagged. The second write follows
  // the first at once, so it lands well inside the 26.6 us frame.
  task automatic test_mdio_busy();
    logic [15:0] kept;
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("management command while busy");
    kept            = phy_regs[2][7];
    frames_at_start = frames_done;
    spi_write(16'h0008, mdio_word(1, 2, 7, 16'h0));
    spi_write(16'h0008, mdio_word(0, 2, 7, ~kept));
    m_mdio_command = mdio_word(1, 2, 7, 16'h0);
    read_value(16'h0009, value, status);
    check(value[2:0] == 3'b101, $sformatf("MDIO_STATUS 0x%08h with a command dropped", value));
    read_check(16'h0008, "MDIO_COMMAND keeps the command in progress");
    mdio_finish("read with a command dropped");
    m_mdio_status[31:16] = kept;
    m_mdio_status[2:1]   = 2'b10;
    read_check(16'h0009, "MDIO_STATUS after the read");
    check(frames_done == frames_at_start + 1 && phy_regs[2][7] == kept, "dropped command reached the bus");
    spi_write(16'h0009, 32'hFFFF_FFFB);
    read_check(16'h0009, "COMMAND_DROPPED kept by a write of 0");
    spi_write(16'h0009, 32'h0000_0004);
    m_mdio_status[2] = 1'b0;
    read_check(16'h0009, "COMMAND_DROPPED cleared");
    end_test();
  endtask

  // A control reset cuts a write in its data bits. The bus is released at once, the registers
  // come back at their reset values, and the PHY keeps its old register.
  task automatic test_mdio_reset();
    logic [15:0] kept;
    int          rises;
    begin_test("management bus reset in mid-transfer");
    kept = phy_regs[3][9];
    mdio_start(mdio_word(0, 3, 9, ~kept));
    wait (frame_rises >= 58);
    #(100000);
    xtal_run = 1'b0;
    wait (!ctl_rst_n);
    #1;
    check(!phy_mdc && !phy_mdio_oe && !phy_reset_n, "bus not released at once by the control reset");
    rises = mdc_rises;
    xtal_run = 1'b1;
    wait (ctl_rst_n);
    model_reset_ctl();
    #(1000000);
    read_check(16'h0008, "MDIO_COMMAND after the reset");
    read_check(16'h0009, "MDIO_STATUS after the reset");
    read_check(16'h0006, "PHY_CONTROL after the reset");
    check(mdc_rises == rises && phy_regs[3][9] == kept, "cut write carried on or reached the PHY");

    mdio_read(3, 9, "read while the PHYs are held in reset");
    write_reg(16'h0006, 32'h1);
    mdio_read(3, 9, "read after the reset");
    mdio_write(3, 9, ~kept, "write after the reset");
    check(phy_regs[3][9] == ~kept, "write after the reset did not land");
    end_test();
  endtask

  // CONTROL RESET ALONE
  task automatic test_ctl_reset();
    logic [31:0] value;
    logic [7:0]  status;
    int          resets_before;
    begin_test("control reset alone");
    write_reg(16'h1001, 32'd6);
    write_reg(16'h0004, 32'h11);
    write_reg(16'h0006, 32'h1);
    resets_before = buf_resets;
    xtal_run = 1'b0;
    wait (!ctl_rst_n);
    xtal_run = 1'b1;
    wait (ctl_rst_n);
    model_reset_ctl();
    #(1000000);
    read_check(16'h0004, "IRQ_ENABLE back at reset value");
    read_check(16'h0006, "PHY_CONTROL back at reset value");
    check(!phy_reset_n, "PHY held in reset");
    read_check(16'h1001, "buffer register kept");
    check(buf_resets == resets_before, "buffer domain not reset");
    #(2000000000);
    read_value(16'h0002, value, status);
    check(value[1] && value[13:8] == 6'h00, $sformatf("STATUS 0x%08h after the control reset", value));
    check(buf_resets == resets_before, "buffer domain still not reset");
    end_test();
  endtask

  // CARRIER
  // The tables of a domain may move only while its data path is held.
  int carrier_moved_live = 0;
  int hold_rises         = 0;
  int buf_path_resets    = 0;
  int word_path_resets   = 0;

  always @(buf_carrier)  if (buf_path_rst_n === 1'b1)  carrier_moved_live++;
  always @(word_carrier) if (word_path_rst_n === 1'b1) carrier_moved_live++;
  realtime hold_start  = 0;
  realtime hold_length = 0;

  always @(posedge carrier_hold) begin
    hold_rises++;
    hold_start = $realtime;
  end
  always @(negedge carrier_hold) hold_length = $realtime - hold_start;
  always @(negedge buf_path_rst_n)  buf_path_resets++;
  always @(negedge word_path_rst_n) word_path_resets++;

  task automatic carrier_settle(input string what);
    logic [31:0] value;
    logic [7:0]  status;
    for (int i = 0; i < 20; i++) begin
      read_value(16'h0002, value, status);
      if (!value[14] && !value[16]) break;
    end
    check(status == 8'h00 && value[16:14] == 3'b000,
          $sformatf("%s: STATUS 0x%08h after the change", what, value));
  endtask

  task automatic carrier_check(input string what);
    read_check(16'h000A, {what, ", CARRIER_PRBS"});
    read_check(16'h1005, {what, ", BUF_CARRIER"});
    read_check(16'h2006, {what, ", WORD_CARRIER"});
    check(buf_carrier == dl_pkg::carrier_tables(m_carrier) &&
          word_carrier == dl_pkg::carrier_tables(m_carrier), {what, ", carrier tables"});
    check(buf_path_rst_n && word_path_rst_n && !carrier_hold, {what, ", data path running"});
  endtask

  task automatic refused_write(input logic [31:0] value, input string what);
    logic [31:0] read;
    logic [7:0]  status;
    int          rises;
    rises = hold_rises;
    spi_write(16'h000A, value);
    read_value(16'h0002, read, status);
    check(read[4] && hold_rises == rises, $sformatf("%s refused, STATUS 0x%08h", what, read));
    spi_write(16'h0002, 32'h10);
  endtask

  task automatic test_carrier();
    logic [31:0] value;
    logic [7:0]  status;
    int          buf_resets_before;
    int          path_before;

    begin_test("carrier change");
    carrier_check("at configuration");
    write_reg(16'h1001, 32'd5);
    write_reg(16'h2001, 32'd1234);

    // normal change, registers kept
    buf_resets_before = buf_resets;
    path_before       = buf_path_resets + word_path_resets;
    spi_write(16'h000A, 32'd24);
    m_carrier = 6'd24;
    carrier_settle("56 to 24");
    carrier_check("56 to 24");
    check(hold_length > 0 && hold_length < 1.0e6,
          $sformatf("data path held for %0.1f ns, less than 1 us", hold_length / 1000.0));
    $display("  carrier hold with both domains up: %0.1f ns", hold_length / 1000.0);
    check(buf_path_resets + word_path_resets == path_before + 2, "both data paths held once");
    check(buf_resets == buf_resets_before, "buffer registers not reset");
    read_check(16'h1001, "WINDOW_DEPTH kept");
    read_check(16'h2001, "OUTPUT_OFFSET kept");

    // refused writes
    refused_write(32'd0, "write of 0");
    refused_write(32'd57, "write of 57");
    refused_write(32'h0000_0118, "write of 0x118");
    carrier_check("after refused writes");

    // a change waits for a domain in reset, and a write meanwhile is refused
    write_reg(16'h0003, 32'h10);
    model_reset_buf();
    spi_write(16'h000A, 32'd38);
    read_value(16'h0002, value, status);
    check(value[14] && value[16] && !value[4], $sformatf("STATUS 0x%08h, change waiting", value));
    read_value(16'h000A, value, status);
    check(value[21:16] == 6'd38 && value[13:8] == 6'd38 && value[5:0] == 6'd24,
          $sformatf("CARRIER_PRBS 0x%08h, word copy loaded, buffer copy waiting", value));
    check(!buf_path_rst_n && !word_path_rst_n, "both data paths held while waiting");
    refused_write(32'd11, "write during a change");
    write_reg(16'h0003, 32'h00);
    m_carrier = 6'd38;
    carrier_settle("change after the buffer reset");
    carrier_check("change after the buffer reset");

    // a control reset keeps the carrier and does not touch the data path
    path_before = buf_path_resets + word_path_resets;
    xtal_run = 1'b0;
    wait (!ctl_rst_n);
    xtal_run = 1'b1;
    wait (ctl_rst_n);
    model_reset_ctl();
    #(1000000);
    carrier_check("after a control reset");
    check(buf_path_resets + word_path_resets == path_before, "data path not held by the control reset");

    // a control reset that cuts a change short leaves the data path held
    buf_hold = 1'b1;
    model_reset_buf();
    spi_write(16'h000A, 32'd51);
    xtal_run = 1'b0;
    wait (!ctl_rst_n);
    xtal_run = 1'b1;
    wait (ctl_rst_n);
    model_reset_ctl();
    buf_hold = 1'b0;
    #(1000000);
    read_value(16'h0002, value, status);
    check(value[16:14] == 3'b110, $sformatf("STATUS 0x%08h after a change cut short", value));
    read_value(16'h000A, value, status);
    check(value == {18'b0, 6'd51, 2'b0, 6'd38}, $sformatf("CARRIER_PRBS 0x%08h after a change cut short", value));
    check(!buf_path_rst_n && !word_path_rst_n, "data path still held");
    spi_write(16'h000A, 32'd11);
    m_carrier = 6'd11;
    carrier_settle("change after the cut-short one");
    carrier_check("change after the cut-short one");

    check(carrier_moved_live == 0, $sformatf("carrier tables moved %0d times outside a hold",
                                             carrier_moved_live));
    write_reg(16'h0004, 32'h0);
    end_test();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    right_late = $test$plusargs("CLKDIVF_LATE");
    void'($urandom(seed));
    model_reset_buf();
    model_reset_word();
    model_reset_ctl();
    foreach (m_shadow[i]) m_shadow[i] = '0;

    test_clocks();
    rx_run = 1'b0;
    test_registers();
    if ($test$plusargs("short")) begin
      test_flash();
      test_mdio(1'b1);
      $display("%0d passed, %0d failed", tests_passed, tests_failed);
      $finish;
    end
    test_counters();
    test_domain_reset_register();
    test_no_answer();
    test_release_sweep(0);
    test_release_sweep(1);
    test_assert_sweep(0);
    test_assert_sweep(1);
    test_snapshot_and_reference();
    test_flash();
    test_mdio(1'b0);
    test_mdio_sample_point();
    test_mdio_busy();
    test_mdio_reset();
    test_ctl_reset();
    test_carrier();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #(64'd80_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
