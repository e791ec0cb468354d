// Self-checking top-level testbench of the downlink reorder-and-precode image.
`timescale 1ns/1ps
module tb_top;
  import tb_pkg::*;

  // PINS
  logic        clk_25m;
  logic        ref_clk;
  logic [3:0]  phy_rxc;
  logic [3:0]  phy_rx_ctl;
  logic [15:0] phy_rxd;
  logic [3:0]  phy_txc;
  logic [3:0]  phy_tx_ctl;
  logic [15:0] phy_txd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic [3:0]  link_clk;
  logic [15:0] link_data;
  logic        host_sclk;
  logic        host_cs_n;
  logic        host_mosi;
  wire         host_miso;
  logic        host_irq_n;
  logic        pps_in = 1'b0;
  logic        strobe_10ms = 1'b0;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso = 1'b1;

  logic        ref_run = 1'b1;
  logic        xtal_run = 1'b1;
  logic [3:0]  port_down = 4'h0;

  dlrp_top u_dut (
    .clk_25m     (clk_25m),
    .ref_clk     (ref_clk),
    .phy_rxc     (phy_rxc),
    .phy_rx_ctl  (phy_rx_ctl),
    .phy_rxd     (phy_rxd),
    .phy_txc     (phy_txc),
    .phy_tx_ctl  (phy_tx_ctl),
    .phy_txd     (phy_txd),
    .phy_mdc     (phy_mdc),
    .phy_mdio    (phy_mdio),
    .phy_reset_n (phy_reset_n),
    .link_clk    (link_clk),
    .link_data   (link_data),
    .host_sclk   (host_sclk),
    .host_cs_n   (host_cs_n),
    .host_mosi   (host_mosi),
    .host_miso   (host_miso),
    .host_irq_n  (host_irq_n),
    .pps_in      (pps_in),
    .strobe_10ms (strobe_10ms),
    .flash_cs_n  (flash_cs_n),
    .flash_mosi  (flash_mosi),
    .flash_miso  (flash_miso)
  );

  // STIMULUS AND MONITORS
  tb_clock #(.MHZ(25.0))  u_xtal (.run(xtal_run), .clk(clk_25m));
  tb_clock #(.MHZ(30.72)) u_ref  (.run(ref_run), .clk(ref_clk));

  for (genvar n = 0; n < 4; n++) begin : gen_port
    rgmii_tx #(.PORT(n)) u_tx (
      .down   (port_down[n]),
      .rxc    (phy_rxc[n]),
      .rx_ctl (phy_rx_ctl[n]),
      .rxd    (phy_rxd[4*n+3:4*n])
    );
  end

  for (genvar n = 0; n < 4; n++) begin : gen_monitor
    fcs_monitor #(.PORT(n)) u_monitor (
      .rxc    (phy_rxc[n]),
      .rx_ctl (phy_rx_ctl[n]),
      .rxd    (phy_rxd[4*n+3:4*n])
    );
  end

  for (genvar n = 0; n < 4; n++) begin : gen_link
    link_rx #(.LINK(n)) u_rx (
      .link_clk (link_clk[n]),
      .data     (link_data[4*n+3:4*n])
    );
  end

  mdio_phy u_mdio (
    .mdc     (phy_mdc),
    .mdio    (phy_mdio),
    .reset_n (phy_reset_n)
  );

  spi_master u_spi (
    .sclk (host_sclk),
    .cs_n (host_cs_n),
    .mosi (host_mosi),
    .miso (host_miso)
  );

  output_check u_outputs (
    .link_data   (link_data),
    .link_clk    (link_clk),
    .host_miso   (host_miso),
    .host_cs_n   (host_cs_n),
    .host_irq_n  (host_irq_n),
    .phy_txc     (phy_txc),
    .phy_tx_ctl  (phy_tx_ctl),
    .phy_txd     (phy_txd),
    .phy_mdc     (phy_mdc),
    .phy_reset_n (phy_reset_n),
    .flash_cs_n  (flash_cs_n),
    .flash_mosi  (flash_mosi)
  );

  // AIR TIME
  always @(posedge ref_clk) ref_edge.push_back($realtime);

  real cs_rise_at = 0.0;
  real sclk_rise_at = 0.0;
  always @(posedge host_cs_n) cs_rise_at = $realtime;
  always @(posedge host_sclk) sclk_rise_at = $realtime;

  // CONFIGURATION
  int  cfg_output_offset = -1;
  int  cfg_precode_shift = -1;
  int  cfg_window_depth  = -1;
  int  cfg_deadline_trim = 0;
  bit  cfg_has_trim      = 0;
  int  cfg_frame_load    = -1;

  task automatic read_config();
    string line;
    string key;
    real   value;
    int    fd;
    int    line_no;
    bit    has_end;
    fd = $fopen({cfg_case_dir, "/config.txt"}, "r");
    if (fd == 0) begin
      report(0, $sformatf("%s/config.txt cannot be opened", cfg_case_dir));
      return;
    end
    line_no = 0;
    has_end = 0;
    while ($fgets(line, fd) != 0) begin
      line_no++;
      line = strip_comment(line);
      if (has_content(line)) begin
        key = field(line, 0);
        if (field_count(line) != 2 || !is_number(field(line, 1))
            || $sscanf(field(line, 1), "%f", value) != 1) begin
          report(0, $sformatf("config.txt line %0d cannot be read", line_no));
        end else begin
          if (key == "seed") cfg_seed = int'(value);
          else if (key == "nprb") cfg_nprb = int'(value);
          else if (key == "output_offset") cfg_output_offset = int'(value);
          else if (key == "precode_shift") cfg_precode_shift = int'(value);
          else if (key == "window_depth") cfg_window_depth = int'(value);
          else if (key == "deadline_trim") begin cfg_deadline_trim = int'(value); cfg_has_trim = 1; end
          else if (key == "frame_load") cfg_frame_load = int'(value);
          else if (key == "compare_from_ns") cfg_compare_from = value;
          else if (key == "compare_to_ns") cfg_compare_to = value;
          else if (key == "end_ns") begin cfg_end_ns = value; has_end = 1; end
          else if (key == "ppm_port0") cfg_ppm_port[0] = value;
          else if (key == "ppm_port1") cfg_ppm_port[1] = value;
          else if (key == "ppm_port2") cfg_ppm_port[2] = value;
          else if (key == "ppm_port3") cfg_ppm_port[3] = value;
          else if (key == "ppm_ref") cfg_ppm_ref = value;
          else if (key == "ppm_xtal") cfg_ppm_xtal = value;
          else if (key == "sclk_r_phase") cfg_sclk_r_phase = int'(value);
          else report(0, $sformatf("config.txt line %0d has an unknown key %s", line_no, key));
        end
      end
    end
    $fclose(fd);
    if (!has_end) report(0, "config.txt gives no end_ns");
    if (cfg_nprb < 1 || cfg_nprb > 56) report(0, $sformatf("config.txt nprb %0d out of range", cfg_nprb));
    cfg_ngroups = groups_of(cfg_nprb);
    cfg_frame_words = frame_words_of(cfg_ngroups);
    carrier_set(0.0, cfg_nprb);
    for (int n = 0; n < 4; n++)
      if (cfg_ppm_port[n] > 100.0 || cfg_ppm_port[n] < -100.0)
        report(0, $sformatf("config.txt ppm_port%0d beyond 100 ppm", n));
    if (cfg_ppm_ref > 100.0 || cfg_ppm_ref < -100.0 || cfg_ppm_xtal > 100.0 || cfg_ppm_xtal < -100.0)
      report(0, "config.txt ppm_ref or ppm_xtal beyond 100 ppm");
  endtask

  // EVENTS
  typedef enum int {
    EV_SPI_WRITE, EV_SPI_READ, EV_PPS, EV_STROBE, EV_REF_STOP, EV_REF_START,
    EV_PORT_DOWN, EV_PORT_UP, EV_CHECK_COUNTERS, EV_XTAL_STOP, EV_XTAL_START, EV_MDIO_FRAMES,
    EV_SNAPSHOT_CHECK, EV_PORTS_UP, EV_CARRIER_WAIT
  } event_t;

  real         ev_time [$];
  int          ev_kind [$];
  int          ev_arg [$];
  logic [31:0] ev_data [$];
  bit          ev_data_x [$];
  logic [7:0]  ev_status [$];
  bit          ev_status_x [$];
  logic [31:0] ev_mask [$];

  int          counter_addr [$];
  logic [31:0] counter_value [$];

  task automatic parse_hex(input string text, input int digits, output logic [31:0] value,
                           inout bit ok);
    int d;
    value = '0;
    if (text.len() == 0 || text.len() > digits) ok = 0;
    for (int i = 0; i < text.len(); i++) begin
      d = hex_value(text[i]);
      if (d < 0) ok = 0;
      value = {value[27:0], 4'(d)};
    end
  endtask

  task automatic read_events();
    string       line;
    string       action;
    string       a1;
    string       a2;
    string       a3;
    real         t;
    real         last_t;
    int          fields;
    int          fd;
    int          line_no;
    int          kind;
    int          arg;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] mask;
    bit          data_x;
    bit          status_x;
    bit          ok;

    fd = $fopen({cfg_case_dir, "/events.txt"}, "r");
    if (fd == 0) begin
      report(0, "events.txt cannot be opened");
      return;
    end
    line_no = 0;
    last_t = 0.0;
    while ($fgets(line, fd) != 0) begin
      line_no++;
      line = strip_comment(line);
      if (has_content(line)) begin
        fields = field_count(line);
        action = field(line, 1);
        a1 = field(line, 2);
        a2 = field(line, 3);
        a3 = field(line, 4);
        ok = fields >= 2 && is_number(field(line, 0)) && $sscanf(field(line, 0), "%f", t) == 1;
        arg = 0;
        data = '0;
        status = '0;
        data_x = 1;
        status_x = 1;
        mask = '1;
        kind = -1;
        if (!ok) begin
        end else if (action == "spi_write") begin
          kind = EV_SPI_WRITE;
          ok = fields == 4;
          parse_hex(a1, 4, data, ok);
          parse_hex(a2, 8, status, ok);
          arg = int'(data[15:0]);
          data = status;
          data_x = 0;
        end else if (action == "spi_read") begin
          kind = EV_SPI_READ;
          ok = fields == 5 || fields == 6;
          parse_hex(a1, 4, data, ok);
          arg = int'(data[15:0]);
          data_x = a2 == "x";
          status_x = a3 == "x";
          if (!data_x) parse_hex(a2, 8, data, ok);
          if (!status_x) parse_hex(a3, 2, status, ok);
          if (fields == 6) parse_hex(field(line, 5), 8, mask, ok);
          if (fields == 6 && data_x) ok = 0;
        end else if (action == "pps") begin
          kind = EV_PPS;
          ok = fields == 2;
        end else if (action == "strobe") begin
          kind = EV_STROBE;
          ok = fields == 2;
        end else if (action == "ref_stop") begin
          kind = EV_REF_STOP;
          ok = fields == 2;
        end else if (action == "ref_start") begin
          kind = EV_REF_START;
          ok = fields == 2;
        end else if (action == "xtal_stop") begin
          kind = EV_XTAL_STOP;
          ok = fields == 2;
        end else if (action == "xtal_start") begin
          kind = EV_XTAL_START;
          ok = fields == 2;
        end else if (action == "mdio_frames") begin
          kind = EV_MDIO_FRAMES;
          ok = fields == 4 && is_number(a1) && is_number(a2) && $sscanf(a1, "%d", arg) == 1
               && $sscanf(a2, "%d", data) == 1;
        end else if (action == "snapshot_check") begin
          kind = EV_SNAPSHOT_CHECK;
          ok = fields == 2;
        end else if (action == "ports_up") begin
          kind = EV_PORTS_UP;
          ok = fields == 3;
          parse_hex(a1, 1, data, ok);
          arg = int'(data[3:0]);
        end else if (action == "check_counters") begin
          kind = EV_CHECK_COUNTERS;
          ok = fields == 2;
        end else if (action == "carrier_wait") begin
          kind = EV_CARRIER_WAIT;
          ok = fields == 2;
        end else if (action == "port_down" || action == "port_up") begin
          kind = action == "port_down" ? EV_PORT_DOWN : EV_PORT_UP;
          ok = fields == 3 && is_number(a1) && $sscanf(a1, "%d", arg) == 1 && arg >= 0 && arg < 4;
        end else begin
          ok = 0;
        end
        if (ok && t < last_t) begin
          ok = 0;
          report(0, $sformatf("events.txt line %0d is out of time order", line_no));
        end
        if (!ok) begin
          report(0, $sformatf("events.txt line %0d cannot be read", line_no));
        end else begin
          last_t = t;
          ev_time.push_back(t);
          ev_kind.push_back(kind);
          ev_arg.push_back(arg);
          ev_data.push_back(data);
          ev_data_x.push_back(data_x);
          ev_status.push_back(status[7:0]);
          ev_status_x.push_back(status_x);
          ev_mask.push_back(mask);
        end
      end
    end
    $fclose(fd);
  endtask

  task automatic read_counters();
    string       line;
    string       a1;
    string       a2;
    int          fd;
    int          line_no;
    int          slot;
    logic [31:0] addr;
    logic [31:0] value;
    bit          needed;
    bit          ok;

    needed = 0;
    for (int i = 0; i < ev_kind.size(); i++) if (ev_kind[i] == EV_CHECK_COUNTERS) needed = 1;
    fd = $fopen({cfg_case_dir, "/counters.txt"}, "r");
    if (fd == 0) begin
      if (needed) report(0, "counters.txt cannot be opened");
      return;
    end
    line_no = 0;
    while ($fgets(line, fd) != 0) begin
      line_no++;
      line = strip_comment(line);
      if (has_content(line)) begin
        a1 = field(line, 0);
        a2 = field(line, 1);
        ok = field_count(line) == 2;
        parse_hex(a1, 4, addr, ok);
        parse_hex(a2, 8, value, ok);
        if (!ok) begin
          report(0, $sformatf("counters.txt line %0d cannot be read", line_no));
        end else begin
          slot = -1;
          for (int i = 0; i < counter_addr.size(); i++) if (counter_addr[i] == int'(addr)) slot = i;
          if (slot >= 0) begin
            counter_value[slot] = value;
          end else begin
            counter_addr.push_back(int'(addr));
            counter_value.push_back(value);
          end
        end
      end
    end
    $fclose(fd);
    if (needed && counter_addr.size() == 0) report(0, "counters.txt lists no counter");
  endtask

  // A non-default model setting must reach the image through an SPI write.
  task automatic check_setting(input string name, input int addr, input logic [31:0] value,
                               input logic [31:0] reset_value, input int shown);
    bit found;
    if (value == reset_value) return;
    found = 0;
    for (int i = 0; i < ev_kind.size(); i++)
      if (ev_kind[i] == EV_SPI_WRITE && ev_arg[i] == addr && ev_data[i] == value) found = 1;
    report(found, $sformatf("config %s %0d is written to %04h by events.txt", name, shown, addr[15:0]));
  endtask

  task automatic check_settings();
    if (cfg_output_offset >= 0)
      check_setting("output_offset", 'h2001, cfg_output_offset, 2192, cfg_output_offset);
    if (cfg_precode_shift >= 0)
      check_setting("precode_shift", 'h2002, cfg_precode_shift, 15, cfg_precode_shift);
    if (cfg_window_depth >= 0)
      check_setting("window_depth", 'h1001, cfg_window_depth, 14, cfg_window_depth);
    if (cfg_has_trim)
      check_setting("deadline_trim", 'h1002, cfg_deadline_trim, 0, cfg_deadline_trim);
    if (cfg_frame_load >= 0)
      check_setting("frame_load", 'h2003, 32'h100 | cfg_frame_load, 0, cfg_frame_load);
    check_setting("nprb", 'h000A, cfg_nprb, NPRB_MAX, cfg_nprb);
  endtask

  // SPI QUEUE
  // Each transaction starts at its event time or right after the one before.
  int          spi_kind [$];
  int          spi_addr [$];
  logic [31:0] spi_value [$];
  bit          spi_value_x [$];
  logic [7:0]  spi_status [$];
  bit          spi_status_x [$];
  bit          spi_counter [$];
  logic [31:0] spi_mask [$];
  int          spi_pushed = 0;
  int          spi_done = 0;
  bit          word_reset = 0;
  bit          buf_reset = 0;
  bit          links_on = 1;

  task automatic spi_push(input int kind, input int addr, input logic [31:0] value, input bit value_x,
                          input logic [7:0] status, input bit status_x, input bit counter,
                          input logic [31:0] mask);
    spi_kind.push_back(kind);
    spi_addr.push_back(addr);
    spi_value.push_back(value);
    spi_value_x.push_back(value_x);
    spi_status.push_back(status);
    spi_status_x.push_back(status_x);
    spi_counter.push_back(counter);
    spi_mask.push_back(mask);
    spi_pushed++;
  endtask

  task automatic spi_check(input int addr, input logic [31:0] value, input logic [7:0] status,
                           input bit unknown, input logic [31:0] want, input bit want_x,
                           input logic [7:0] want_status, input bit want_status_x, input bit counter,
                           input logic [31:0] mask);
    bit    ok;
    bit    same;
    string what;
    string expected;
    same = want_x || (value & mask) == (want & mask);
    if (want_status_x)
      // An access just after a reset may be answered as if the domain were still in reset.
      ok = (status == 8'h00 && same) || (status == 8'h01 && value == 32'hDEADDEAD);
    else
      ok = status == want_status && same && (!status[0] || value == 32'hDEADDEAD);
    if (unknown) ok = 0;
    if (want_x) expected = "x";
    else if (mask != '1) expected = $sformatf("%h in bits %h", want & mask, mask);
    else expected = $sformatf("%h", want);
    if (want_status_x) expected = {expected, " status 00 or 01"};
    else expected = {expected, $sformatf(" status %h", want_status)};
    if (counter) what = "counter";
    else what = "spi read";
    what = {what, $sformatf(" %h reads %h status %h", addr[15:0], value, status)};
    if (unknown) what = {what, " with unknown bits"};
    what = {what, ", expected ", expected};
    report(ok, what);
  endtask

  // Reads the shadow FCS_ERRORS of every port and SYMBOLS_SENT of every link
  // and checks them against the instant of the last SNAPSHOT write.
  real snapshot_at = -1.0;

  task automatic snapshot_check();
    logic [31:0] value;
    logic [7:0]  status;
    bit          unknown;
    int          fcs_errors [4];
    int          symbols [4];
    bit          ok;
    ok = snapshot_at >= 0.0;
    if (!ok) report(0, "snapshot_check with no SNAPSHOT written before it");
    for (int n = 0; n < 8; n++) begin
      if (n < 4) u_spi.read(16'h3011 + 16'(8 * n), value, status, unknown);
      else u_spi.read(16'h3110 + 16'(4 * (n - 4)), value, status, unknown);
      if (unknown || status != 8'h00) begin
        ok = 0;
        report(0, $sformatf("shadow read %0d has status %h%s", n, status, unknown ? " and unknown bits" : ""));
      end
      if (n < 4) fcs_errors[n] = int'(value);
      else symbols[n - 4] = int'(value);
    end
    if (ok) begin
      snapshot_fcs_check(snapshot_at, fcs_errors[0], fcs_errors[1], fcs_errors[2], fcs_errors[3]);
      snapshot_symbols_check(snapshot_at, symbols[0], symbols[1], symbols[2], symbols[3]);
    end
  endtask

  // Reads BUF_STATUS and checks its port-up bits, 3 to 0.
  task automatic ports_up_check(input int want);
    logic [31:0] value;
    logic [7:0]  status;
    bit          unknown;
    u_spi.read(16'h1003, value, status, unknown);
    report(!unknown && status == 8'h00 && value[3:0] == 4'(want),
           $sformatf("BUF_STATUS %h status %h, ports up %b, expected %b", value, status, value[3:0], 4'(want)));
  endtask

  // CARRIER CHANGES
  // A write of 1 to 56 is taken as accepted unless a change is still open. A change
  // is open until a STATUS read shows bit 14 clear, or until it has had 20 us with
  // both far domains out of reset, since a change takes a few microseconds. A
  // control domain reset cuts an open change short, and the data path then stays
  // held until a later change is over.
  localparam real CARRIER_SETTLE_NS = 20000.0;
  localparam real CARRIER_WAIT_NS = 200000.0;
  localparam real READ_ISSUE_NS = 2300.0;     // CS low to the read's last address bit

  bit  change_open = 0;
  bit  change_cut = 0;
  real change_at = 0.0;
  real domains_up_at = 0.0;

  task automatic carrier_write(input real t, input logic [31:0] value);
    if (value >= 1 && value <= NPRB_MAX && !change_open) begin
      change_open = 1;
      change_at = t;
      carrier_set(t, int'(value));
      hold_begin(t);
      restart_arm(t);
      timing_event(t);
      disturb_set(DISTURB_CARRIER, 1, t);
      note($sformatf("CARRIER_PRBS %0d taken as accepted", value));
    end else begin
      note($sformatf("CARRIER_PRBS %h taken as refused", value));
    end
  endtask

  task automatic carrier_over(input real t);
    if (!change_open) return;
    change_open = 0;
    change_cut = 0;
    disturb_set(DISTURB_CARRIER, 0, t);
    note("carrier change taken as over");
  endtask

  task automatic status_seen(input real t, input logic [31:0] value);
    if (value[14] || value[16]) hold_seen(t);
    if (!value[14]) carrier_over(t);
  endtask

  task automatic carrier_settle();
    forever begin
      #(1000.0);
      if (word_reset || buf_reset || !ref_run) domains_up_at = $realtime;
      if (change_open && $realtime - change_at >= CARRIER_SETTLE_NS
          && $realtime - domains_up_at >= CARRIER_SETTLE_NS)
        carrier_over($realtime);
    end
  endtask

  task automatic control_reset();
    if (change_open) begin
      change_open = 0;
      change_cut = 1;
      note("carrier change cut short by the control domain reset");
    end
    if (word_reset) begin
      disturb_set(DISTURB_WORD_RESET, 0, $realtime);
      timing_event($realtime);
    end
    word_reset = 0;
    buf_reset = 0;
  endtask

  // Polls STATUS until bit 14 is clear, as the host does after a CARRIER_PRBS write.
  task automatic carrier_wait();
    logic [31:0] value;
    logic [7:0]  status;
    bit          unknown;
    real         start;
    real         issued;
    int          reads;
    start = $realtime;
    reads = 0;
    forever begin
      issued = $realtime + READ_ISSUE_NS;
      u_spi.read(16'h0002, value, status, unknown);
      reads++;
      if (unknown || status != 8'h00) begin
        report(0, $sformatf("carrier_wait reads STATUS %h status %h%s", value, status,
                            unknown ? " with unknown bits" : ""));
        return;
      end
      status_seen(issued, value);
      if (!value[14]) begin
        report(1, $sformatf("carrier change over, STATUS %h after %0d reads", value, reads));
        return;
      end
      if ($realtime - start > CARRIER_WAIT_NS) begin
        report(0, $sformatf("carrier change still in progress after %0d reads, STATUS %h", reads, value));
        return;
      end
    end
  endtask

  task automatic spi_runner();
    logic [31:0] value;
    logic [7:0]  status;
    bit          unknown;
    bit          word_dropped;
    real         issued;
    int          i;
    forever begin
      wait (spi_done < spi_pushed);
      i = spi_done;
      if (spi_kind[i] == EV_SPI_WRITE) begin
        value = spi_value[i];
        word_dropped = word_reset || !ref_run;
        u_spi.write(16'(spi_addr[i]), value);
        // The write took effect at its last data bit, before the transaction ended.
        if (spi_addr[i] == 'h0005 && value[0]) snapshot_at = sclk_rise_at;
        if (spi_addr[i] == 'h1004 && value[0]) fcs_count_from = sclk_rise_at;
        if (spi_addr[i] == 'h2001 && !word_reset && ref_run)
          output_offset_set(cs_rise_at, int'(value[15:0]));
        if (spi_addr[i] == 'h2003 && !word_reset && ref_run) begin
          load_armed = value[8];
          load_frame = int'(value[7:0]);
        end
        if (spi_addr[i] == 'h0003) begin
          if (value[5] && !word_reset) begin
            disturb_set(DISTURB_WORD_RESET, 1, $realtime - 500.0);
            restart_arm($realtime - 500.0);
            output_offset_set(cs_rise_at, OFFSET_RESET);
            load_armed = 0;
            links_on = 1;
            disturb_set(DISTURB_LINKS_OFF, 0, $realtime);
          end
          if (!value[5] && word_reset) disturb_set(DISTURB_WORD_RESET, 0, $realtime);
          if (value[5] != word_reset) timing_event($realtime);
          word_reset = value[5];
          buf_reset = value[4];
        end
        if (spi_addr[i] == 'h2000 || spi_addr[i] == 'h2001 || spi_addr[i] == 'h2003)
          timing_event($realtime);
        if (spi_addr[i] == 'h2000 && !word_dropped && value[0] != links_on) begin
          links_on = value[0];
          if (!links_on) restart_arm(sclk_rise_at);
          disturb_set(DISTURB_LINKS_OFF, !links_on, sclk_rise_at);
        end
        if (spi_addr[i] == 'h000A) carrier_write(sclk_rise_at, value);
      end else if (spi_kind[i] == EV_SNAPSHOT_CHECK) begin
        snapshot_check();
      end else if (spi_kind[i] == EV_PORTS_UP) begin
        ports_up_check(spi_addr[i]);
      end else if (spi_kind[i] == EV_CARRIER_WAIT) begin
        carrier_wait();
      end else begin
        issued = $realtime + READ_ISSUE_NS;
        u_spi.read(16'(spi_addr[i]), value, status, unknown);
        if (spi_addr[i] == 'h0002 && status == 8'h00 && !unknown) status_seen(issued, value);
        spi_check(spi_addr[i], value, status, unknown, spi_value[i], spi_value_x[i], spi_status[i],
                  spi_status_x[i], spi_counter[i], spi_mask[i]);
      end
      spi_done++;
    end
  endtask

  // EVENT PLAYER
  task automatic pulse(input bit strobe);
    if (strobe) strobe_10ms = 1'b1;
    else pps_in = 1'b1;
    #(1000.0);
    if (strobe) strobe_10ms = 1'b0;
    else pps_in = 1'b0;
  endtask

  task automatic play_events();
    for (int i = 0; i < ev_time.size(); i++) begin
      if (ev_time[i] > cfg_end_ns) begin
        note($sformatf("%0d events after end_ns are not played", ev_time.size() - i));
        return;
      end
      if (ev_time[i] > $realtime) #(ev_time[i] - $realtime);
      case (ev_kind[i])
        EV_SPI_WRITE, EV_SPI_READ:
          spi_push(ev_kind[i], ev_arg[i], ev_data[i], ev_data_x[i], ev_status[i], ev_status_x[i], 0,
                   ev_mask[i]);
        EV_CHECK_COUNTERS:
          for (int k = 0; k < counter_addr.size(); k++)
            spi_push(EV_SPI_READ, counter_addr[k], counter_value[k], 0, 8'h00, 0, 1, '1);
        EV_PPS: begin
          timing_event($realtime);
          time_pps($realtime);
          fork pulse(0); join_none
        end
        EV_STROBE: begin
          timing_event($realtime);
          time_strobe($realtime);
          fork pulse(1); join_none
        end
        EV_REF_STOP: begin
          timing_event($realtime);
          time_lost($realtime);
          disturb_set(DISTURB_REF_LOST, 1, $realtime);
          restart_arm($realtime);
          links_on = 1;
          disturb_set(DISTURB_LINKS_OFF, 0, $realtime);
          ref_run = 1'b0;
        end
        EV_REF_START: begin
          timing_event($realtime);
          disturb_set(DISTURB_REF_LOST, 0, $realtime);
          ref_run = 1'b1;
        end
        EV_SNAPSHOT_CHECK: spi_push(EV_SNAPSHOT_CHECK, 0, '0, 1, '0, 1, 0, '1);
        EV_PORTS_UP:       spi_push(EV_PORTS_UP, ev_arg[i], '0, 1, '0, 1, 0, '1);
        EV_CARRIER_WAIT:   spi_push(EV_CARRIER_WAIT, 0, '0, 1, '0, 1, 0, '1);
        EV_XTAL_STOP: begin
          xtal_run = 1'b0;
          control_reset();
        end
        EV_XTAL_START:  xtal_run = 1'b1;
        EV_MDIO_FRAMES: u_mdio.check_frames(ev_arg[i], int'(ev_data[i]));
        EV_PORT_DOWN: port_down[ev_arg[i]] = 1'b1;
        EV_PORT_UP:   port_down[ev_arg[i]] = 1'b0;
        default: ;
      endcase
    end
  endtask

  // RUN
  real drift_phase;
  real end_override;
  string case_dir;
  string corrupt;
  string trace_file;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      report(0, "no +case=DIR given");
      case_dir = ".";
    end
    cfg_case_dir = case_dir;
    if ($value$plusargs("corrupt=%s", corrupt)) begin
      if ($sscanf(corrupt, "%d:%d:%d:%d", cfg_corrupt_link, cfg_corrupt_entry, cfg_corrupt_word,
                  cfg_corrupt_bit) != 4)
        report(0, $sformatf("+corrupt=%s is not link:entry:word:bit", corrupt));
    end

    read_config();
    read_events();
    read_counters();
    check_settings();
    if ($value$plusargs("end_ns=%f", end_override)) begin
      note($sformatf("end_ns %0.0f replaced by %0.0f", cfg_end_ns, end_override));
      cfg_end_ns = end_override;
    end
    if (cfg_compare_to < cfg_compare_from) note("no compare window");

`ifdef TRACE
    if ($value$plusargs("trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, tb_top);
    end
`else
    if ($test$plusargs("trace")) report(0, "+trace needs a build with TRACE defined");
`endif

    drift_phase = 0.137 * (cfg_seed % 101);
    u_xtal.setup(cfg_ppm_xtal, drift_phase + 0.5);
    u_ref.setup(cfg_ppm_ref, drift_phase);
    note($sformatf("case %s, end %0.0f ns, compare %0.0f to %0.0f ns, seed %0d, sclk_r_phase %0d",
                   cfg_case_dir, cfg_end_ns, cfg_compare_from, cfg_compare_to, cfg_seed, cfg_sclk_r_phase));
    output_offset_set(0.0, OFFSET_RESET);
    cfg_ready = 1;

    fork
      play_events();
      spi_runner();
      carrier_settle();
    join_none

    #(cfg_end_ns - $realtime);
    cfg_finishing = 1;
    #(1.0);
    marker_flush($realtime, 1);
    restart_finish();
    hold_check();
    if (cfg_corrupt_link >= 0 && !cfg_corrupt_done)
      report(0, "+corrupt names an expected word that does not exist");
    if (spi_pushed > spi_done)
      report(0, $sformatf("%0d SPI transactions were not finished by end_ns", spi_pushed - spi_done));
    if (checks_run == 0) report(0, "no check ran");
    note($sformatf("%0d checks, %0d failed, %0d complete marker sets", checks_run, checks_failed, marker_sets));
    if (checks_failed == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d", checks_failed);
      $fatal(1, "testbench failed");
    end
  end

endmodule
