// Air time and marker time of the radio frame on the word clock.
module symbol_timing
  import dl_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,           // time-base reset only
  input  logic        pps,
  input  logic        strobe,
  input  logic        ref_present,
  input  logic        links_enable,
  input  logic [15:0] output_offset,
  input  logic [7:0]  load_frame,
  input  logic        load_arm,
  output logic        load_done,

  output logic        time_valid,
  output logic        send_enable,
  output logic        sym_start,
  output logic        marker,
  output sym_pos_t    pos,
  output logic        epoch,

  output logic        copy_send,
  output logic        copy_slot,
  output time_copy_t  copy_data,
  output logic [8:0]  copy_last,       // last symbol marked, with its valid bit
  output logic        start_safe       // a copy sent now reaches sclk_r before the next marker
);

  localparam int CONV_TICKS = 8;
  localparam int CONV_LAST  = CONV_TICKS * WORDS_PER_TICK - 2;
  localparam int HALF_FRAME = TICKS_FRAME / 2;

  // The strobe reaches the pads 9.5 word clocks after the edge that samples it. A new
  // time base starts at phase 2 and marker time runs two more ticks ahead, which takes
  // back 10 word clocks and centres the sampling error on the air time.
  localparam logic [1:0] START_PHASE = 2'd2;
  localparam int         LEAD_TICKS  = 2;

  logic [1:0]  phase;
  logic        tick_edge;
  logic        pps_q;
  logic        strobe_q;
  logic        do_load;
  logic        do_strobe;
  logic        offset_moved;
  logic        realign;
  logic [15:0] offset_q;
  logic        offset_differs;     // OUTPUT_OFFSET against offset_q, a cycle late
  logic [18:0] offset_lead;        // offset_q plus the lead and conversion ticks

  logic        air_valid;
  logic [18:0] air_tick;
  logic [7:0]  air_frame;

  logic        conv_pending;
  logic        conv_start;
  logic        conv_busy;
  logic [4:0]  count;
  logic [3:0]  step;
  logic        take;
  logic [18:0] rem;
  logic [18:0] divisor;
  logic [18:0] next_divisor;
  logic [19:0] diff;
  logic        conv_sym0;
  logic [7:0]  conv_frame;
  logic [4:0]  conv_slot;
  logic [3:0]  conv_symbol;
  logic [7:0]  conv_abs;
  logic        conv_load;
  sym_pos_t    conv_pos;

  logic        pos_ok;
  logic        update;
  sym_pos_t    new_pos;
  logic        landing;
  logic        land_count;
  logic        land_conv;
  logic        last_ok;
  logic [7:0]  last_abs;
  logic        send_next;
  logic        air_moved;          // a load or strobe waits for its conversion
  logic        conv_in_step;       // the conversion lands where the count would be
  sym_pos_t    count_pos;          // where the count would be at the load

  // EVENTS
  assign tick_edge    = (phase == 2'd3);
  assign do_load      = pps & ~pps_q & load_arm;
  assign do_strobe    = strobe & ~strobe_q & air_valid & ~do_load;
  assign offset_moved = tick_edge & air_valid & offset_differs;
  assign realign      = do_load | do_strobe | offset_moved;

  // Edge registers come out of reset high, so a level already present is not an edge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pps_q     <= 1'b1;
      strobe_q  <= 1'b1;
      load_done <= 1'b0;
    end else begin
      pps_q     <= pps;
      strobe_q  <= strobe;
      load_done <= do_load;
    end

  // AIR TIME
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase          <= '0;
      air_valid      <= 1'b0;
      air_tick       <= '0;
      air_frame      <= '0;
      offset_q       <= '0;
      offset_lead    <= '0;
      offset_differs <= 1'b0;
    end else begin
      if (realign) begin
        offset_q    <= output_offset;
        offset_lead <= 19'(output_offset) + 19'(LEAD_TICKS + CONV_TICKS);
      end

      // The 16-bit compare is registered because, straight into realign, it set the word
      // clock's worst path. A new offset therefore takes effect up to one tick later.
      offset_differs <= (output_offset != offset_q) && !realign;

      if (do_load) begin
        phase     <= START_PHASE;
        air_valid <= 1'b1;
        air_tick  <= '0;
        air_frame <= load_frame;
      end else if (do_strobe) begin
        phase    <= START_PHASE;
        air_tick <= '0;
        if (air_tick >= 19'(HALF_FRAME)) air_frame <= air_frame + 8'd1;
      end else begin
        phase <= phase + 2'd1;
        if (tick_edge && air_valid) begin
          if (air_tick == 19'(TICKS_FRAME - 1)) begin
            air_tick  <= '0;
            air_frame <= air_frame + 8'd1;
          end else begin
            air_tick <= air_tick + 19'd1;
          end
        end
      end
    end

  // MARKER TIME CONVERSION
  // Restoring division of air time plus offset into slot, symbol and tick, started in the
  // first cycle of a tick and loaded exactly CONV_TICKS ticks later, on the edge where the
  // count would move. Each step takes two cycles, a subtraction of two registers and then
  // the choice, so no cycle holds more than one carry chain.
  always_comb begin
    unique case (step)
      4'd0:    next_divisor = 19'(TICKS_SLOT * 16);
      4'd1:    next_divisor = 19'(TICKS_SLOT * 8);
      4'd2:    next_divisor = 19'(TICKS_SLOT * 4);
      4'd3:    next_divisor = 19'(TICKS_SLOT * 2);
      4'd4:    next_divisor = 19'(TICKS_SLOT);
      4'd5:    next_divisor = 19'(TICKS_SYM_LONG);
      4'd6:    next_divisor = 19'(TICKS_SYM * 8);
      4'd7:    next_divisor = 19'(TICKS_SYM * 4);
      4'd8:    next_divisor = 19'(TICKS_SYM * 2);
      4'd9:    next_divisor = 19'(TICKS_SYM);
      default: next_divisor = '1;
    endcase
  end

  assign conv_start = conv_pending && (phase == 2'd0) && !realign;
  assign step       = count[4:1];
  assign take       = conv_busy && count[0] && !diff[19] && (step <= 4'd10) &&
                      !(conv_sym0 && step >= 4'd7);
  assign conv_load  = conv_busy && (count == 5'(CONV_LAST));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      conv_pending <= 1'b0;
      conv_busy    <= 1'b0;
      count        <= '0;
      rem          <= '0;
      divisor      <= '0;
      diff         <= '0;
      conv_sym0    <= 1'b0;
      conv_frame   <= '0;
      conv_slot    <= '0;
      conv_symbol  <= '0;
      conv_abs     <= '0;
    end else begin
      if (realign) begin
        conv_pending <= 1'b1;
        conv_busy    <= 1'b0;
      end else if (conv_start) begin
        conv_pending <= 1'b0;
        conv_busy    <= 1'b1;
      end else if (conv_load) begin
        conv_busy <= 1'b0;
      end

      if (conv_start) begin
        count       <= '0;
        rem         <= air_tick + offset_lead;
        divisor     <= 19'(TICKS_FRAME);
        conv_sym0   <= 1'b0;
        conv_frame  <= air_frame;
        conv_slot   <= '0;
        conv_symbol <= '0;
      end else if (conv_busy) begin
        count <= count + 5'd1;

        // Subtract on even counts, choose on odd ones
        if (!count[0]) diff <= {1'b0, rem} - {1'b0, divisor};
        else           divisor <= next_divisor;

        if (take) rem <= diff[18:0];

        if (count[0]) begin
          unique case (step)
            4'd0:    if (take) conv_frame <= conv_frame + 8'd1;
            4'd1, 4'd2, 4'd3, 4'd4, 4'd5:
                     if (take) conv_slot <= conv_slot | (5'd1 << (4'd5 - step));
            4'd6:    conv_sym0 <= diff[19];
            4'd7, 4'd8, 4'd9, 4'd10:
                     if (take) conv_symbol <= conv_symbol | (4'd1 << (4'd10 - step));
            4'd11:   if (!conv_sym0) conv_symbol <= conv_symbol + 4'd1;
            4'd12:   conv_abs <= abs_symbol(conv_frame, conv_slot, conv_symbol);
            default: ;
          endcase
        end
      end
    end

  // Concatenation rather than a named pattern, which Icarus does not take in a continuous assign
  assign conv_pos = {conv_frame, conv_slot, conv_symbol, rem[10:0], conv_abs};

  // MARKER TIME
  // A symbol is marked when marker time lands on its first tick, never twice in a row,
  // and not on the load that first makes time valid. Position and last mark move only on
  // tick edges, so both landing tests are registered a cycle ahead of use.
  assign update  = conv_load || (tick_edge && pos_ok);
  assign new_pos = conv_load ? conv_pos : next_tick(pos);
  assign landing = pos_ok && (conv_load ? land_conv : (tick_edge && land_count));

  assign send_next = (pos_ok || conv_load) && air_valid && links_enable && ref_present;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pos          <= '0;
      pos_ok       <= 1'b0;
      land_count   <= 1'b0;
      land_conv    <= 1'b0;
      count_pos    <= '0;
      conv_in_step <= 1'b0;
      last_ok      <= 1'b0;
      last_abs     <= '0;
      sym_start    <= 1'b0;
      marker       <= 1'b0;
      send_enable  <= 1'b0;
      copy_send    <= 1'b0;
    end else begin
      if (update) pos <= new_pos;
      if (conv_load && air_valid) pos_ok <= 1'b1;

      land_count <= (pos.tick == symbol_ticks(pos.symbol) - 11'd1) &&
                    !(last_ok && (last_abs == pos.abs_sym + 8'd1));
      if (conv_busy && count == 5'(CONV_LAST - 1))
        land_conv <= (rem[10:0] == '0) && !(last_ok && (last_abs == conv_abs));

      // Position and conversion are both steady for the last three cycles before the load,
      // so the in-step test takes two of them, off the landing path.
      if (conv_busy && count == 5'(CONV_LAST - 3)) count_pos <= next_tick(pos);
      if (conv_busy && count == 5'(CONV_LAST - 2)) conv_in_step <= pos_ok && conv_pos == count_pos;

      if (landing) begin
        last_ok  <= 1'b1;
        last_abs <= new_pos.abs_sym;
      end

      sym_start   <= landing;
      marker      <= landing && links_enable && ref_present;
      send_enable <= send_next;
      copy_send   <= landing || conv_load || (send_next != send_enable);
    end

  // START WINDOW
  // A copy asked for now is loaded on sclk_r within 17 word clocks: 1 to post the request,
  // up to 7 while a copy already in flight is acknowledged, 3 to the next copy slot, 4 for
  // the request synchronizer and the registers behind it, and 2 for the phase of sclk_r.
  // The window closes 16 ticks (at least 61 word clocks) before each symbol start, and
  // while a conversion is due, because a conversion can move the next marker anywhere.
  localparam int START_MARGIN = 16;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) start_safe <= 1'b0;
    else        start_safe <= !realign && !conv_pending && !conv_busy &&
                              pos.tick < symbol_ticks(pos.symbol) - 11'(START_MARGIN);

  // EPOCH
  // Toggled with the position that a load or strobe brings when it moves the time, so the
  // buffer domain can tell a new air time from an offset change and the framers can drop
  // groups decided under the old one. Symbol numbers kept from before then name other air
  // times. A load in step with the count leaves the bit alone.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      air_moved <= 1'b0;
      epoch     <= 1'b0;
    end else begin
      if (do_load || do_strobe) air_moved <= 1'b1;
      else if (conv_load)       air_moved <= 1'b0;

      if (conv_load && air_moved && !conv_in_step) epoch <= !epoch;
    end

  // TIME COPY
  assign time_valid = pos_ok;
  assign copy_slot  = (phase == 2'd0);
  assign copy_data  = {pos_ok, send_enable, epoch, pos};
  assign copy_last  = {last_ok, last_abs};

endmodule
