// Claim and completion table of every buffered PRB, one read-modify-write per cycle.
module claim_table
  import dl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // OPERATION, ONE PER CYCLE
  input  logic             op_valid,
  input  logic [1:0]       op_kind,
  input  logic [1:0]       op_lane,
  input  abs_sym_t         op_sym,
  input  logic [3:0]       op_group,
  input  logic [4:0]       op_bit,      // {layer, PRB within the group}
  input  logic             op_early,
  input  logic             op_first,

  // SCHEDULER POSITION
  input  abs_sym_t         sched_sym,
  input  logic [3:0]       sched_group,

  // CARRIER, REGISTERED
  input  logic [3:0]       last_group,
  input  logic [3:0]       last_mask,   // PRBs of the last group that exist

  // REALIGN AFTER A TIME MOVE, NO OPERATION IN FLIGHT
  input  logic             resweep,     // sweep again, clearing the slots not kept
  input  logic [15:0]      keep_slot,

  output logic             checking_sched,   // a claim of the scheduler's group is being decided
  output logic             sweeping,
  output logic [3:0]       verdict_valid,
  output logic             verdict_own,
  output logic [255:0]     ready,       // {slot, group}

  output logic             ev_data_section,
  output logic             ev_prb_early,
  output logic             ev_prb_late,
  output logic             ev_prb_duplicate,
  output logic             ev_prb_aborted
);

  localparam logic [1:0] OP_CHECK    = 2'd0;
  localparam logic [1:0] OP_COMPLETE = 2'd1;
  localparam logic [1:0] OP_ABORT    = 2'd2;
  localparam logic [1:0] OP_RELEASE  = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lane;
    abs_sym_t   sym;
    logic [3:0] group;
    logic [4:0] bit_index;
    logic       early;
    logic       first;
  } op_t;

  // Complete bits in the upper half, held (claimed or complete) bits in the lower half
  typedef logic [63:0] word_t;

  // SWEEP AFTER RESET
  // Block RAM keeps its contents through a reset, so every word is cleared before use.
  // keep_slot is zero after a reset.
  logic [8:0] sweep_addr;
  logic       sweep_clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                  sweep_addr <= '0;
    else if (resweep)            sweep_addr <= '0;
    else if (!sweep_addr[8])     sweep_addr <= sweep_addr + 9'd1;

  assign sweeping    = !sweep_addr[8];
  assign sweep_clear = sweeping && !keep_slot[sweep_addr[7:4]];

  // STAGE A, ADDRESS
  op_t  a_op, d_op, c_op;
  logic a_valid, d_valid, c_valid;

  // Only the valid bits of the stages are reset. The operations are read only with them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) a_valid <= 1'b0;
    else        a_valid <= op_valid;

  always_ff @(posedge clk) begin
    a_op.kind      <= op_kind;
    a_op.lane      <= op_lane;
    a_op.sym       <= op_sym;
    a_op.group     <= op_group;
    a_op.bit_index <= op_bit;
    a_op.early     <= op_early;
    a_op.first     <= op_first;
  end

  word_t table_mem [256];
  word_t read_word;
  word_t read_q;

  always_ff @(posedge clk)
    read_word <= table_mem[{a_op.sym[3:0], a_op.group}];

  // STAGES D AND C
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      d_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      d_valid <= a_valid;
      c_valid <= d_valid;
    end

  always_ff @(posedge clk) begin
    d_op <= a_op;
    c_op <= d_op;
  end

  always_ff @(posedge clk)
    read_q <= read_word;

  // FORWARDING
  // The memory was read three writes ago, so the word comes from the youngest of those
  // writes to the same address when there is one. The source is chosen a stage early.
  localparam logic [1:0] FROM_MEMORY = 2'd0;
  localparam logic [1:0] FROM_W      = 2'd1;
  localparam logic [1:0] FROM_H1     = 2'd2;
  localparam logic [1:0] FROM_H2     = 2'd3;

  logic       w_valid, h1_valid;
  logic [7:0] w_addr, h1_addr;
  word_t      w_word, h1_word, h2_word;
  logic [7:0] c_addr;
  logic [7:0] d_addr;
  logic [1:0] c_source;
  logic [31:0] c_bit_one;
  logic [3:0]  c_prbs;         // PRBs of the group that exist
  word_t      current;

  assign c_addr = {c_op.sym[3:0], c_op.group};
  assign d_addr = {d_op.sym[3:0], d_op.group};

  always_ff @(posedge clk) begin
    if (c_valid && c_addr == d_addr)  c_source <= FROM_W;
    else if (w_valid && w_addr == d_addr) c_source <= FROM_H1;
    else if (h1_valid && h1_addr == d_addr) c_source <= FROM_H2;
    else                                  c_source <= FROM_MEMORY;
    c_bit_one <= 32'd1 << d_op.bit_index;
    c_prbs    <= (d_op.group == last_group) ? last_mask : 4'b1111;
  end

  always_comb
    case (c_source)
      FROM_W:  current = w_word;
      FROM_H1: current = h1_word;
      FROM_H2: current = h2_word;
      default: current = read_q;
    endcase

  // STAGE C, DECIDE AND MODIFY
  logic        decided;
  logic        held;
  logic        own;
  word_t       next_word;
  logic        full;
  logic signed [7:0] sym_diff;
  logic [3:0]  held_each;

  assign held_each = {h2_word[{1'b0, c_op.bit_index}], h1_word[{1'b0, c_op.bit_index}],
                      w_word[{1'b0, c_op.bit_index}], read_q[{1'b0, c_op.bit_index}]};

  assign sym_diff = $signed(c_op.sym - sched_sym);
  assign decided  = (sym_diff < 0) || (sym_diff == 0 && c_op.group < sched_group);

  // The scheduler holds its decision while a claim of its group is in this stage, so a
  // claim and a decision of one group are ordered. The compare is made a stage early and
  // registered, which keeps it off the decision loop. It can only differ from a compare in
  // this stage in the cycle after the scheduler's position moves, and every move is
  // followed by settling cycles without a decision (asserted in buf_ctl).
  logic checking_now;

  assign checking_now = c_valid && c_op.kind == OP_CHECK && c_op.sym == sched_sym &&
                        c_op.group == sched_group;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) checking_sched <= 1'b0;
    else        checking_sched <= d_valid && d_op.kind == OP_CHECK && d_op.sym == sched_sym &&
                                  d_op.group == sched_group;
  assign held     = held_each[c_source];
  assign own      = !c_op.early && !decided && !held;

  always_comb begin
    next_word = current;
    case (c_op.kind)
      OP_CHECK:    next_word[31:0]  = current[31:0] | (own ? c_bit_one : '0);
      OP_COMPLETE: next_word[63:32] = current[63:32] | c_bit_one;
      OP_ABORT:    next_word[31:0]  = current[31:0] & ~c_bit_one;
      default:     next_word = '0;
    endcase
  end

  assign full = &(next_word[63:32] | ~{NLAYER{c_prbs}});

  // STAGE W, WRITE
  logic w_ready_set;
  logic w_ready_clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      w_valid       <= 1'b0;
      h1_valid      <= 1'b0;
      w_ready_set   <= 1'b0;
      w_ready_clear <= 1'b0;
    end else begin
      w_valid       <= c_valid;
      h1_valid      <= w_valid;
      w_ready_set   <= c_valid && c_op.kind == OP_COMPLETE && full;
      w_ready_clear <= c_valid && c_op.kind == OP_RELEASE;
    end

  always_ff @(posedge clk) begin
    w_addr  <= c_addr;
    w_word  <= next_word;
    h1_addr <= w_addr;
    h1_word <= w_word;
    h2_word <= h1_word;
  end

  always_ff @(posedge clk)
    if (sweep_clear)  table_mem[sweep_addr[7:0]] <= '0;
    else if (w_valid) table_mem[w_addr] <= w_word;

  // Slots not kept lose their ready bits when the sweep starts
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)             ready <= '0;
    else if (resweep)
      for (int s = 0; s < 16; s++) begin
        if (!keep_slot[s]) ready[16*s +: 16] <= '0;
      end
    else if (w_ready_set)   ready[w_addr] <= 1'b1;
    else if (w_ready_clear) ready[w_addr] <= 1'b0;

  // VERDICTS AND EVENTS
  logic is_check;

  assign is_check = c_valid && c_op.kind == OP_CHECK;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      verdict_valid    <= '0;
      verdict_own      <= 1'b0;
      ev_data_section  <= 1'b0;
      ev_prb_early     <= 1'b0;
      ev_prb_late      <= 1'b0;
      ev_prb_duplicate <= 1'b0;
      ev_prb_aborted   <= 1'b0;
    end else begin
      verdict_valid    <= is_check ? 4'(1) << c_op.lane : '0;
      verdict_own      <= own;
      ev_data_section  <= is_check && c_op.first && !c_op.early;
      ev_prb_early     <= is_check && c_op.early;
      ev_prb_late      <= is_check && !c_op.early && decided;
      ev_prb_duplicate <= is_check && !c_op.early && !decided && held;
      ev_prb_aborted   <= c_valid && c_op.kind == OP_ABORT;
    end

endmodule
