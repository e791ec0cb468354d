// Word-domain registers and counters.
module reg_word #(
  parameter int NLINK = 4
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
  output logic             links_enable,
  output logic [15:0]      output_offset,     // ticks
  output logic [4:0]       precode_shift,
  output logic [7:0]       frame_load_number,
  output logic             frame_load_arm,
  input  logic             frame_loaded,      // one cycle, clears the arm bit

  // status
  input  logic             time_valid,
  input  logic [7:0]       time_frame,
  input  logic [4:0]       time_slot,
  input  logic [3:0]       time_symbol,
  input  logic [5:0]       carrier,           // this domain's copy of CARRIER_PRBS

  // link and array events, one cycle each
  input  logic [NLINK-1:0] symbol_sent,
  input  logic [NLINK-1:0] muted_scheduler,
  input  logic [NLINK-1:0] muted_framer,
  input  logic [NLINK-1:0] stale,
  input  logic             job_done
);

  localparam int NCOUNT = 4 * NLINK + 1;
  localparam int IW     = $clog2(NCOUNT);

  localparam logic [11:0] WORD_CONTROL  = 12'h000;
  localparam logic [11:0] OUTPUT_OFFSET = 12'h001;
  localparam logic [11:0] PRECODE_SHIFT = 12'h002;
  localparam logic [11:0] FRAME_LOAD    = 12'h003;
  localparam logic [11:0] TIME_STATUS   = 12'h004;
  localparam logic [11:0] COUNTER_CLEAR = 12'h005;
  localparam logic [11:0] WORD_CARRIER  = 12'h006;
  localparam logic [11:0] JOBS_DONE     = 12'h020;

  // EVENTS
  logic [NCOUNT-1:0] events;

  always_comb begin
    for (int n = 0; n < NLINK; n++) begin
      events[4 * n + 0] = symbol_sent[n];
      events[4 * n + 1] = muted_scheduler[n];
      events[4 * n + 2] = muted_framer[n];
      events[4 * n + 3] = stale[n];
    end
    events[4 * NLINK] = job_done;
  end

  // COUNTER ADDRESS
  // Link counters at 0x010 to 0x01F and JOBS_DONE at 0x020 give the RAM index from address
  // bits 5 and 3 to 0. Every request takes the RAM port.
  logic          counter_hit;
  logic [IW-1:0] counter_index;

  assign counter_index = IW'({addr[5], addr[3:0]});
  assign counter_hit   = (addr[11:4] == 8'h01 && 32'(addr[3:0]) < 4 * NLINK) || addr == JOBS_DONE;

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
  // A host write of the arm bit wins over the load that clears it in the same cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      links_enable      <= 1'b1;
      output_offset     <= 16'd2192;
      precode_shift     <= 5'd15;
      frame_load_number <= '0;
      frame_load_arm    <= 1'b0;
    end else begin
      if (frame_loaded) frame_load_arm <= 1'b0;
      if (req && write)
        case (addr)
          WORD_CONTROL:  links_enable  <= wdata[0];
          OUTPUT_OFFSET: output_offset <= wdata[15:0];
          PRECODE_SHIFT: precode_shift <= wdata[4:0];
          FRAME_LOAD: begin
            frame_load_number <= wdata[7:0];
            frame_load_arm    <= wdata[8];
          end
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
        WORD_CONTROL:  register_data <= 32'(links_enable);
        OUTPUT_OFFSET: register_data <= 32'(output_offset);
        PRECODE_SHIFT: register_data <= 32'(precode_shift);
        FRAME_LOAD:    register_data <= 32'({frame_load_arm, frame_load_number});
        TIME_STATUS:   register_data <= {time_valid, 7'b0, time_frame, 3'b0, time_slot, 4'b0, time_symbol};
        WORD_CARRIER:  register_data <= 32'(carrier);
        default:       register_data <= '0;
      endcase
    end

  assign rdata = counter_selected ? counter_data : register_data;

endmodule
