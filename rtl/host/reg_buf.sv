// Buffer-domain registers and counters.
module reg_buf #(
  parameter int NPORT = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req,
  input  logic             write,
  input  logic             snapshot,          // read the captured counters
  input  logic [11:0]      addr,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,
  input  logic             capture,           // one cycle
  output logic             captured,          // one cycle

  // register values
  output logic             accept_sections,
  output logic [NPORT-1:0] port_enable,
  output logic [3:0]       window_depth,
  output logic [15:0]      deadline_trim,        // signed ticks

  // status
  input  logic [NPORT-1:0] port_up,
  input  logic             time_valid,
  input  logic [7:0]       sched_symbol,
  input  logic [5:0]       carrier,           // this domain's copy of CARRIER_PRBS

  // port events, one cycle each
  input  logic [NPORT-1:0] frame_ok,
  input  logic [NPORT-1:0] fcs_error,
  input  logic [NPORT-1:0] fifo_overflow,
  input  logic [NPORT-1:0] malformed,
  input  logic [NPORT-1:0] other_type,
  input  logic [NPORT-1:0] section_abort,
  input  logic [NPORT-1:0] link_down,
  input  logic [NPORT-1:0] oversize_frame,

  // window and scheduler events, one cycle each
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
  input  logic             group_taken_back
);

  // Each port takes eight counter slots so the slot follows the address. Ports past NPORT have
  // no events.
  localparam int NCOUNT = 44;
  localparam int IW     = $clog2(NCOUNT);

  localparam logic [11:0] BUF_CONTROL   = 12'h000;
  localparam logic [11:0] WINDOW_DEPTH  = 12'h001;
  localparam logic [11:0] DEADLINE_TRIM = 12'h002;
  localparam logic [11:0] BUF_STATUS    = 12'h003;
  localparam logic [11:0] COUNTER_CLEAR = 12'h004;
  localparam logic [11:0] BUF_CARRIER   = 12'h005;

  // EVENTS
  logic [NCOUNT-1:0] events;

  always_comb begin
    events = '0;
    for (int n = 0; n < NPORT; n++) begin
      events[8 * n + 0] = frame_ok[n];
      events[8 * n + 1] = fcs_error[n];
      events[8 * n + 2] = fifo_overflow[n];
      events[8 * n + 3] = malformed[n];
      events[8 * n + 4] = other_type[n];
      events[8 * n + 5] = section_abort[n];
      events[8 * n + 6] = link_down[n];
      events[8 * n + 7] = oversize_frame[n];
    end
    events[32 +: 12] = {group_taken_back, group_muted, group_issued,
                        weight_duplicate, weight_late, weight_early,
                        prb_aborted, prb_duplicate, prb_late, prb_early,
                        weight_section, data_section};
  end

  // COUNTER ADDRESS
  // Counters sit at 0x010 to 0x03B, and the RAM index is the address less 0x010. Every request
  // takes the RAM port, so the index comes straight from the address bits.
  logic          counter_hit;
  logic [IW-1:0] counter_index;

  assign counter_index = {addr[5:4] - 2'd1, addr[3:0]};
  assign counter_hit   = addr[11:6] == '0 &&
                         (addr[5:4] == 2'd1 || addr[5:4] == 2'd2 ||
                          (addr[5:4] == 2'd3 && addr[3:0] < 4'd12));

  logic        counter_clear;
  logic [31:0] counter_data;

  assign counter_clear = req && write && addr == COUNTER_CLEAR && wdata[0];

  event_counters #(.N(NCOUNT)) u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_pulse   (events),
    .clear         (counter_clear),
    .capture       (capture),
    .captured      (captured),
    .read_en       (req),
    .read_snapshot (snapshot),
    .read_index    (counter_index),
    .read_data     (counter_data)
  );

  // REGISTERS
  // WINDOW_DEPTH saturates at 14 when written, so it reads back as the depth in use.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accept_sections <= 1'b1;
      port_enable     <= '1;
      window_depth    <= 4'd14;
      deadline_trim   <= '0;
    end else if (req && write) begin
      case (addr)
        BUF_CONTROL: begin
          accept_sections <= wdata[0];
          port_enable     <= wdata[4 +: NPORT];
        end
        WINDOW_DEPTH:  window_depth  <= (wdata > 32'd14) ? 4'd14 : wdata[3:0];
        DEADLINE_TRIM: deadline_trim <= wdata[15:0];
        default: ;
      endcase
    end

  // READ
  logic [31:0] register_data;
  logic        counter_selected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      register_data    <= '0;
      counter_selected <= 1'b0;
    end else if (req) begin
      counter_selected <= counter_hit;
      case (addr)
        BUF_CONTROL:   register_data <= 32'({port_enable, 3'b000, accept_sections});
        WINDOW_DEPTH:  register_data <= 32'(window_depth);
        DEADLINE_TRIM: register_data <= {{16{deadline_trim[15]}}, deadline_trim};
        BUF_STATUS:    register_data <= {16'h0000, sched_symbol, 3'b000, time_valid, 4'(port_up)};
        BUF_CARRIER:   register_data <= 32'(carrier);
        default:       register_data <= '0;
      endcase
    end

  assign rdata = counter_selected ? counter_data : register_data;

endmodule
