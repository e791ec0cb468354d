// Behavioural stand-in for the image, used only to test the testbench itself.
`timescale 1ns/1ps
module dlrp_top (
  input  logic        clk_25m,
  input  logic        ref_clk,
  input  logic [3:0]  phy_rxc,
  input  logic [3:0]  phy_rx_ctl,
  input  logic [15:0] phy_rxd,
  output logic [3:0]  phy_txc,
  output logic [3:0]  phy_tx_ctl,
  output logic [15:0] phy_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic [3:0]  link_clk,
  output logic [15:0] link_data,
  input  logic        host_sclk,
  input  logic        host_cs_n,
  input  logic        host_mosi,
  output wire         host_miso,
  output logic        host_irq_n,
  input  logic        pps_in,
  input  logic        strobe_10ms,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // It assumes the weights are -1.0 from layer (a mod 8) to antenna a and zero
  // elsewhere, so antenna a carries layer (a mod 8) negated. Only the presence
  // of a weight section is tracked, never its content.

  localparam int NPRB        = 56;
  localparam int NGROUP      = 14;
  localparam int FRAME_WORDS = 4 + 225 * NGROUP + 2;
  localparam int TICKS_FRAME = 307200;
  localparam int KEY_WRAP    = 256 * 280;

  assign phy_txc     = 4'h0;
  assign phy_tx_ctl  = 4'h0;
  assign phy_txd     = 16'h0;
  assign flash_cs_n  = 1'b1;
  assign flash_mosi  = 1'b0;

  // OPTIONS
  string fault = "";
  int    right_phase = 0;
  bit    edge_aligned = 0;

  initial begin
    void'($value$plusargs("stub_fault=%s", fault));
    void'($value$plusargs("sclk_r_phase=%d", right_phase));
    edge_aligned = $test$plusargs("stub_edge_aligned");
  end

  // STATE
  int      prb_tag [16 * 8 * 56];
  shortint sample [16 * 8 * 56 * 24];
  int      weight_tag [4 * 14];
  int      port_block_slot [4] = '{-1, -1, -1, -1};

  logic [7:0] mac_buf [4][2048];

  real rxc_seen [4];
  bit  port_up [4] = '{1, 1, 1, 1};

  logic edge_clk = 1'b0;
  logic lclk = 1'b0;
  real  ref_seen = -1.0;
  real  ref_period = 0.0;

  bit   time_valid = 0;
  int   air = 0;
  int   air_frame = 0;
  int   marker_time = 0;
  int   marker_frame = 0;
  int   next_key = 0;
  int   sub = 0;
  logic [2:0] pps_sync = 0;
  logic [2:0] strobe_sync = 0;

  logic [15:0] frame_mem [4][FRAME_WORDS];
  int          frame_key = 0;
  int          frame_count = 0;
  int          frame_nprb = NPRB;
  int          frame_groups = NGROUP;
  int          frame_words = FRAME_WORDS;
  int          trailer = FRAME_WORDS - 2;
  bit          left_active = 0;
  int          left_index = 0;
  bit          right_active = 0;
  int          right_index = 0;
  int          right_wait = 0;
  int          left_wait = 0;
  logic [NGROUP-1:0] mute_map;

  int          left_phase = 0;
  int          right_phase_count = 0;
  logic [15:0] left_word [2];
  logic [15:0] right_word [2];
  int          words_since_frame = 0;

  // REGISTERS
  logic [31:0] status_sticky = 0;   // bit 0 reference lost, bit 4 access error
  logic [5:0]  domain_reset = 0;
  logic [31:0] irq_enable = 0;
  logic [31:0] phy_control = 0;
  logic [31:0] buf_control = 32'hF1;
  logic [31:0] window_depth = 14;
  logic [31:0] deadline_trim = 0;
  logic [31:0] word_control = 1;
  logic [31:0] output_offset = 2192;
  logic [31:0] precode_shift = 15;
  logic [31:0] frame_load = 0;
  logic [31:0] port_count [4][8];
  logic [31:0] buf_count [16];      // 0x1030 + k
  logic [31:0] link_count [4][4];
  bit          ref_ok = 1;
  real         ref_ok_since = 0.0;   // reference present needs a whole 1 ms window after this

  // CARRIER
  // Each far copy loads 300 ns after the change reaches a domain that is out of
  // reset. The hold has no reset, so a change cut short keeps the data path held.
  int          buf_copy = NPRB;
  int          word_copy = NPRB;
  int          change_target = 0;
  bit          change_busy = 0;
  bit          carrier_hold = 0;
  bit          buf_loaded = 0;
  bit          word_loaded = 0;
  bit          word_restart = 0;     // the next frame is the first after a word-domain hold

  assign phy_reset_n = phy_control[0];

  // CONTROL CLOCK AND RESET
  // PLL A is modelled only as far as its lock: the crystal stopping for 100 ns
  // resets the control domain, which leaves reset 10 us after the crystal returns.
  logic ctl_clk = 1'b0;
  logic ctl_reset = 1'b0;
  real  xtal_seen = 0.0;
  real  xtal_back = -1.0;

  always #(4.0) ctl_clk = ~ctl_clk;

  always @(clk_25m) begin
    if (ctl_reset && xtal_back < 0.0) xtal_back = $realtime;
    xtal_seen = $realtime;
  end

  always begin
    #(20.0);
    if (!ctl_reset && $realtime - xtal_seen > 100.0) begin
      ctl_reset = 1'b1;
      xtal_back = -1.0;
      clear_ctl_domain();
    end else if (ctl_reset && xtal_back >= 0.0 && $realtime - xtal_back >= 10000.0
                 && $realtime - xtal_seen < 100.0) begin
      ctl_reset = 1'b0;
    end
  end

  // MDIO MASTER
  // MDC is ctl_clk / 52. The master drives each bit from the falling MDC and
  // samples read data at the rising MDC.
  logic [31:0] mdio_command = 0;
  logic        mdio_busy = 0;
  logic        mdio_no_response = 0;
  logic        mdio_dropped = 0;
  logic [15:0] mdio_read_data = 0;
  bit          mdio_start = 0;
  bit          mdio_running = 0;
  logic        mdc_q = 1'b0;
  logic        mdio_enable = 1'b0;
  logic        mdio_out = 1'b1;
  logic [63:0] mdio_frame;
  logic [15:0] mdio_shift;
  logic        mdio_answer;
  bit          mdio_read;
  int          mdio_div = 0;
  int          mdio_bit = 0;
  int          mdio_half = 26;
  int          mdio_preamble = 32;

  task automatic clear_ctl_domain();
    status_sticky = 0;
    domain_reset = 0;
    irq_enable = 0;
    phy_control = 0;
    mdio_command = 0;
    mdio_busy = 0;
    mdio_no_response = 0;
    mdio_dropped = 0;
    mdio_read_data = 0;
    mdio_start = 0;
    change_busy = 0;
    change_target = 0;
  endtask

  assign phy_mdc = mdc_q;
  assign phy_mdio = mdio_enable ? mdio_out : 1'bz;

  initial begin
    if (fault == "mdio_fast") mdio_half = 20;
    if (fault == "mdio_preamble") mdio_preamble = 31;
  end

  task automatic mdio_accept(input logic [31:0] value);
    if (fault == "mdio_idle") return;
    if (mdio_busy && fault != "mdio_busy") begin
      mdio_dropped = 1'b1;
      return;
    end
    mdio_command = value & 32'h13FF_FFFF;
    mdio_busy = 1'b1;
    mdio_start = 1;
  endtask

  function automatic bit mdio_drives(input int index);
    return !mdio_read || index < 46;
  endfunction

  task automatic mdio_sample(input int index);
    if (index == 47) mdio_answer = phy_mdio;
    if (index >= 48) mdio_shift = {mdio_shift[14:0], phy_mdio};
  endtask

  always @(posedge ctl_clk or posedge ctl_reset) begin
    if (ctl_reset && fault != "mdio_reset") begin
      mdio_running = 0;
      mdc_q = 1'b0;
      mdio_enable = 1'b0;
    end else if (!mdio_running) begin
      if (mdio_start) begin
        mdio_start = 0;
        mdio_running = 1;
        mdio_read = mdio_command[28];
        mdio_frame = {32'hFFFF_FFFF, 2'b01, mdio_read ? 2'b10 : 2'b01, mdio_command[25:21],
                      mdio_command[20:16], 2'b10, mdio_command[15:0]};
        if (mdio_preamble < 32) mdio_frame = {mdio_frame[62:0], 1'b1};
        mdio_div = 0;
        mdio_bit = 0;
        mdio_enable = 1'b1;
        mdio_out = mdio_frame[63];
      end
    end else begin
      mdio_div++;
      if (fault == "mdio_setup" && mdio_div == mdio_half - 1 && mdio_drives(mdio_bit + 1) && mdio_bit < 63)
        mdio_out = mdio_frame[62 - mdio_bit];
      if (mdio_div == mdio_half) begin
        mdc_q = 1'b1;
        if (mdio_read && fault != "mdio_fall") mdio_sample(mdio_bit);
      end
      if (mdio_div == 2 * mdio_half) begin
        mdc_q = 1'b0;
        if (mdio_read && fault == "mdio_fall") mdio_sample(mdio_bit);
        mdio_div = 0;
        mdio_bit++;
        if (mdio_bit == 64 || (mdio_preamble < 32 && mdio_bit == 63)) begin
          mdio_running = 0;
          mdio_enable = 1'b0;
          mdio_busy = 1'b0;
          if (mdio_read) begin
            mdio_no_response = mdio_answer;
            mdio_read_data = mdio_shift;
          end else begin
            mdio_no_response = 1'b0;
          end
        end else begin
          mdio_enable = mdio_drives(mdio_bit);
          mdio_out = mdio_frame[63 - mdio_bit];
        end
      end
    end
  end
  assign host_irq_n  = (status_sticky & irq_enable & 32'h11) == 0;

  function automatic bit domain_held(input logic [15:0] addr);
    if (addr[15:12] == 4'h1) return domain_reset[4] || !ref_ok;
    if (addr[15:12] == 4'h2) return domain_reset[5] || !ref_ok;
    return 0;
  endfunction

  task automatic clear_buf_domain();
    for (int n = 0; n < 4; n++) for (int k = 0; k < 8; k++) port_count[n][k] = 0;
    for (int k = 0; k < 16; k++) buf_count[k] = 0;
    buf_control = 32'hF1;
    window_depth = 14;
    deadline_trim = 0;
    for (int i = 0; i < 16 * 8 * 56; i++) prb_tag[i] = -1;
    for (int i = 0; i < 4 * 14; i++) weight_tag[i] = -1;
  endtask

  task automatic stop_links();
    left_active = 0;
    right_active = 0;
    right_wait = 0;
    word_restart = 1;
  endtask

  task automatic clear_word_domain();
    stop_links();
    for (int n = 0; n < 4; n++) for (int k = 0; k < 4; k++) link_count[n][k] = 0;
    word_control = 1;
    output_offset = 2192;
    precode_shift = 15;
    frame_load = 0;
    if (time_valid) set_marker_time();
  endtask

  initial begin
    clear_buf_domain();
    clear_word_domain();
  end

  // COUNTER SNAPSHOT
  // Every counter is taken at one instant 85 ns after the write's last bit.
  // The snapshot fault copies the buffer counters one by one instead.
  logic [31:0] shadow_port [4][8];
  logic [31:0] shadow_buf [16];
  logic [31:0] shadow_link [4][4];
  bit          snapshot_busy = 0;

  initial begin
    for (int n = 0; n < 4; n++) for (int k = 0; k < 8; k++) shadow_port[n][k] = 0;
    for (int k = 0; k < 16; k++) shadow_buf[k] = 0;
    for (int n = 0; n < 4; n++) for (int k = 0; k < 4; k++) shadow_link[n][k] = 0;
  end

  task automatic take_snapshot();
    snapshot_busy = 1;
    fork
      begin
        #(85.0);
        for (int n = 0; n < 4; n++) for (int k = 0; k < 4; k++) shadow_link[n][k] = link_count[n][k];
        for (int n = 0; n < 4; n++)
          for (int k = 0; k < 8; k++) begin
            if (fault == "snapshot") #(200.0);
            shadow_port[n][k] = port_count[n][k];
          end
        for (int k = 0; k < 16; k++) shadow_buf[k] = buf_count[k];
        #(7900.0);
        snapshot_busy = 0;
      end
    join_none
  endtask

  function automatic logic [31:0] reg_read(input logic [15:0] addr);
    if (addr >= 16'h3010 && addr < 16'h3030) return shadow_port[(addr - 16'h3010) / 8][(addr - 16'h3010) % 8];
    if (addr >= 16'h3030 && addr < 16'h3040) return shadow_buf[addr - 16'h3030];
    if (addr >= 16'h3110 && addr < 16'h3120) return shadow_link[(addr - 16'h3110) / 4][(addr - 16'h3110) % 4];
    if (addr >= 16'h1010 && addr < 16'h1030) return port_count[(addr - 16'h1010) / 8][(addr - 16'h1010) % 8];
    if (addr >= 16'h1030 && addr < 16'h1040) return buf_count[addr - 16'h1030];
    if (addr >= 16'h2010 && addr < 16'h2020) return link_count[(addr - 16'h2010) / 4][(addr - 16'h2010) % 4];
    case (addr)
      16'h0000: return fault == "id" ? 32'h444C5251 : 32'h444C5250;
      16'h0001: return 32'h00020100;
      16'h0002: return status_sticky | {15'h0, carrier_hold, buf_copy != word_copy, change_busy,
                                        (domain_reset | (ref_ok ? 6'h0 : 6'h30)), 2'h0, snapshot_busy, 1'b0,
                                        ref_ok, 1'b1, ref_ok && $realtime - ref_ok_since >= 2.0e6, 1'b0};
      16'h0003: return {26'h0, domain_reset};
      16'h0004: return irq_enable;
      16'h0006: return phy_control;
      16'h0007: return ref_ok ? 30720 : 0;
      16'h0008: return fault == "mdio_idle" ? 0 : mdio_command;
      16'h0009: return fault == "mdio_idle" ? 0 : {mdio_read_data, 13'h0, mdio_dropped, mdio_no_response, mdio_busy};
      16'h000A: return {10'h0, 6'(change_target), 2'h0, 6'(word_copy), 2'h0, 6'(buf_copy)};
      16'h1005: return buf_copy;
      16'h2006: return word_copy;
      16'h1000: return buf_control;
      16'h1001: return window_depth;
      16'h1002: return deadline_trim;
      16'h1003: return {16'h0, 8'(next_key % 256), 3'h0, time_valid, 4'hF};
      16'h2000: return word_control;
      16'h2001: return output_offset;
      16'h2002: return precode_shift;
      16'h2003: return frame_load;
      16'h2004: return {time_valid, 7'h0, 8'(next_key / 280), 3'h0, 5'((next_key % 280) / 14), 4'h0,
                        4'(next_key % 14)};
      default: return 0;
    endcase
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    if (ctl_reset) return;
    if (domain_held(addr)) begin
      status_sticky[4] = 1'b1;
      return;
    end
    case (addr)
      16'h0002: status_sticky = status_sticky & ~(value & 32'h11);
      16'h0003: begin
        if (value[4] && !domain_reset[4]) clear_buf_domain();
        if (value[5] && !domain_reset[5]) clear_word_domain();
        domain_reset = value[5:0];
      end
      16'h0004: irq_enable = value;
      16'h0006: phy_control = value;
      16'h0008: mdio_accept(value);
      16'h000A: carrier_write(value);
      16'h0009: if (value[2]) mdio_dropped = 1'b0;
      16'h1000: buf_control = value;
      16'h1001: window_depth = value;
      16'h1002: deadline_trim = value;
      16'h0005: if (value[0] && !snapshot_busy) take_snapshot();
      16'h1004: if (value[0]) begin
        for (int n = 0; n < 4; n++) for (int k = 0; k < 8; k++) port_count[n][k] = 0;
        for (int k = 0; k < 16; k++) buf_count[k] = 0;
      end
      16'h2000: word_control = value;
      16'h2001: begin
        output_offset = value & 32'hFFFF;
        if (time_valid) set_marker_time();
      end
      16'h2002: precode_shift = value;
      16'h2003: frame_load = value;
      16'h2005: if (value[0]) for (int n = 0; n < 4; n++) for (int k = 0; k < 4; k++) link_count[n][k] = 0;
      default: ;
    endcase
  endtask

  task automatic carrier_write(input logic [31:0] value);
    if (value < 1 || value > NPRB || change_busy) begin
      status_sticky[4] = 1'b1;
      return;
    end
    change_busy = 1;
    change_target = value;
    carrier_hold = 1;
    buf_loaded = 0;
    word_loaded = 0;
    for (int i = 0; i < 16 * 8 * 56; i++) prb_tag[i] = -1;
    for (int i = 0; i < 4 * 14; i++) weight_tag[i] = -1;
    stop_links();
  endtask

  always begin
    #(300.0);
    if (change_busy && !ctl_reset) begin
      if (!buf_loaded && !domain_reset[4] && ref_ok) begin
        buf_copy = change_target;
        buf_loaded = 1;
      end else if (!word_loaded && !domain_reset[5] && ref_ok) begin
        word_copy = change_target;
        word_loaded = 1;
      end else if (buf_loaded && word_loaded) begin
        change_busy = 0;
        change_target = 0;
        carrier_hold = 0;
      end
    end
  end

  // HOST SPI
  logic [71:0] spi_shift;
  logic [39:0] spi_answer;
  int          spi_bits = 0;
  logic        miso_q = 1'b0;

  assign host_miso = host_cs_n ? 1'bz : miso_q;

  always @(negedge host_cs_n) spi_bits = 0;

  always @(posedge host_sclk)
    if (!host_cs_n) begin
      spi_shift = {spi_shift[70:0], host_mosi};
      spi_bits++;
      if (spi_bits == 24 && spi_shift[23:16] == 8'h03)
        spi_answer = domain_held(spi_shift[15:0]) ? {32'hDEADDEAD, 8'h01}
                                                  : {reg_read(spi_shift[15:0]), 8'h00};
      if (spi_bits == 56 && spi_shift[55:48] == 8'h02) reg_write(spi_shift[47:32], spi_shift[31:0]);
    end

  always @(negedge host_sclk)
    if (!host_cs_n && spi_bits >= 32 && spi_bits < 72) miso_q = spi_answer[39 - (spi_bits - 32)];

  // SECTION STORE

  function automatic int key_distance(input int to, input int from);
    int d;
    d = (to - from) % KEY_WRAP;
    if (d < 0) d += KEY_WRAP;
    if (d >= KEY_WRAP / 2) d -= KEY_WRAP;
    return d;
  endfunction

  task automatic take_section(input int port, input int length);
    int  base;
    int  count;
    int  start;
    int  layer;
    int  key;
    int  slot_count;
    int  index;
    int  exponent;
    int  bitpos;
    int  mantissa;
    bit  valid;
    base = 14;
    if ({mac_buf[port][12], mac_buf[port][13]} != 16'h88B5) begin
      port_count[port][4]++;
      return;
    end
    count = mac_buf[port][base + 6];
    start = mac_buf[port][base + 5];
    layer = mac_buf[port][base + 4];
    if (mac_buf[port][base] == 8'h11)
      valid = mac_buf[port][base + 2] < 20 && mac_buf[port][base + 3] < 14
              && layer < 8 && count >= 1 && start + count <= buf_copy
              && (length - 14 == 8 + 28 * count || (count == 1 && length - 14 == 46));
    else if (mac_buf[port][base] == 8'h12)
      valid = mac_buf[port][base + 2] < 20 && mac_buf[port][base + 4] < (buf_copy + 3) / 4 && length - 14 == 520;
    else
      valid = 0;
    if (!valid) begin
      port_count[port][3]++;
      return;
    end
    if (!buf_control[0] || !buf_control[4 + port] || domain_reset[4] || !ref_ok || carrier_hold) return;

    if (mac_buf[port][base] == 8'h12) begin
      slot_count = (mac_buf[port][base + 1] & 8'hFF) * 20 + mac_buf[port][base + 2];
      index = (slot_count % 4) * 14 + mac_buf[port][base + 4];
      if (weight_tag[index] == slot_count) begin
        buf_count[8]++;
      end else begin
        weight_tag[index] = slot_count;
        buf_count[1]++;
      end
      return;
    end

    key = (mac_buf[port][base + 1] & 8'hFF) * 280 + mac_buf[port][base + 2] * 14 + mac_buf[port][base + 3];
    if (!time_valid || port_block_slot[port] >= 0 || key_distance(key, next_key) > window_depth) begin
      buf_count[2] += count;
      return;
    end
    if (key_distance(key, next_key) < 0) begin
      buf_count[3] += count;
      return;
    end
    buf_count[0]++;
    for (int p = start; p < start + count; p++) begin
      index = ((key % 16) * 8 + layer) * 56 + p;
      if (prb_tag[index] == key) begin
        buf_count[4]++;
      end else begin
        prb_tag[index] = key;
        exponent = mac_buf[port][base + 8 + 28 * (p - start)] & 7;
        for (int k = 0; k < 24; k++) begin
          mantissa = 0;
          for (int b = 0; b < 9; b++) begin
            bitpos = 9 * k + b;
            mantissa = mantissa * 2
                       + ((mac_buf[port][base + 9 + 28 * (p - start) + bitpos / 8] >> (7 - bitpos % 8)) & 1);
          end
          if (mantissa >= 256) mantissa -= 512;
          sample[index * 24 + k] = shortint'(mantissa * (1 << exponent));
        end
      end
    end
  endtask

  // RGMII RECEIVE
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input byte value);
    logic [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // The count lands 80 ns after R0, inside the window of the interface note.
  task automatic count_fcs_error(input int port);
    fork
      begin
        #(76.0);
        port_count[port][1]++;
      end
    join_none
  endtask

  task automatic end_frame(input int port, input int length, input bit preamble_ok);
    logic [31:0] crc;
    logic [31:0] fcs;
    if (preamble_ok && length > 1518) begin
      port_count[port][7]++;
      return;
    end
    if (!preamble_ok || length < 64) begin
      count_fcs_error(port);
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) crc = crc32_byte(crc, mac_buf[port][i]);
    fcs = {mac_buf[port][length - 1], mac_buf[port][length - 2], mac_buf[port][length - 3],
           mac_buf[port][length - 4]};
    if (~crc != fcs) begin
      count_fcs_error(port);
      return;
    end
    if (domain_reset[4] || !ref_ok) return;
    port_count[port][0]++;
    if (fault == "counter" && port == 2 && port_count[port][0] == 1) port_count[port][0]++;
    take_section(port, length - 4);
  endtask

  for (genvar n = 0; n < 4; n++) begin : gen_mac
    logic [3:0] low;
    logic       dv;
    int         count = 0;
    int         preamble = 0;
    bit         in_frame = 0;
    bit         preamble_ok = 0;

    always @(posedge phy_rxc[n]) begin
      rxc_seen[n] = $realtime;
      low = phy_rxd[4*n+3:4*n];
      dv  = phy_rx_ctl[n];
    end

    always @(negedge phy_rxc[n]) begin
      logic [7:0] value;
      rxc_seen[n] = $realtime;
      value = {phy_rxd[4*n+3:4*n], low};
      if (!port_up[n]) begin
        port_up[n] = 1;
        port_block_slot[n] = next_key / 14 + 1;
      end
      if (domain_reset[n]) begin
        in_frame = 0;
      end else if (dv) begin
        if (!in_frame) begin
          in_frame = 1;
          preamble = 0;
          count = 0;
          preamble_ok = 0;
        end
        if (!preamble_ok) begin
          if (preamble < 7 && value == 8'h55) preamble++;
          else if (preamble == 7 && value == 8'hD5) preamble_ok = 1;
          else preamble = 99;
        end else if (count < 2048) begin
          mac_buf[n][count] = value;
          count++;
        end
      end else if (in_frame) begin
        in_frame = 0;
        end_frame(n, count, preamble_ok);
      end
    end

    // A stopped RXC cuts the frame in flight and counts a link down event.
    always begin
      #(100.0);
      if (port_up[n] && $realtime - rxc_seen[n] > 40.0) begin
        port_up[n] = 0;
        port_count[n][6]++;
        if (in_frame) begin
          in_frame = 0;
          port_count[n][1]++;
        end
      end
    end
  end

  // LINK CLOCKS

  always @(posedge ref_clk) begin
    if (ref_seen > 0.0 && $realtime - ref_seen < 40.0) begin
      ref_period = $realtime - ref_seen;
      ref_seen = $realtime;
      for (int i = 0; i < 16; i++) begin
        edge_clk = ~edge_clk;
        if (edge_aligned) lclk = edge_clk;
        #(ref_period / 32.0);
        lclk = edge_clk;
        if (i < 15) #(ref_period / 32.0);
      end
    end else begin
      ref_seen = $realtime;
    end
  end

  always begin
    #(100.0);
    if (ref_ok && $realtime - ref_seen > 200.0) begin
      ref_ok = 0;
      status_sticky[0] = 1'b1;
      clear_buf_domain();
      clear_word_domain();
      time_valid = 0;
      left_active = 0;
      right_active = 0;
    end else if (!ref_ok && $realtime - ref_seen < 100.0) begin
      ref_ok = 1;
      ref_ok_since = $realtime;
    end
  end

  assign link_clk = {4{lclk}};

  // TIME BASE

  function automatic int symbol_at(input int tick_in_slot);
    if (tick_in_slot < 1112) return 0;
    return 1 + (tick_in_slot - 1112) / 1096;
  endfunction

  function automatic bit symbol_start(input int tick_in_slot);
    return tick_in_slot == 0 || (tick_in_slot >= 1112 && (tick_in_slot - 1112) % 1096 == 0);
  endfunction

  task automatic set_marker_time();
    marker_time = (air + output_offset) % TICKS_FRAME;
    marker_frame = air_frame + (air + output_offset) / TICKS_FRAME;
    update_next_key();
  endtask

  task automatic update_next_key();
    int slot;
    int symbol;
    int frame;
    slot = marker_time / 15360;
    symbol = symbol_at(marker_time % 15360) + 1;
    frame = marker_frame;
    if (symbol == 14) begin
      symbol = 0;
      slot++;
      if (slot == 20) begin
        slot = 0;
        frame++;
      end
    end
    next_key = ((frame % 256) * 280 + slot * 14 + symbol) % KEY_WRAP;
  endtask

  task automatic tick();
    air++;
    if (air == TICKS_FRAME) begin
      air = 0;
      air_frame++;
    end
    marker_time++;
    if (marker_time == TICKS_FRAME) begin
      marker_time = 0;
      marker_frame++;
    end
    if (symbol_start(marker_time % 15360)) begin
      if (word_control[0] && !domain_reset[5] && (!carrier_hold || fault == "hold")) start_frame(next_key);
      for (int n = 0; n < 4; n++)
        if (port_block_slot[n] >= 0 && next_key / 14 >= port_block_slot[n]) port_block_slot[n] = -1;
      update_next_key();
    end
  endtask

  // The tick grid is placed on the word clock nearest to the pin edge, which
  // puts the left markers within half a word clock of their due time.
  real pps_edge_at = 0.0;
  real strobe_edge_at = 0.0;

  always @(posedge pps_in) pps_edge_at = $realtime;
  always @(posedge strobe_10ms) strobe_edge_at = $realtime;

  task automatic align_ticks(input real edge_at);
    int words;
    words = $rtoi(($realtime - edge_at) / (ref_period / 4.0) + 0.5);
    if (fault == "offset") words--;
    air = words / 4;
    sub = words % 4;
    set_marker_time();
  endtask

  task automatic time_step();
    pps_sync = {pps_sync[1:0], pps_in};
    strobe_sync = {strobe_sync[1:0], strobe_10ms};
    if (pps_sync[2:1] == 2'b01 && frame_load[8] && !domain_reset[5]) begin
      air_frame = frame_load[7:0];
      time_valid = 1;
      frame_load[8] = 1'b0;
      align_ticks(pps_edge_at);
    end else if (strobe_sync[2:1] == 2'b01 && time_valid) begin
      if (air >= TICKS_FRAME / 2) air_frame++;
      align_ticks(strobe_edge_at);
    end else if (time_valid) begin
      sub++;
      if (sub == 4) begin
        sub = 0;
        tick();
      end
    end
  endtask

  // FRAME BUILDER

  // The k4 fault sends the first symbol after a word-domain hold on the left links only.
  task automatic start_frame(input int key);
    frame_key = key;
    frame_count++;
    frame_nprb = word_copy;
    frame_groups = (word_copy + 3) / 4;
    frame_words = 4 + 225 * frame_groups + 2;
    trailer = frame_words - 2;
    mute_map = '0;
    left_active = 1;
    left_index = 0;
    left_wait = (fault == "spacing" && frame_count == 6) ? 3 : 0;
    right_wait = left_wait + (fault == "skew" ? 4 : 1);
    if (fault == "k4" && word_restart) right_wait = 0;
    word_restart = 0;
    for (int n = 0; n < 4; n++) begin
      frame_mem[n][0] = 16'hF628;
      frame_mem[n][1] = 16'h9D17;
      frame_mem[n][2] = {8'(key / 280), 3'h0, 5'((key % 280) / 14)};
      frame_mem[n][3] = {2'h0, 2'(n), 4'(key % 14), 2'h0, fault == "nprb_field" ? 2'h0 : 2'(word_copy % 4),
                         4'(frame_groups)};
      link_count[n][0]++;
    end
  endtask

  function automatic bit group_ready(input int key, input int group);
    int slot_count;
    bit ready;
    slot_count = key / 14;
    ready = !domain_reset[5] && weight_tag[(slot_count % 4) * 14 + group] == slot_count;
    for (int p = 4 * group; p < 4 * group + 4; p++)
      for (int l = 0; l < 8; l++)
        if (p < frame_nprb && prb_tag[((key % 16) * 8 + l) * 56 + p] != key) ready = 0;
    return ready;
  endfunction

  // Antenna a carries layer (a mod 8) times -1.0, shifted by PRECODE_SHIFT with
  // rounding half up and saturated, then compressed as the specification says.
  function automatic int precoded(input int index, input int k);
    longint sum;
    sum = -longint'(sample[index * 24 + k]) * 32768;
    if (precode_shift[4:0] > 0) sum = (sum + (longint'(1) << (precode_shift[4:0] - 1))) >>> precode_shift[4:0];
    if (sum > 32767) sum = 32767;
    if (sum < -32768) sum = -32768;
    return int'(sum);
  endfunction

  task automatic build_group(input int group);
    bit          muted;
    int          at;
    int          value;
    int          exponent;
    int          index;
    bit          fits;
    logic [223:0] block;
    muted = !group_ready(frame_key, group);
    mute_map[group] = muted;
    if (muted) buf_count[10]++;
    else buf_count[9]++;
    for (int n = 0; n < 4; n++) begin
      at = 4 + 225 * group;
      frame_mem[n][at] = {muted, 11'h0, 4'(group)};
      if (muted) link_count[n][1]++;
      for (int j = 0; j < 4; j++)
        for (int a = 4 * n; a < 4 * n + 4; a++) begin
          block = '0;
          if (!muted && 4 * group + j < frame_nprb) begin
            index = ((frame_key % 16) * 8 + a % 8) * 56 + 4 * group + j;
            exponent = 0;
            fits = 0;
            while (!fits && exponent < 7) begin
              fits = 1;
              for (int k = 0; k < 24; k++) begin
                value = precoded(index, k) >>> exponent;
                if (value > 255 || value < -256) fits = 0;
              end
              if (!fits) exponent++;
            end
            block[223:216] = 8'(exponent);
            for (int k = 0; k < 24; k++) begin
              value = precoded(index, k);
              if (exponent > 0) value = (value + (1 << (exponent - 1))) >>> exponent;
              if (value > 255) value = 255;
              if (value < -256) value = -256;
              block[215 - 9 * k -: 9] = 9'(value);
            end
          end
          for (int w = 0; w < 14; w++) frame_mem[n][at + 1 + 14 * (4 * j + (a - 4 * n)) + w] = block[223 - 16 * w -: 16];
        end
    end
    if (fault == "mute" && frame_count == 3 && muted) frame_mem[0][at + 5] = 16'h0001;
    if (fault == "exponent" && frame_count == 9 && !muted) frame_mem[1][at + 1] = 16'h0900;
    if (fault == "beyond" && !muted && group == frame_groups - 1 && frame_nprb % 4 != 0) begin
      frame_mem[1][at + 1 + 56 * 3 + 20] = 16'h0010;
      fault = "";
    end
  endtask

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--) c = (c[15] ^ word[i]) ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  task automatic build_trailer();
    logic [15:0] crc;
    for (int n = 0; n < 4; n++) begin
      frame_mem[n][trailer] = 16'(mute_map);
      if (fault == "trailer_high" && frame_count == 4 && n == 2) frame_mem[n][trailer][15] = 1'b1;
      if (fault == "trailer" && frame_count == 4 && n == 3) frame_mem[n][trailer][0] = ~mute_map[0];
      crc = 16'hFFFF;
      for (int i = 2; i <= trailer; i++) crc = crc_step(crc, frame_mem[n][i]);
      if (fault == "crc" && frame_count == 5 && n == 1) crc = crc ^ 16'h0100;
      frame_mem[n][trailer + 1] = crc;
    end
  endtask

  // SERIALIZER

  initial begin
    left_word = '{16'hCCCC, 16'hCCCC};
    right_word = '{16'hCCCC, 16'hCCCC};
  end

  task automatic left_word_tick();
    time_step();
    if (left_wait > 0) begin
      left_wait--;
      for (int n = 0; n < 2; n++) left_word[n] = 16'hCCCC;
    end else if (left_active && left_index < frame_words) begin
      if (left_index >= 4 && left_index < trailer && (left_index - 4) % 225 == 0)
        build_group((left_index - 4) / 225);
      if (left_index == trailer) build_trailer();
      for (int n = 0; n < 2; n++) left_word[n] = frame_mem[n][left_index];
      left_index++;
      if (left_index == frame_words) left_active = 0;
    end else begin
      for (int n = 0; n < 2; n++) left_word[n] = 16'hCCCC;
      if (frame_count == 2) words_since_frame++;
      if (fault == "idle" && words_since_frame == 100) left_word[0] = 16'h1234;
    end
  endtask

  task automatic right_word_tick();
    if (right_wait > 0) begin
      right_wait--;
      if (right_wait == 0) begin
        right_active = 1;
        right_index = 0;
      end
    end
    if (right_active && right_index < frame_words) begin
      for (int n = 0; n < 2; n++) right_word[n] = frame_mem[n + 2][right_index];
      right_index++;
      if (right_index == frame_words) right_active = 0;
    end else begin
      for (int n = 0; n < 2; n++) right_word[n] = 16'hCCCC;
    end
  endtask

  logic [15:0] data_out = 16'hFFFF;

  // The right divider is set against the left one at the first edge, because
  // simulators differ on whether a variable initialised at time 0 triggers @.
  bit divider_started = 0;

  always @(edge_clk) begin
    if (!divider_started) begin
      right_phase_count = (left_phase + 2 * right_phase) % 4;
      divider_started = 1;
    end
    if (left_phase == 0) left_word_tick();
    if (right_phase_count == 0) right_word_tick();
    for (int i = 0; i < 4; i++) begin
      data_out[i]      = left_word[0][4 * i + 3 - left_phase];
      data_out[4 + i]  = left_word[1][4 * i + 3 - left_phase];
      data_out[8 + i]  = right_word[0][4 * i + 3 - right_phase_count];
      data_out[12 + i] = right_word[1][4 * i + 3 - right_phase_count];
    end
    left_phase = (left_phase + 1) % 4;
    right_phase_count = (right_phase_count + 1) % 4;
  end

  bit unknown_out = 0;

  initial begin
    #(1.0);
    if (fault == "xout") begin
      #(30000.0);
      unknown_out = 1;
    end
  end

  assign link_data = unknown_out ? 16'hxxxx : data_out;

endmodule
