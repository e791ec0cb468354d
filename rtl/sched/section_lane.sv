// Section beats of one receive port turned into claims, buffer writes and weight beats.
module section_lane
  import dl_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SECTION BEATS
  input  logic        sec_valid,
  output logic        sec_ready,
  input  sec_beat_t   sec_beat,
  input  logic        sec_abort,
  input  logic        hold_first,     // a section's first beat waits

  // WINDOW
  input  logic        admit,          // sections accepted and port enabled
  input  logic        early_all,      // no schedule yet, or port waiting to rejoin
  input  abs_sym_t    next_sym,
  input  abs_sym_t    release_sym,
  input  logic [3:0]  depth,

  // CLAIM TABLE
  output logic        op_req,
  output logic [1:0]  op_kind,
  output abs_sym_t    op_sym,
  output logic [3:0]  op_group,
  output logic [4:0]  op_bit,
  output logic        op_early,
  output logic        op_first,
  input  logic        op_grant,
  input  logic        verdict_valid,
  input  logic        verdict_own,

  // CLAIMS IN FLIGHT
  output logic        chk_busy,
  output logic [7:0]  chk_key,
  output logic        cur_busy,
  output logic [7:0]  cur_key,
  output logic        comp_busy,
  output logic [7:0]  comp_key,

  // BUFFER WRITES
  output logic        wr_head,        // a write waits at the head of the queue
  output logic [4:0]  wr_head_bank,   // {layer, bank} of that write
  output logic        wr_spare,
  output logic [4:0]  wr_spare_bank,
  input  logic        wr_grant,       // the head is written in this cycle
  output logic [2:0]  wr_layer,
  output logic [12:0] wr_addr,
  output logic [3:0]  wr_be,
  output logic [35:0] wr_data,

  // WEIGHTS
  output logic        wt_req,
  output abs_sym_t    wt_first_sym,
  output logic [1:0]  wt_page,
  output logic [3:0]  wt_group,
  output logic        wt_early,
  input  logic        wt_verdict_valid,
  input  logic        wt_verdict_accept,
  output logic        wt_push,
  input  logic        wt_space,
  output sec_beat_t   wt_beat,
  output logic        wt_cancel,

  output logic        busy            // a section or its writes are still in the lane
);

  localparam logic [1:0] OP_CHECK    = 2'd0;
  localparam logic [1:0] OP_COMPLETE = 2'd1;
  localparam logic [1:0] OP_ABORT    = 2'd2;

  typedef enum logic [1:0] {WT_NONE, WT_STREAM, WT_DROP} wt_state_t;

  typedef struct packed {
    logic        header;
    logic [2:0]  layer;
    logic [12:0] addr;
    logic [3:0]  be;
    logic [35:0] data;
  } entry_t;

  // One PRB in the lane, from its check to its header write
  typedef struct packed {
    abs_sym_t    sym;
    logic [3:0]  group;
    logic [4:0]  bit_index;     // {layer, PRB within the group}
    logic [12:0] base;          // data address of word 0 of the PRB
    logic [12:0] header;
    logic [2:0]  exponent;
  } prb_t;

  typedef struct packed {
    logic [2:0]  index;
    logic [35:0] data;
  } word_t;

  // HELD BEAT
  logic      beat_valid;
  sec_beat_t beat;
  abs_sym_t  beat_sym;

  // SECTION STATE
  logic      checked;
  logic      sec_weight;
  logic      sec_ignore;
  logic      sec_early;
  abs_sym_t  sec_sym;
  logic [1:0] sec_page;
  logic [3:0] sec_group;
  logic      in_open;           // the last PRB whose check was posted still takes beats
  wt_state_t wt_state;

  // PRBS IN FLIGHT
  // A PRB is checked while the one before it is written. Its beats wait in the word
  // FIFO behind those of the PRB being written, so the lane holds at most two PRBs
  // there, twelve words.
  logic       chk_valid;        // check posted
  logic       chk_wait;         // verdict still to come
  logic       chk_own;
  logic       chk_trunc;        // the section ended early inside this PRB
  prb_t       chk;
  logic       cur_valid;        // PRB whose words are being written or dropped
  logic       cur_own;
  logic       cur_trunc;
  logic       hdr_todo;         // six data words queued, header write next
  logic       abort_posted;
  prb_t       cur;
  logic       comp_req;
  abs_sym_t   comp_sym;
  logic [3:0] comp_group;
  logic [4:0] comp_bit;

  // WORD FIFO
  word_t      fifo_mem [16];
  logic [3:0] fifo_wr;
  logic [3:0] fifo_rd;
  logic       fifo_has;
  word_t      head;
  logic       fifo_push;
  logic       fifo_pop;

  assign head = fifo_mem[fifo_rd];

  // WRITE QUEUE
  logic   out_valid;
  entry_t out_entry;
  logic   spare_valid;
  entry_t spare_entry;
  logic   can_push;
  logic   pop;
  logic   push;
  entry_t push_entry;

  // The grant is a register in buf_ctl, chosen a cycle ahead from the entry that will be
  // at the head, so nothing here waits on the other lanes.
  assign can_push = !spare_valid || wr_grant;
  assign pop      = wr_grant;

  // BEAT DISPOSAL
  // A data beat that is not the first of a PRB moves on at once. The first beat of a
  // PRB moves when its check is posted, which waits until the PRB before it has its
  // verdict and has started its writes.
  logic section_start;
  logic beat_on;               // a beat of a section already started
  logic data_beat;
  logic consume;
  logic check_req;
  logic abort_req;
  logic abort_open;
  logic post_comp;
  logic post_abort;
  logic post_check;
  logic op_free;

  // A first beat held for a realign waits in the beat register and blocks the port
  assign section_start = beat_valid && beat.first && !checked && !hold_first;
  assign beat_on       = beat_valid && !(beat.first && !checked);
  assign data_beat     = beat_on && !sec_abort && !sec_weight && !sec_ignore;

  always_comb begin
    consume = 1'b0;
    if (beat_on && !sec_abort) begin
      if (sec_ignore)
        consume = 1'b1;
      else if (!sec_weight)
        consume = (beat.index == 4'd0) ? post_check : 1'b1;
      else
        case (wt_state)
          WT_DROP:   consume = 1'b1;
          WT_STREAM: consume = wt_space;
          default:   consume = 1'b0;
        endcase
    end
  end

  assign sec_ready = rst_n && (!beat_valid || consume);

  assign busy = beat_on || checked || chk_valid || cur_valid || fifo_has || out_valid || spare_valid ||
                op_req || comp_req || comp_busy || abort_posted || wt_state != WT_NONE;
  assign fifo_push = data_beat && (beat.index == 4'd0 ? post_check : in_open);

  assign check_req  = data_beat && beat.index == 4'd0 && !chk_valid && !(cur_valid && cur_trunc);
  assign abort_req  = cur_valid && cur_trunc && cur_own && !abort_posted && !fifo_has &&
                      !out_valid && !spare_valid;
  assign abort_open = sec_abort && in_open;

  // CLAIM TABLE REQUEST
  // A request is posted into registers and the lane commits to it there, so a grant
  // only has to clear the request and the claim it hands over. A new request can be
  // posted in the cycle of the grant.
  assign op_free    = !op_req || op_grant;
  assign post_comp  = comp_req && op_free;
  assign post_abort = abort_req && op_free && !comp_req;
  assign post_check = check_req && op_free && !comp_req;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                       op_req <= 1'b0;
    else if (post_comp || post_abort || post_check)   op_req <= 1'b1;
    else if (op_grant)                                op_req <= 1'b0;

  always_ff @(posedge clk)
    if (post_comp) begin
      op_kind  <= OP_COMPLETE;
      op_sym   <= comp_sym;
      op_group <= comp_group;
      op_bit   <= comp_bit;
    end else if (post_abort) begin
      op_kind  <= OP_ABORT;
      op_sym   <= cur.sym;
      op_group <= cur.group;
      op_bit   <= cur.bit_index;
    end else if (post_check) begin
      op_kind  <= OP_CHECK;
      op_sym   <= sec_sym;
      op_group <= beat.prb[5:2];
      op_bit   <= {beat.layer, beat.prb[1:0]};
      op_early <= sec_early;
      op_first <= beat.first;
    end

  assign chk_busy = chk_valid && (chk_wait || chk_own);
  assign chk_key  = {chk.sym[3:0], chk.group};
  assign cur_busy = cur_valid && cur_own;
  assign cur_key  = {cur.sym[3:0], cur.group};
  assign comp_key = {comp_sym[3:0], comp_group};

  // ENTRIES
  // Same layout as data_addr and hdr_addr, written with shifts so that no multiplier
  // is inferred.
  function automatic logic [12:0] prb_base(input logic [3:0] slot, input logic [5:0] prb);
    return 13'({slot, 8'd0}) + 13'({slot, 6'd0}) + 13'({slot, 4'd0}) + 13'({prb, 2'd0}) + 13'({prb, 1'd0});
  endfunction

  function automatic logic [12:0] header_base(input logic [3:0] slot, input logic [3:0] group);
    return 13'(BUF_HDR_BASE) + 13'({slot, 4'd0}) - 13'({slot, 1'd0}) + 13'(group);
  endfunction

  // WRITES OF THE CURRENT PRB
  // Words of an owned PRB go to the write queue, words of any other PRB are dropped.
  // After the sixth word the header goes out, and in that cycle the next PRB, whose
  // verdict is in by then, takes the current place.
  logic        push_data;
  logic        push_header;
  logic        cur_done;
  logic        abort_done;
  logic        take;
  logic        take_own;
  logic [35:0] header_data;

  assign fifo_pop    = cur_valid && !hdr_todo && fifo_has && (!cur_own || can_push);
  assign push_data   = fifo_pop && cur_own;
  assign push_header = cur_valid && hdr_todo && can_push && !comp_busy;
  assign push        = push_data || push_header;
  assign cur_done    = push_header || (fifo_pop && !cur_own && head.index == 3'd5) ||
                       (cur_valid && cur_trunc && !cur_own && !fifo_has);
  assign abort_done  = op_grant && op_kind == OP_ABORT;
  assign take        = chk_valid && (!chk_wait || verdict_valid) && (!cur_valid || cur_done);
  assign take_own    = chk_wait ? verdict_own : chk_own;

  always_comb begin
    header_data = '0;
    header_data[9*cur.bit_index[1:0] +: 9] = hdr_lane(cur.sym[7:4], cur.exponent);
  end

  always_comb begin
    if (push_header) begin
      push_entry.header = 1'b1;
      push_entry.layer  = cur.bit_index[4:2];
      push_entry.addr   = cur.header;
      push_entry.be     = 4'b0001 << cur.bit_index[1:0];
      push_entry.data   = header_data;
    end else begin
      push_entry.header = 1'b0;
      push_entry.layer  = cur.bit_index[4:2];
      push_entry.addr   = cur.base + 13'(head.index);
      push_entry.be     = 4'b1111;
      push_entry.data   = head.data;
    end
  end

  // WRITE QUEUE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      out_valid   <= spare_valid || push;
      spare_valid <= spare_valid && push;
    end else if (push) begin
      out_valid   <= 1'b1;
      spare_valid <= out_valid;
    end

  always_ff @(posedge clk) begin
    if (pop) out_entry <= spare_valid ? spare_entry : push_entry;
    else if (push && !out_valid) out_entry <= push_entry;

    if (push && (pop ? spare_valid : out_valid)) spare_entry <= push_entry;
  end

  assign wr_head       = out_valid;
  assign wr_head_bank  = {out_entry.layer, out_entry.addr[1:0]};
  assign wr_spare      = spare_valid;
  assign wr_spare_bank = {spare_entry.layer, spare_entry.addr[1:0]};
  assign wr_layer = out_entry.layer;
  assign wr_addr  = out_entry.addr;
  assign wr_be    = out_entry.be;
  assign wr_data  = out_entry.data;

  // WORD FIFO
  always_ff @(posedge clk)
    if (fifo_push) fifo_mem[fifo_wr] <= {beat.index[2:0], beat.data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_wr  <= '0;
      fifo_rd  <= '0;
      fifo_has <= 1'b0;
    end else begin
      if (fifo_push) fifo_wr <= fifo_wr + 4'd1;
      if (fifo_pop)  fifo_rd <= fifo_rd + 4'd1;
      if (fifo_push)     fifo_has <= 1'b1;
      else if (fifo_pop) fifo_has <= fifo_wr != fifo_rd + 4'd1;
    end

  // WEIGHT PATH
  assign wt_req       = beat_on && sec_weight && !sec_ignore &&
                        wt_state == WT_NONE && beat.first && !sec_abort;
  assign wt_first_sym = sec_sym;
  assign wt_page      = sec_page;
  assign wt_group     = sec_group;
  assign wt_early     = sec_early;
  // Not taken from consume, so that the claim request stays off the weight beat path
  assign wt_push      = beat_on && !sec_abort && sec_weight && !sec_ignore &&
                        wt_state == WT_STREAM && wt_space;
  assign wt_beat      = beat;
  assign wt_cancel    = sec_abort && sec_weight;

  // SECTION CHECK
  logic signed [7:0] ahead_of_next;
  logic signed [7:0] ahead_of_release;

  assign ahead_of_next    = $signed(beat_sym - next_sym);
  assign ahead_of_release = $signed(beat_sym - release_sym);

  // INPUT STATE
  // The beat and the section's symbol, page and group are data and keep no reset. They
  // are read only while beat_valid or checked is set.
  always_ff @(posedge clk) begin
    if (sec_valid && sec_ready) begin
      beat     <= sec_beat;
      beat_sym <= abs_symbol(sec_beat.frame, sec_beat.slot, sec_beat.symbol);
    end

    if (section_start && !sec_abort) begin
      sec_sym   <= beat_sym;
      sec_page  <= beat.slot[1:0];
      sec_group <= beat.prb[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_valid <= 1'b0;
      checked    <= 1'b0;
      sec_weight <= 1'b0;
      sec_ignore <= 1'b0;
      sec_early  <= 1'b0;
      in_open    <= 1'b0;
      wt_state   <= WT_NONE;
    end else begin
      // beat register
      if (sec_valid && sec_ready) beat_valid <= 1'b1;
      else if (consume)           beat_valid <= 1'b0;

      // header check
      if (section_start && !sec_abort) begin
        checked    <= 1'b1;
        sec_weight <= beat.kind;
        sec_ignore <= !admit;
        sec_early  <= early_all || (!beat.kind && (ahead_of_next > $signed({4'd0, depth}) ||
                                                   ahead_of_release > 8'sd15));
      end else if (consume && beat.last) begin
        checked <= 1'b0;
      end

      // beats of the PRB last checked
      if (post_check)                           in_open <= 1'b1;
      else if (fifo_push && beat.index == 4'd5) in_open <= 1'b0;

      // weights
      if (wt_verdict_valid && wt_state == WT_NONE)
        if (wt_verdict_accept) wt_state <= WT_STREAM;
        else                   wt_state <= WT_DROP;
      if (consume && sec_weight && beat.last)
        wt_state <= WT_NONE;

      // receive abort, the held beat is given up and the open PRB is cut short
      if (sec_abort) begin
        beat_valid <= 1'b0;
        checked    <= 1'b0;
        in_open    <= 1'b0;
        wt_state   <= WT_NONE;
      end
    end

  // PRB STATE
  always_ff @(posedge clk) begin
    if (post_check) begin
      chk.sym       <= sec_sym;
      chk.group     <= beat.prb[5:2];
      chk.bit_index <= {beat.layer, beat.prb[1:0]};
      chk.base      <= prb_base(sec_sym[3:0], beat.prb);
      chk.header    <= header_base(sec_sym[3:0], beat.prb[5:2]);
      chk.exponent  <= beat.exponent;
    end

    if (take) cur <= chk;

    if (push_header) begin
      comp_sym   <= cur.sym;
      comp_group <= cur.group;
      comp_bit   <= cur.bit_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chk_valid    <= 1'b0;
      chk_wait     <= 1'b0;
      chk_own      <= 1'b0;
      chk_trunc    <= 1'b0;
      cur_valid    <= 1'b0;
      cur_own      <= 1'b0;
      cur_trunc    <= 1'b0;
      hdr_todo     <= 1'b0;
      abort_posted <= 1'b0;
      comp_busy    <= 1'b0;
      comp_req     <= 1'b0;
    end else begin
      // check posted, verdict, and the move to the current place
      if (post_check) begin
        chk_valid <= 1'b1;
        chk_wait  <= 1'b1;
        chk_own   <= 1'b0;
        chk_trunc <= 1'b0;
      end else if (take) begin
        chk_valid          <= 1'b0;
        chk_wait           <= 1'b0;
      end else begin
        if (verdict_valid && chk_wait) begin
          chk_wait <= 1'b0;
          chk_own  <= verdict_own;
        end
        if (abort_open && chk_valid) chk_trunc <= 1'b1;
      end

      if (take) begin
        cur_valid <= 1'b1;
        cur_own   <= take_own;
        cur_trunc <= chk_trunc || abort_open;
      end else if (cur_done || abort_done) begin
        cur_valid <= 1'b0;
        cur_own   <= 1'b0;
        cur_trunc <= 1'b0;
      end else if (abort_open && !chk_valid) begin
        cur_trunc <= 1'b1;
      end

      if (fifo_pop && cur_own && head.index == 3'd5) hdr_todo <= 1'b1;
      else if (push_header)                          hdr_todo <= 1'b0;

      if (post_abort)      abort_posted <= 1'b1;
      else if (abort_done) abort_posted <= 1'b0;

      // header write and completion
      if (push_header) comp_busy <= 1'b1;

      if (pop && out_entry.header)            comp_req  <= 1'b1;
      else if (post_comp)                     comp_req  <= 1'b0;
      if (op_grant && op_kind == OP_COMPLETE) comp_busy <= 1'b0;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n) begin
      assert (!(verdict_valid && !chk_wait)) else $error("section_lane: verdict without a check");
      assert (!(fifo_push && fifo_has && fifo_wr == fifo_rd)) else $error("section_lane: word FIFO overrun");
    end
`endif

endmodule
