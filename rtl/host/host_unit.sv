// Host access, registers, counters, reference monitor and flash window in one block.
module host_unit
  import dl_pkg::*;
#(
  parameter bit FALLBACK          = 1'b0,
  parameter int NPORT             = 4,
  parameter int NLINK             = 4,
  parameter int REF_WINDOW_CYCLES = 125_000
) (
  // CLOCKS AND RESETS
  input  logic             ctl_clk,
  input  logic             ctl_rst_n,
  input  logic             buf_clk,
  input  logic             buf_rst_n,
  input  logic             word_clk,
  input  logic             word_rst_n,
  input  logic [NPORT-1:0] rx_rst_n,          // status only
  input  logic             ref_clk,
  input  logic             pll_a_lock,
  input  logic             pll_b_lock,
  output logic [5:0]       domain_reset,      // to reset_ctl
  output logic             ref_lost,          // to reset_ctl
  output logic             carrier_hold,      // to reset_ctl, no reset
  output carrier_t         buf_carrier,       // buffer clock
  output carrier_t         word_carrier,      // word clock

  // PINS
  input  logic             host_sclk,
  input  logic             host_cs_n,
  input  logic             host_mosi,
  output logic             host_miso,
  output logic             host_miso_oe,
  output logic             host_irq_n,
  output logic             phy_reset_n,
  output logic             phy_mdc,
  output logic             phy_mdio_out,
  output logic             phy_mdio_oe,
  input  logic             phy_mdio_in,
  output logic             flash_cs_n,
  output logic             flash_mosi,
  input  logic             flash_miso,

  // BUFFER DOMAIN
  output logic             accept_sections,
  output logic [NPORT-1:0] port_enable,
  output logic [3:0]       window_depth,
  output logic [15:0]      deadline_trim,
  input  logic [NPORT-1:0] port_up,
  input  logic             buf_time_valid,
  input  logic [7:0]       sched_symbol,
  input  logic [NPORT-1:0] frame_ok,
  input  logic [NPORT-1:0] fcs_error,
  input  logic [NPORT-1:0] fifo_overflow,
  input  logic [NPORT-1:0] malformed,
  input  logic [NPORT-1:0] other_type,
  input  logic [NPORT-1:0] section_abort,
  input  logic [NPORT-1:0] link_down,
  input  logic [NPORT-1:0] oversize_frame,
  input  logic             data_section,
  input  logic             weight_section,
  input  logic             prb_early,
  input  logic             prb_late,
  input  logic             prb_duplicate,
  input  logic             prb_aborted,
  input  logic             weight_early,
  input  logic             weight_late,
  input  logic             weight_duplicate,
  input  logic             group_issued,
  input  logic             group_muted,
  input  logic             group_taken_back,

  // WORD DOMAIN
  output logic             links_enable,
  output logic [15:0]      output_offset,
  output logic [4:0]       precode_shift,
  output logic [7:0]       frame_load_number,
  output logic             frame_load_arm,
  input  logic             frame_loaded,
  input  logic             time_valid,
  input  logic [7:0]       time_frame,
  input  logic [4:0]       time_slot,
  input  logic [3:0]       time_symbol,
  input  logic [NLINK-1:0] symbol_sent,
  input  logic [NLINK-1:0] muted_scheduler,
  input  logic [NLINK-1:0] muted_framer,
  input  logic [NLINK-1:0] stale,
  input  logic             job_done
);

  // CONTROL RESET TREE
  // One registered copy per block, all released on the same edge, so that no block's
  // reset net crosses the control logic.
  localparam int CTL_REF = 0, CTL_HOST = 1, CTL_REGS = 2, CTL_FLASH = 3, CTL_MDIO = 4, CTL_CARRIER = 5;

  logic [5:0] ctl_rst_copy_n;

  reset_tree #(.COPIES(6)) u_ctl_reset_tree (
    .clk        (ctl_clk),
    .rst_n      (ctl_rst_n),
    .rst_n_copy (ctl_rst_copy_n)
  );

  // REFERENCE
  logic        ref_present;
  logic        ref_lost_event;
  logic [16:0] ref_freq;

  ref_monitor #(.WINDOW_CYCLES(REF_WINDOW_CYCLES)) u_ref (
    .ref_clk     (ref_clk),
    .clk         (ctl_clk),
    .rst_n       (ctl_rst_copy_n[CTL_REF]),
    .pll_lock    (pll_b_lock),
    .ref_freq    (ref_freq),
    .ref_present (ref_present),
    .ref_lost    (ref_lost),
    .lost_event  (ref_lost_event)
  );

  // HOST ACCESS
  logic        ctl_req;
  logic        ctl_write;
  logic [11:0] ctl_addr;
  logic [31:0] ctl_wdata;
  logic [31:0] ctl_rdata;
  logic        snapshot_start;
  logic        snapshot_busy;
  logic [1:0]  snapshot_kept;
  logic        access_error;

  logic        buf_req;
  logic        buf_write;
  logic        buf_snapshot;
  logic        buf_capture;
  logic        buf_captured;
  logic [11:0] buf_addr;
  logic [31:0] buf_wdata;
  logic [31:0] buf_rdata;

  logic        word_req;
  logic        word_write;
  logic        word_snapshot;
  logic        word_capture;
  logic        word_captured;
  logic [11:0] word_addr;
  logic [31:0] word_wdata;
  logic [31:0] word_rdata;

  host_if u_host (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_copy_n[CTL_HOST]),
    .host_sclk      (host_sclk),
    .host_cs_n      (host_cs_n),
    .host_mosi      (host_mosi),
    .host_miso      (host_miso),
    .host_miso_oe   (host_miso_oe),
    .ctl_req        (ctl_req),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_rdata      (ctl_rdata),
    .snapshot_start (snapshot_start),
    .snapshot_busy  (snapshot_busy),
    .snapshot_kept  (snapshot_kept),
    .access_error   (access_error),
    .buf_clk        (buf_clk),
    .buf_rst_n      (buf_rst_n),
    .buf_req        (buf_req),
    .buf_write      (buf_write),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .buf_rdata      (buf_rdata),
    .buf_snapshot   (buf_snapshot),
    .buf_capture    (buf_capture),
    .buf_captured   (buf_captured),
    .word_clk       (word_clk),
    .word_rst_n     (word_rst_n),
    .word_req       (word_req),
    .word_write     (word_write),
    .word_addr      (word_addr),
    .word_wdata     (word_wdata),
    .word_rdata     (word_rdata),
    .word_snapshot  (word_snapshot),
    .word_capture   (word_capture),
    .word_captured  (word_captured)
  );

  // CONTROL REGISTERS AND FLASH
  logic       flash_select;
  logic       flash_start;
  logic [7:0] flash_tx;
  logic       flash_busy;
  logic [7:0] flash_rx;
  logic       mdio_command_write;
  logic       mdio_clear_dropped;
  logic [31:0] mdio_command;
  logic [31:0] mdio_status;
  logic        carrier_write;
  logic        carrier_refused;
  logic        carrier_busy;
  logic [5:0]  carrier_target;
  logic [5:0]  carrier_buf_seen;
  logic [5:0]  carrier_word_seen;
  logic [5:0]  buf_copy;
  logic [5:0]  word_copy;

  reg_ctl #(.FALLBACK(FALLBACK)) u_reg_ctl (
    .clk            (ctl_clk),
    .rst_n          (ctl_rst_copy_n[CTL_REGS]),
    .req            (ctl_req),
    .write          (ctl_write),
    .addr           (ctl_addr),
    .wdata          (ctl_wdata),
    .rdata          (ctl_rdata),
    .ref_present    (ref_present),
    .ref_lost_event (ref_lost_event),
    .ref_freq       (ref_freq),
    .pll_a_lock     (pll_a_lock),
    .pll_b_lock     (pll_b_lock),
    .access_error   (access_error),
    .snapshot_busy  (snapshot_busy),
    .snapshot_kept  (snapshot_kept),
    .domain_rst_n   ({word_rst_n, buf_rst_n, rx_rst_n}),
    .domain_reset   (domain_reset),
    .snapshot_start (snapshot_start),
    .phy_reset_n    (phy_reset_n),
    .host_irq_n     (host_irq_n),
    .flash_select   (flash_select),
    .flash_start    (flash_start),
    .flash_tx       (flash_tx),
    .flash_busy     (flash_busy),
    .flash_rx       (flash_rx),
    .mdio_command_write (mdio_command_write),
    .mdio_clear_dropped (mdio_clear_dropped),
    .mdio_command   (mdio_command),
    .mdio_status    (mdio_status),
    .carrier_refused (carrier_refused),
    .carrier_busy   (carrier_busy),
    .carrier_hold   (carrier_hold),
    .carrier_target (carrier_target),
    .carrier_buf    (carrier_buf_seen),
    .carrier_word   (carrier_word_seen),
    .carrier_write  (carrier_write)
  );

  // CARRIER
  carrier_ctl u_carrier (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_copy_n[CTL_CARRIER]),
    .write        (carrier_write),
    .wdata        (ctl_wdata),
    .refused      (carrier_refused),
    .busy         (carrier_busy),
    .hold         (carrier_hold),
    .target       (carrier_target),
    .buf_seen     (carrier_buf_seen),
    .word_seen    (carrier_word_seen),
    .buf_clk      (buf_clk),
    .buf_rst_n    (buf_rst_n),
    .buf_copy     (buf_copy),
    .buf_carrier  (buf_carrier),
    .word_clk     (word_clk),
    .word_rst_n   (word_rst_n),
    .word_copy    (word_copy),
    .word_carrier (word_carrier)
  );

  flash_window u_flash (
    .clk        (ctl_clk),
    .rst_n      (ctl_rst_copy_n[CTL_FLASH]),
    .select     (flash_select),
    .start      (flash_start),
    .tx_byte    (flash_tx),
    .busy       (flash_busy),
    .rx_byte    (flash_rx),
    .flash_cs_n (flash_cs_n),
    .flash_mosi (flash_mosi),
    .flash_miso (flash_miso)
  );

  // PHY MANAGEMENT
  mdio_master u_mdio (
    .clk            (ctl_clk),
    .rst_n          (ctl_rst_copy_n[CTL_MDIO]),
    .command_write  (mdio_command_write),
    .write_read     (ctl_wdata[28]),
    .write_phy      (ctl_wdata[25:21]),
    .write_register (ctl_wdata[20:16]),
    .write_data     (ctl_wdata[15:0]),
    .clear_dropped  (mdio_clear_dropped),
    .command        (mdio_command),
    .status         (mdio_status),
    .mdc            (phy_mdc),
    .mdio_out       (phy_mdio_out),
    .mdio_oe        (phy_mdio_oe),
    .mdio_in        (phy_mdio_in)
  );

  // FAR REGISTER BLOCKS
  reg_buf #(.NPORT(NPORT)) u_reg_buf (
    .clk              (buf_clk),
    .rst_n            (buf_rst_n),
    .req              (buf_req),
    .write            (buf_write),
    .addr             (buf_addr),
    .wdata            (buf_wdata),
    .rdata            (buf_rdata),
    .snapshot         (buf_snapshot),
    .capture          (buf_capture),
    .captured         (buf_captured),
    .accept_sections  (accept_sections),
    .port_enable      (port_enable),
    .window_depth     (window_depth),
    .deadline_trim    (deadline_trim),
    .port_up          (port_up),
    .time_valid       (buf_time_valid),
    .sched_symbol     (sched_symbol),
    .carrier          (buf_copy),
    .frame_ok         (frame_ok),
    .fcs_error        (fcs_error),
    .fifo_overflow    (fifo_overflow),
    .malformed        (malformed),
    .other_type       (other_type),
    .section_abort    (section_abort),
    .link_down        (link_down),
    .oversize_frame   (oversize_frame),
    .data_section     (data_section),
    .weight_section   (weight_section),
    .prb_early        (prb_early),
    .prb_late         (prb_late),
    .prb_duplicate    (prb_duplicate),
    .prb_aborted      (prb_aborted),
    .weight_early     (weight_early),
    .weight_late      (weight_late),
    .weight_duplicate (weight_duplicate),
    .group_issued     (group_issued),
    .group_muted      (group_muted),
    .group_taken_back (group_taken_back)
  );

  reg_word #(.NLINK(NLINK)) u_reg_word (
    .clk               (word_clk),
    .rst_n             (word_rst_n),
    .req               (word_req),
    .write             (word_write),
    .addr              (word_addr),
    .wdata             (word_wdata),
    .rdata             (word_rdata),
    .snapshot          (word_snapshot),
    .capture           (word_capture),
    .captured          (word_captured),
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
    .carrier           (word_copy),
    .symbol_sent       (symbol_sent),
    .muted_scheduler   (muted_scheduler),
    .muted_framer      (muted_framer),
    .stale             (stale),
    .job_done          (job_done)
  );

endmodule
