// Receive ports, reorder buffers, precode array and link framers of the image.
module dlrp_data_path
  import dl_pkg::*;
  import link_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic             buf_clk,
  input  logic             word_clk,
  input  logic             sclk_r,
  input  logic [7:0]       buf_rst_n,          // copies: 0 host, 1 to 4 ports, 5 scheduler, 6 buffers, 7 weights
  input  logic [7:0]       word_rst_n,         // copies: 0 host, 1 scheduler, 2 buffer reads, 3 array, 4 to 7 framers
  input  logic             sclk_r_rst_n,
  input  logic             timebase_rst_n,
  input  logic [3:0]       rx_rst_n,

  // RGMII RECEIVE
  input  logic [3:0]       phy_rxc,
  input  logic [3:0]       phy_rx_ctl,
  input  logic [15:0]      phy_rxd,

  // REGISTERS
  input  logic             accept_sections,
  input  logic [3:0]       port_enable,
  input  logic [3:0]       window_depth,
  input  logic [15:0]      deadline_trim,
  input  logic [4:0]       precode_shift,

  // CARRIER, STATIC OUTSIDE A CARRIER CHANGE
  input  carrier_t         buf_carrier,        // buf_clk
  input  carrier_t         word_carrier,       // word_clk
  input  carrier_t         right_carrier,      // sclk_r, from the right time copy

  // TIME BASE
  input  logic             send_enable,
  input  logic             start_gate,         // left framers may start after a word-domain hold
  input  logic             sym_start,
  input  logic             marker,
  input  logic             time_valid,
  input  sym_pos_t         word_pos,
  input  logic             word_epoch,
  input  logic             copy_send,
  input  logic             copy_slot,
  input  time_copy_t       copy_data,
  input  logic             right_send_enable,
  input  logic             right_sym_start,
  input  logic             right_marker,
  input  logic             right_time_valid,
  input  sym_pos_t         right_pos,
  input  logic             right_epoch,

  // STATUS AND EVENTS
  output logic [3:0]       port_up,
  output logic             buf_time_valid,
  output logic [7:0]       sched_symbol,
  output logic [3:0]       ev_frames_ok,
  output logic [3:0]       ev_fcs_errors,
  output logic [3:0]       ev_oversize_frames,
  output logic [3:0]       ev_fifo_overflow,
  output logic [3:0]       ev_malformed,
  output logic [3:0]       ev_other_type,
  output logic [3:0]       ev_section_abort,
  output logic [3:0]       ev_link_down,
  output logic             ev_data_section,
  output logic             ev_weight_section,
  output logic             ev_prb_early,
  output logic             ev_prb_late,
  output logic             ev_prb_duplicate,
  output logic             ev_prb_aborted,
  output logic             ev_weight_early,
  output logic             ev_weight_late,
  output logic             ev_weight_duplicate,
  output logic             ev_group_issued,
  output logic             ev_group_muted,
  output logic             ev_group_taken_back,
  output logic [3:0]       ev_symbol_sent,
  output logic [3:0]       ev_muted_scheduler,
  output logic [3:0]       ev_muted_framer,
  output logic [3:0]       ev_stale,
  output logic             ev_job_done,

  // LINK WORDS
  output logic [3:0][15:0] link_word
);

  // RECEIVE PORTS
  logic [NPORT-1:0] sec_valid, sec_ready, sec_abort;
  sec_beat_t        sec_beat [NPORT];

  for (genvar port = 0; port < NPORT; port++) begin : g_rx
    rx_port u_rx (
      .phy_rxc          (phy_rxc[port]),
      .phy_rx_ctl       (phy_rx_ctl[port]),
      .phy_rxd          (phy_rxd[4*port +: 4]),
      .rx_arst_n        (rx_rst_n[port]),
      .buf_clk          (buf_clk),
      .buf_rst_n        (buf_rst_n[1 + port]),
      .carrier          (buf_carrier),
      .sec_valid        (sec_valid[port]),
      .sec_ready        (sec_ready[port]),
      .sec_beat         (sec_beat[port]),
      .sec_abort        (sec_abort[port]),
      .port_up          (port_up[port]),
      .ev_frames_ok     (ev_frames_ok[port]),
      .ev_fcs_errors    (ev_fcs_errors[port]),
      .ev_oversize_frames (ev_oversize_frames[port]),
      .ev_fifo_overflow (ev_fifo_overflow[port]),
      .ev_malformed     (ev_malformed[port]),
      .ev_other_type    (ev_other_type[port]),
      .ev_section_abort (ev_section_abort[port]),
      .ev_link_down     (ev_link_down[port])
    );
  end

  // WINDOW CHECK, CLAIMS AND SCHEDULER
  logic [NPORT-1:0]             wr_valid;
  logic [NPORT-1:0][2:0]        wr_layer;
  logic [NPORT-1:0][BUF_AW-1:0] wr_addr;
  logic [NPORT-1:0][3:0]        wr_be;
  logic [NPORT-1:0][35:0]       wr_data;

  logic        wt_valid, wt_ready, wt_last, load_done;
  logic [1:0]  wt_page;
  logic [3:0]  wt_group, wt_antenna;
  logic [2:0]  wt_layer;
  logic [15:0] wt_re, wt_im;

  logic     job_valid, job_ready;
  job_t     job;
  logic     rel_valid, rel_ready;
  release_t rel;

  buf_ctl u_buf_ctl (
    .clk                 (buf_clk),
    .rst_n               (buf_rst_n[5]),
    .word_clk            (word_clk),
    .word_rst_n          (word_rst_n[1]),
    .sec_valid           (sec_valid),
    .sec_ready           (sec_ready),
    .sec_beat            (sec_beat),
    .sec_abort           (sec_abort),
    .port_up             (port_up),
    .accept_sections     (accept_sections),
    .port_enable         (port_enable),
    .window_depth        (window_depth),
    .deadline_trim       (deadline_trim),
    .carrier             (buf_carrier),
    .copy_send           (copy_send),
    .copy_slot           (copy_slot),
    .copy_data           (copy_data),
    .timebase_rst_n      (timebase_rst_n),
    .wr_valid            (wr_valid),
    .wr_layer            (wr_layer),
    .wr_addr             (wr_addr),
    .wr_be               (wr_be),
    .wr_data             (wr_data),
    .wt_valid            (wt_valid),
    .wt_ready            (wt_ready),
    .wt_page             (wt_page),
    .wt_group            (wt_group),
    .wt_antenna          (wt_antenna),
    .wt_layer            (wt_layer),
    .wt_re               (wt_re),
    .wt_im               (wt_im),
    .wt_last             (wt_last),
    .load_done           (load_done),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job                 (job),
    .rel_valid           (rel_valid),
    .rel_ready           (rel_ready),
    .rel                 (rel),
    .time_valid          (buf_time_valid),
    .sched_symbol        (sched_symbol),
    .ev_data_section     (ev_data_section),
    .ev_weight_section   (ev_weight_section),
    .ev_prb_early        (ev_prb_early),
    .ev_prb_late         (ev_prb_late),
    .ev_prb_duplicate    (ev_prb_duplicate),
    .ev_prb_aborted      (ev_prb_aborted),
    .ev_weight_early     (ev_weight_early),
    .ev_weight_late      (ev_weight_late),
    .ev_weight_duplicate (ev_weight_duplicate),
    .ev_group_issued     (ev_group_issued),
    .ev_group_muted      (ev_group_muted),
    .ev_group_taken_back (ev_group_taken_back)
  );

  // SYMBOL BUFFERS AND WEIGHT STORE
  logic                    rd_en;
  logic [BUF_AW-1:0]       rd_addr;
  logic [NLAYER-1:0][35:0] rd_data;
  logic [35:0]             rd_data_layer [NLAYER];
  logic                    wrd_en;
  logic [WROW_AW-1:0]      wrd_row;
  logic [WROW_BITS-1:0]    wrd_data;

  sym_buffers u_buffers (
    .buf_clk    (buf_clk),
    .buf_rst_n  (buf_rst_n[6]),
    .wr_valid   (wr_valid),
    .wr_layer   (wr_layer),
    .wr_addr    (wr_addr),
    .wr_be      (wr_be),
    .wr_data    (wr_data),
    .word_clk   (word_clk),
    .word_rst_n (word_rst_n[2]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  for (genvar layer = 0; layer < NLAYER; layer++) begin : g_layer
    assign rd_data_layer[layer] = rd_data[layer];
  end

  weight_store u_weights (
    .buf_clk    (buf_clk),
    .buf_rst_n  (buf_rst_n[7]),
    .wt_valid   (wt_valid),
    .wt_ready   (wt_ready),
    .wt_page    (wt_page),
    .wt_group   (wt_group),
    .wt_antenna (wt_antenna),
    .wt_layer   (wt_layer),
    .wt_re      (wt_re),
    .wt_im      (wt_im),
    .wt_last    (wt_last),
    .load_done  (load_done),
    .word_clk   (word_clk),
    .word_rst_n (word_rst_n[2]),
    .wrd_en     (wrd_en),
    .wrd_row    (wrd_row),
    .wrd_data   (wrd_data)
  );

  // PRECODE ARRAY
  logic [NLINK-1:0] fb_valid, fb_room;
  logic [35:0]      fb_data [NLINK];

  // MULTIPLIER CONSTANTS
  // The constant control inputs of the 96 multipliers come from two global buffers. Tied
  // in fabric, they were routed from one constant driver into the few wires that reach
  // those pins, and the router could not always finish them.
  logic mult_high, mult_low;

  DCCA u_mult_high (.CLKI(1'b1), .CE(1'b1), .CLKO(mult_high));
  DCCA u_mult_low  (.CLKI(1'b0), .CE(1'b1), .CLKO(mult_low));

  precode u_precode (
    .clk           (word_clk),
    .rst_n         (word_rst_n[3]),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel           (rel),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data_layer),
    .wrd_en        (wrd_en),
    .wrd_row       (wrd_row),
    .wrd_data      (wrd_data),
    .precode_shift (precode_shift),
    .carrier       (word_carrier),
    .mult_high     (mult_high),
    .mult_low      (mult_low),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .fb_room       (fb_room),
    .jobs_done     (ev_job_done)
  );

  // LINK FRAMERS
  // Each framer takes the symbol timing through its own register stage. The timing
  // unit sits on one side of the die, and a direct route to the framer on the other
  // side used most of a word clock. All four links get the same stage, so their
  // markers stay aligned. keep stops synthesis from merging the two copies of a
  // side, and the floorplan puts sym_start beside the framer buffer.
  for (genvar link = 0; link < NLINK; link++) begin : g_framer
    localparam bit RIGHT = (link >= 2);

    logic     framer_clk, framer_rst_n;
    (* keep *) logic local_sym_start;    // named for the floorplan
    logic     local_marker, local_send_enable, local_time_valid, local_epoch;
    sym_pos_t local_pos;

    assign framer_clk   = RIGHT ? sclk_r : word_clk;
    assign framer_rst_n = RIGHT ? sclk_r_rst_n : word_rst_n[4 + link];

    (* keep *)
    always_ff @(posedge framer_clk or negedge framer_rst_n)
      if (!framer_rst_n) begin
        local_sym_start   <= 1'b0;
        local_marker      <= 1'b0;
        local_send_enable <= 1'b0;
        local_time_valid  <= 1'b0;
        local_pos         <= '0;
        local_epoch       <= 1'b0;
      end else begin
        local_sym_start   <= RIGHT ? right_sym_start : sym_start;
        local_marker      <= RIGHT ? right_marker : marker;
        local_send_enable <= RIGHT ? right_send_enable : send_enable && start_gate;
        local_time_valid  <= RIGHT ? right_time_valid : time_valid;
        local_pos         <= RIGHT ? right_pos : word_pos;
        local_epoch       <= RIGHT ? right_epoch : word_epoch;
      end

    link_framer #(.LINK(link)) u_framer (
      .wr_clk             (word_clk),
      .wr_rst_n           (word_rst_n[4 + link]),
      .fb_valid           (fb_valid[link]),
      .fb_data            (fb_data[link]),
      .fb_room            (fb_room[link]),
      .rd_clk             (framer_clk),
      .rd_rst_n           (framer_rst_n),
      .sym_start          (local_sym_start),
      .marker             (local_marker),
      .send_enable        (local_send_enable),
      .time_valid         (local_time_valid),
      .pos                (local_pos),
      .epoch              (local_epoch),
      .carrier            (RIGHT ? right_carrier : word_carrier),
      .link_word          (link_word[link]),
      .ev_symbol_sent     (ev_symbol_sent[link]),
      .ev_muted_scheduler (ev_muted_scheduler[link]),
      .ev_muted_framer    (ev_muted_framer[link]),
      .ev_stale           (ev_stale[link])
    );
  end

endmodule
