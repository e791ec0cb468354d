// Top level of the downlink reorder-and-precode image.
module dlrp_top
  import dl_pkg::*;
  import link_pkg::*;
#(
  parameter bit FALLBACK = 1'b0       // host, clocks and idle links only
) (
  input  logic         clk_25m,
  input  logic         ref_clk,

  input  logic [3:0]   phy_rxc,
  input  logic [3:0]   phy_rx_ctl,
  input  logic [15:0]  phy_rxd,
  output wire [3:0]    phy_txc,
  output logic [3:0]   phy_tx_ctl,
  output logic [15:0]  phy_txd,
  output logic         phy_mdc,
  inout  wire          phy_mdio,
  output logic         phy_reset_n,

  output wire [3:0]    link_clk,
  output wire [15:0]   link_data,

  input  logic         host_sclk,
  input  logic         host_cs_n,
  input  logic         host_mosi,
  output wire          host_miso,
  output logic         host_irq_n,
  input  logic         pps_in,
  input  logic         strobe_10ms,

  output logic         flash_cs_n,
  output logic         flash_mosi,
  input  logic         flash_miso
);

  // CLOCKS
  logic ctl_clk, buf_clk, word_clk, sclk_r;
  logic edge_clk_left, edge_clk_right;
  logic pll_a_lock, pll_b_lock;
  logic divider_reset;

  clock_tree u_clocks (
    .clk_25m        (clk_25m),
    .ref_clk        (ref_clk),
    .divider_reset  (divider_reset),
    .ctl_clk        (ctl_clk),
    .pll_a_lock     (pll_a_lock),
    .buf_clk        (buf_clk),
    .edge_clk_left  (edge_clk_left),
    .edge_clk_right (edge_clk_right),
    .word_clk       (word_clk),
    .sclk_r         (sclk_r),
    .pll_b_lock     (pll_b_lock)
  );

  // RESETS
  logic       ctl_rst_n, buf_rst_sync_n, word_rst_sync_n, sclk_r_rst_n, timebase_rst_sync_n;
  logic       buf_path_sync_n, word_path_sync_n;
  logic [7:0] buf_rst_n, word_rst_n;
  logic [3:0] rx_rst_n;
  logic [5:0] domain_reset;
  logic       ref_lost;
  logic       carrier_hold;
  carrier_t   buf_carrier, word_carrier;

  reset_ctl u_resets (
    .ctl_clk        (ctl_clk),
    .pll_a_lock     (pll_a_lock),
    .pll_b_lock     (pll_b_lock),
    .ref_lost       (ref_lost),
    .domain_reset   (domain_reset),
    .carrier_hold   (carrier_hold),
    .rx_clk         (phy_rxc),
    .buf_clk        (buf_clk),
    .word_clk       (word_clk),
    .sclk_r         (sclk_r),
    .ctl_rst_n      (ctl_rst_n),
    .rx_rst_n       (rx_rst_n),
    .buf_rst_n      (buf_rst_sync_n),
    .buf_path_rst_n (buf_path_sync_n),
    .word_rst_n     (word_rst_sync_n),
    .word_path_rst_n (word_path_sync_n),
    .sclk_r_rst_n   (sclk_r_rst_n),
    .timebase_rst_n (timebase_rst_sync_n),
    .divider_reset  (divider_reset)
  );

  // The buffer and word domains have hundreds to thousands of reset loads, so each
  // group of them takes its own registered copy rather than one fabric net. Copy 0
  // resets the domain's registers, the others its data path, which a carrier change
  // holds as well.
  reset_tree #(.COPIES(1)) u_buf_register_tree (
    .clk        (buf_clk),
    .rst_n      (buf_rst_sync_n),
    .rst_n_copy (buf_rst_n[0])
  );

  reset_tree #(.COPIES(7)) u_buf_reset_tree (
    .clk        (buf_clk),
    .rst_n      (buf_path_sync_n),
    .rst_n_copy (buf_rst_n[7:1])
  );

  reset_tree #(.COPIES(1)) u_word_register_tree (
    .clk        (word_clk),
    .rst_n      (word_rst_sync_n),
    .rst_n_copy (word_rst_n[0])
  );

  reset_tree #(.COPIES(7)) u_word_reset_tree (
    .clk        (word_clk),
    .rst_n      (word_path_sync_n),
    .rst_n_copy (word_rst_n[7:1])
  );

  // TIME BASE RESET TREE
  // The right serializers take a copy of their own, so that the long route across the die
  // is a timed word-clock path into it rather than the reset crossing behind it.
  localparam int TB_TIMING = 0, TB_RIGHT = 1, TB_SCHED = 2, TB_LINKS = 3, TB_RIGHT_LINKS = 4;

  logic [4:0] timebase_copy_n;
  logic       timebase_rst_n;      // buffer controller's time copy, in the data path

  reset_tree #(.COPIES(5)) u_timebase_reset_tree (
    .clk        (word_clk),
    .rst_n      (timebase_rst_sync_n),
    .rst_n_copy (timebase_copy_n)
  );

  assign timebase_rst_n = timebase_copy_n[TB_SCHED];

  // HOST REGISTERS
  logic       accept_sections;
  logic [3:0] port_enable;
  logic [3:0] window_depth;
  logic [15:0] deadline_trim;
  logic       links_enable;
  logic [15:0] output_offset;
  logic [4:0] precode_shift;
  logic [7:0] frame_load_number;
  logic       frame_load_arm;
  logic       frame_loaded;
  logic       host_miso_out, host_miso_oe;
  logic       phy_mdio_out, phy_mdio_oe, phy_mdio_pad;

  logic [3:0] port_up;
  logic       buf_time_valid;
  logic [7:0] sched_symbol;
  logic [3:0] ev_frames_ok, ev_fcs_errors, ev_fifo_overflow, ev_malformed;
  logic [3:0] ev_other_type, ev_section_abort, ev_link_down, ev_oversize_frames;
  logic       ev_data_section, ev_weight_section, ev_prb_early, ev_prb_late, ev_prb_duplicate;
  logic       ev_prb_aborted, ev_weight_early, ev_weight_late, ev_weight_duplicate;
  logic       ev_group_issued, ev_group_muted, ev_group_taken_back;
  logic [3:0] ev_symbol_sent_word, ev_muted_scheduler_word, ev_muted_framer_word, ev_stale_word;
  logic       ev_job_done;
  logic       time_valid;
  sym_pos_t   word_pos;
  logic [7:0] next_frame;
  logic [4:0] next_slot;
  logic [3:0] next_symbol;

  host_unit #(.FALLBACK(FALLBACK)) u_host (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (ctl_rst_n),
    .buf_clk           (buf_clk),
    .buf_rst_n         (buf_rst_n[0]),
    .word_clk          (word_clk),
    .word_rst_n        (word_rst_n[0]),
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
    .host_miso         (host_miso_out),
    .host_miso_oe      (host_miso_oe),
    .host_irq_n        (host_irq_n),
    .phy_reset_n       (phy_reset_n),
    .phy_mdc           (phy_mdc),
    .phy_mdio_out      (phy_mdio_out),
    .phy_mdio_oe       (phy_mdio_oe),
    .phy_mdio_in       (phy_mdio_pad),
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
    .frame_ok          (ev_frames_ok),
    .fcs_error         (ev_fcs_errors),
    .fifo_overflow     (ev_fifo_overflow),
    .malformed         (ev_malformed),
    .other_type        (ev_other_type),
    .section_abort     (ev_section_abort),
    .link_down         (ev_link_down),
    .oversize_frame    (ev_oversize_frames),
    .data_section      (ev_data_section),
    .weight_section    (ev_weight_section),
    .prb_early         (ev_prb_early),
    .prb_late          (ev_prb_late),
    .prb_duplicate     (ev_prb_duplicate),
    .prb_aborted       (ev_prb_aborted),
    .weight_early      (ev_weight_early),
    .weight_late       (ev_weight_late),
    .weight_duplicate  (ev_weight_duplicate),
    .group_issued      (ev_group_issued),
    .group_muted       (ev_group_muted),
    .group_taken_back  (ev_group_taken_back),
    .links_enable      (links_enable),
    .output_offset     (output_offset),
    .precode_shift     (precode_shift),
    .frame_load_number (frame_load_number),
    .frame_load_arm    (frame_load_arm),
    .frame_loaded      (frame_loaded),
    .time_valid        (time_valid),
    .time_frame        (next_frame),
    .time_slot         (next_slot),
    .time_symbol       (next_symbol),
    .symbol_sent       (ev_symbol_sent_word),
    .muted_scheduler   (ev_muted_scheduler_word),
    .muted_framer      (ev_muted_framer_word),
    .stale             (ev_stale_word),
    .job_done          (ev_job_done)
  );

  assign host_miso = host_miso_oe ? host_miso_out : 1'bz;
  assign phy_mdio  = phy_mdio_oe ? phy_mdio_out : 1'bz;

  // nextpnr packs this flop into the input register of the phy_mdio pin.
  (* syn_useioff *)
  always_ff @(posedge ctl_clk) phy_mdio_pad <= phy_mdio;

  // TIME_STATUS names the symbol of the next marker, one on from the last one due
  always_ff @(posedge word_clk) begin
    next_frame  <= word_pos.frame;
    next_slot   <= word_pos.slot;
    next_symbol <= word_pos.symbol + 4'd1;
    if (word_pos.symbol == 4'(NSYM_SLOT - 1)) begin
      next_symbol <= '0;
      next_slot   <= word_pos.slot + 5'd1;
      if (word_pos.slot == 5'(NSLOT_FRAME - 1)) begin
        next_slot  <= '0;
        next_frame <= word_pos.frame + 8'd1;
      end
    end
  end

  // RGMII TRANSMIT
  // The image sends nothing, so only the transmit clock runs.
  for (genvar n = 0; n < 4; n++) begin : g_txc
    ODDRX1F u_txc (.SCLK(ctl_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(phy_txc[n]));
  end

  assign phy_tx_ctl = '0;
  assign phy_txd    = '0;

  // TIME BASE
  logic     pps_word, strobe_word;
  logic     send_enable, sym_start, marker;
  logic     copy_send, copy_slot;
  time_copy_t copy_data;
  logic [8:0] copy_last;
  logic     word_epoch;
  logic     start_safe;
  logic     ref_present;

  assign ref_present = !ref_lost;

  cdc_sync #(.W(2)) u_strobe_sync (
    .clk   (word_clk),
    .rst_n (timebase_copy_n[TB_TIMING]),
    .d     ({pps_in, strobe_10ms}),
    .q     ({pps_word, strobe_word})
  );

  logic ref_present_word, links_enable_word;

  cdc_sync #(.W(1)) u_ref_sync (
    .clk   (word_clk),
    .rst_n (timebase_copy_n[TB_TIMING]),
    .d     (ref_present),
    .q     (ref_present_word)
  );

  symbol_timing u_timing (
    .clk           (word_clk),
    .rst_n         (timebase_copy_n[TB_TIMING]),
    .pps           (pps_word),
    .strobe        (strobe_word),
    .ref_present   (ref_present_word),
    .links_enable  (links_enable_word),
    .output_offset (output_offset),
    .load_frame    (frame_load_number),
    .load_arm      (frame_load_arm),
    .load_done     (frame_loaded),
    .time_valid    (time_valid),
    .send_enable   (send_enable),
    .sym_start     (sym_start),
    .marker        (marker),
    .pos           (word_pos),
    .epoch         (word_epoch),
    .copy_send     (copy_send),
    .copy_slot     (copy_slot),
    .copy_data     (copy_data),
    .copy_last     (copy_last),
    .start_safe    (start_safe)
  );

  // The register block is reset with the word domain, the time base is not, so the
  // link enable is held low only while the registers themselves are in reset.
  assign links_enable_word = links_enable & word_rst_n[0];

  // Right-side copy of the marker time
  // It also carries the word domain's carrier to the right framers, and holds the start of
  // the left framers after a word-domain hold until the right side can start on the same
  // marker.
  logic     right_time_valid, right_send_enable, right_sym_start, right_marker;
  sym_pos_t right_pos;
  carrier_t right_carrier;
  logic     right_epoch;
  logic     start_gate;

  time_copy #(.CYCLES_PER_TICK(4), .FRAMERS(1'b1)) u_time_right (
    .src_clk     (word_clk),
    .src_rst_n   (timebase_copy_n[TB_RIGHT]),
    .copy_send   (copy_send),
    .copy_slot   (copy_slot),
    .copy_data   (copy_data),
    .copy_last   (copy_last),
    .copy_nprb   (word_carrier.nprb),
    .start_safe  (start_safe),
    .gate_rst_n  (word_rst_n[4]),
    .links_on    (links_enable_word),
    .start_gate  (start_gate),
    .clk         (sclk_r),
    .rst_n       (sclk_r_rst_n),
    .time_valid  (right_time_valid),
    .send_enable (right_send_enable),
    .sym_start   (right_sym_start),
    .marker      (right_marker),
    .pos         (right_pos),
    .epoch       (right_epoch),
    .carrier     (right_carrier)
  );

  // DATA PATH
  logic [3:0][15:0] link_word;
  logic [3:0]       ev_symbol_sent, ev_muted_scheduler, ev_muted_framer, ev_stale;

  if (FALLBACK) begin : g_fallback
    assign link_word         = {4{LINK_IDLE}};
    assign port_up           = '0;
    assign buf_time_valid    = 1'b0;
    assign sched_symbol      = '0;
    assign {ev_frames_ok, ev_fcs_errors, ev_fifo_overflow, ev_malformed} = '0;
    assign {ev_other_type, ev_section_abort, ev_link_down, ev_oversize_frames} = '0;
    assign {ev_data_section, ev_weight_section, ev_prb_early, ev_prb_late, ev_prb_duplicate} = '0;
    assign {ev_prb_aborted, ev_weight_early, ev_weight_late, ev_weight_duplicate} = '0;
    assign {ev_group_issued, ev_group_muted, ev_group_taken_back} = '0;
    assign {ev_symbol_sent, ev_muted_scheduler, ev_muted_framer, ev_stale} = '0;
    assign ev_job_done = 1'b0;
  end else begin : g_data_path
    dlrp_data_path u_data_path (.*);
  end

  // EVENTS ON THE WORD CLOCK
  // Right framers count on sclk_r, so their pulses cross as toggles. Both sides of the
  // toggles take the word domain's register reset, which a carrier hold leaves alone. A
  // toggle cleared by the hold would otherwise count once more, and a destination held with
  // it would lose an event still in flight.
  logic right_event_rst_n;

  reset_sync u_right_event_rst (.clk(sclk_r), .arst_n(word_rst_n[0]), .rst_n(right_event_rst_n));

  assign ev_symbol_sent_word[1:0]     = ev_symbol_sent[1:0];
  assign ev_muted_scheduler_word[1:0] = ev_muted_scheduler[1:0];
  assign ev_muted_framer_word[1:0]    = ev_muted_framer[1:0];
  assign ev_stale_word[1:0]           = ev_stale[1:0];

  for (genvar n = 2; n < 4; n++) begin : g_right_events
    cdc_pulse u_sent   (.src_clk(sclk_r), .src_rst_n(right_event_rst_n), .src_pulse(ev_symbol_sent[n]),
                        .dst_clk(word_clk), .dst_rst_n(word_rst_n[0]), .dst_pulse(ev_symbol_sent_word[n]));
    cdc_pulse u_msched (.src_clk(sclk_r), .src_rst_n(right_event_rst_n), .src_pulse(ev_muted_scheduler[n]),
                        .dst_clk(word_clk), .dst_rst_n(word_rst_n[0]), .dst_pulse(ev_muted_scheduler_word[n]));
    cdc_pulse u_mframe (.src_clk(sclk_r), .src_rst_n(right_event_rst_n), .src_pulse(ev_muted_framer[n]),
                        .dst_clk(word_clk), .dst_rst_n(word_rst_n[0]), .dst_pulse(ev_muted_framer_word[n]));
    cdc_pulse u_stale  (.src_clk(sclk_r), .src_rst_n(right_event_rst_n), .src_pulse(ev_stale[n]),
                        .dst_clk(word_clk), .dst_rst_n(word_rst_n[0]), .dst_pulse(ev_stale_word[n]));
  end

  // LINK OUTPUTS
  // The serializers follow the time base, not the host's word-domain reset, so the link
  // clocks keep running through that reset.
  logic [3:0] tx_rst_n;
  logic       right_tx_rst_n;

  reset_sync u_right_tx_rst (.clk(sclk_r), .arst_n(timebase_copy_n[TB_RIGHT_LINKS]), .rst_n(right_tx_rst_n));

  assign tx_rst_n = {right_tx_rst_n, right_tx_rst_n, timebase_copy_n[TB_LINKS], timebase_copy_n[TB_LINKS]};

  for (genvar n = 0; n < 4; n++) begin : g_link_tx
    if (n < 2) begin : g_left
      link_tx u_tx (
        .eclk     (edge_clk_left),
        .sclk     (word_clk),
        .rst_n    (tx_rst_n[n]),
        .word     (link_word[n]),
        .data_out (link_data[4*n +: 4]),
        .clk_out  (link_clk[n])
      );
    end else begin : g_right
      link_tx u_tx (
        .eclk     (edge_clk_right),
        .sclk     (sclk_r),
        .rst_n    (tx_rst_n[n]),
        .word     (link_word[n]),
        .data_out (link_data[4*n +: 4]),
        .clk_out  (link_clk[n])
      );
    end
  end

endmodule
