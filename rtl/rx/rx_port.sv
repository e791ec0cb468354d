// Receive path of one RGMII port, from the pins to section beats on buf_clk.
module rx_port #(
  parameter int ACTIVITY_TIMEOUT = 512     // buf_clk cycles, about 5.6 us
) (
  input  logic       phy_rxc,
  input  logic       phy_rx_ctl,
  input  logic [3:0] phy_rxd,
  input  logic       rx_arst_n,

  input  logic       buf_clk,
  input  logic       buf_rst_n,
  input  dl_pkg::carrier_t carrier,   // buffer clock

  output logic       sec_valid,
  input  logic       sec_ready,
  output dl_pkg::sec_beat_t sec_beat,
  output logic       sec_abort,

  output logic       port_up,

  output logic       ev_frames_ok,
  output logic       ev_fcs_errors,
  output logic       ev_oversize_frames,
  output logic       ev_fifo_overflow,
  output logic       ev_malformed,
  output logic       ev_other_type,
  output logic       ev_section_abort,
  output logic       ev_link_down
);

  localparam int AW     = 11;   // 2,048 words of 32 bits in four EBRs
  localparam int LEN_W  = 11;
  localparam int LEN_AW = 5;

  // RESETS
  logic rx_rst_n;
  logic fifo_rst_n;

  reset_sync u_rx_rst (.clk(phy_rxc), .arst_n(rx_arst_n & buf_rst_n), .rst_n(rx_rst_n));

  // RECEIVE DOMAIN
  logic              rx_dv;
  logic              rx_er;
  logic [7:0]        rx_data;
  logic              link_ok;
  logic              activity;
  logic              mem_we;
  logic [AW-1:0]     mem_waddr;
  logic [31:0]       mem_wdata;
  logic [AW:0]       rd_gray;
  logic              len_push;
  logic [LEN_W-1:0]  len_data;
  logic              len_ready;
  logic [LEN_AW:0]   len_level;
  logic              mac_fcs_error;
  logic              mac_too_long;
  logic              mac_overflow;

  rgmii_rx u_rgmii (
    .clk(phy_rxc), .rst_n(rx_rst_n), .phy_rx_ctl(phy_rx_ctl), .phy_rxd(phy_rxd),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data), .link_ok(link_ok), .activity(activity)
  );

  rx_mac #(.AW(AW), .LEN_W(LEN_W), .LEN_AW(LEN_AW)) u_mac (
    .clk(phy_rxc), .rst_n(rx_rst_n), .fifo_rst_n(fifo_rst_n),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
    .mem_we(mem_we), .mem_waddr(mem_waddr), .mem_wdata(mem_wdata), .rd_gray(rd_gray),
    .len_push(len_push), .len_data(len_data), .len_ready(len_ready), .len_level(len_level),
    .fcs_error(mac_fcs_error), .too_long(mac_too_long), .overflow(mac_overflow)
  );

  // FRAME FIFO
  logic              flush;
  logic              word_valid;
  logic [31:0]       word_data;
  logic              word_first;
  logic              word_last;
  logic [LEN_W-1:0]  word_len;
  logic              word_take;

  frame_fifo #(.AW(AW), .LEN_W(LEN_W), .LEN_AW(LEN_AW)) u_fifo (
    .wclk(phy_rxc), .rx_rst_n(rx_rst_n), .fifo_rst_n(fifo_rst_n),
    .mem_we(mem_we), .mem_waddr(mem_waddr), .mem_wdata(mem_wdata), .rd_gray(rd_gray),
    .len_push(len_push), .len_data(len_data), .len_ready(len_ready), .len_level(len_level),
    .mac_fcs_error(mac_fcs_error), .mac_too_long(mac_too_long), .mac_overflow(mac_overflow),
    .rclk(buf_clk), .rrst_n(buf_rst_n), .flush(flush),
    .word_valid(word_valid), .word_data(word_data), .word_first(word_first), .word_last(word_last),
    .word_len(word_len), .word_take(word_take),
    .fcs_error(ev_fcs_errors), .too_long(ev_oversize_frames), .overflow(ev_fifo_overflow)
  );

  // BUFFER DOMAIN
  section_parser #(.LEN_W(LEN_W)) u_parser (
    .clk(buf_clk), .rst_n(buf_rst_n), .flush(flush), .carrier(carrier),
    .word_valid(word_valid), .word_data(word_data), .word_first(word_first), .word_last(word_last),
    .word_len(word_len), .word_take(word_take),
    .sec_valid(sec_valid), .sec_ready(sec_ready), .sec_beat(sec_beat), .sec_abort(sec_abort),
    .frame_seen(ev_frames_ok), .malformed(ev_malformed), .other_type(ev_other_type)
  );

  assign ev_section_abort = sec_abort;

  port_monitor #(.TIMEOUT(ACTIVITY_TIMEOUT)) u_monitor (
    .clk(buf_clk), .rst_n(buf_rst_n), .activity(activity), .link_ok(link_ok),
    .port_up(port_up), .link_down(ev_link_down)
  );

endmodule
