// Section header check and beat generation for one port.
module section_parser #(
  parameter int LEN_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  dl_pkg::carrier_t carrier,     // static outside a carrier change

  input  logic             word_valid,
  input  logic [31:0]      word_data,
  input  logic             word_first,
  input  logic             word_last,
  input  logic [LEN_W-1:0] word_len,
  output logic             word_take,

  output logic             sec_valid,
  input  logic             sec_ready,
  output dl_pkg::sec_beat_t sec_beat,
  output logic             sec_abort,

  output logic             frame_seen,
  output logic             malformed,
  output logic             other_type
);

  localparam int MAC_HDR_BYTES = 14;
  localparam int MIN_FRAME     = 60;     // Ethernet minimum without the FCS
  localparam int DATA_BASE     = MAC_HDR_BYTES + dl_pkg::SEC_HDR_BYTES;
  localparam int WEIGHT_FRAME  = DATA_BASE + dl_pkg::SEC_WEIGHT_BYTES;
  localparam int WEIGHT_BEATS  = dl_pkg::NANT * dl_pkg::NLAYER;

  typedef enum logic [2:0] {IDLE, HEADER, CHECK, DECIDE, DATA, WEIGHT, SKIP} state_t;

  state_t           state;
  logic [2:0]       word_index;
  logic [LEN_W-1:0] frame_len;

  logic [15:0] ethertype;
  logic [7:0]  version_type;
  logic [7:0]  frame_number;
  logic [7:0]  slot;
  logic [7:0]  symbol;
  logic [7:0]  layer;            // PRB group in a weight section
  logic [7:0]  start_prb;
  logic [7:0]  prb_count;
  logic [15:0] carry;            // the payload starts two bytes into a word

  logic        check_ours;
  logic        check_data;
  logic        check_weight;
  logic [12:0] check_len;
  logic        accept_data;
  logic        accept_weight;

  logic [5:0]  prb;
  logic [5:0]  prbs_left;
  logic [2:0]  column;
  logic [31:0] collect [6];
  logic [6:0]  weight_index;
  logic [31:0] aligned;

  logic         emit_busy;
  logic [2:0]   emit_beat;
  logic [215:0] emit_mantissa;
  logic [2:0]   emit_exponent;
  logic [5:0]   emit_prb;
  logic         emit_first;
  logic         emit_last;
  logic [7:0]   emit_frame;
  logic [4:0]   emit_slot;
  logic [3:0]   emit_symbol;
  logic [2:0]   emit_layer;
  logic         emit_free;
  logic         emit_load;

  dl_pkg::sec_beat_t core_beat;
  logic      core_push;
  logic      core_ready;
  logic      take;

  assign aligned = {carry, word_data[31:16]};

  // WORD INTAKE
  always_comb begin
    take = 1'b0;
    case (state)
      IDLE, HEADER, SKIP: take = word_valid;
      DATA:               take = word_valid && (column != 3'd6 || emit_free);
      WEIGHT:             take = word_valid && !emit_busy && core_ready;
      default:            take = 1'b0;
    endcase
  end

  assign word_take = take && !flush;
  assign emit_load = word_take && state == DATA && column == 3'd6;

  // CARRIER TABLES
  // The carrier changes only while the buffer domain is held in reset, so these keep no reset.
  logic [5:0] nprb;
  logic [3:0] last_group;
  logic [3:0] mask_unused;

  assign mask_unused = carrier.last_mask;

  always_ff @(posedge clk) begin
    nprb       <= carrier.nprb;
    last_group <= carrier.last_group;
  end

  // HEADER CHECK
  // A data section must end inside the carrier and a weight section name one of its groups,
  // or the whole section is dropped as malformed.
  always_ff @(posedge clk) begin
    check_ours   <= ethertype == dl_pkg::ETHERTYPE;
    check_data   <= version_type == 8'h11 && slot < 8'(dl_pkg::NSLOT_FRAME) && symbol < 8'(dl_pkg::NSYM_SLOT) &&
                    layer < 8'(dl_pkg::NLAYER) && prb_count != 8'd0 &&
                    9'(start_prb) + 9'(prb_count) <= 9'(nprb);
    check_weight <= version_type == 8'h12 && slot < 8'(dl_pkg::NSLOT_FRAME) && symbol == 8'd0 &&
                    layer <= 8'(last_group) && start_prb == 8'd0 && prb_count == 8'd0;
    if (version_type[3:0] == 4'h2)
      check_len <= 13'(WEIGHT_FRAME);
    else if (prb_count <= 8'd1)
      check_len <= 13'(MIN_FRAME);
    else
      check_len <= 13'(DATA_BASE) + {prb_count, 5'd0} - {3'd0, prb_count, 2'd0};   // 28 per PRB
  end

  assign accept_data   = check_ours && check_data && 13'(frame_len) == check_len;
  assign accept_weight = check_ours && check_weight && 13'(frame_len) == check_len;

  // SECTION STATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      word_index   <= '0;
      prb          <= '0;
      prbs_left    <= '0;
      column       <= '0;
      weight_index <= '0;
      frame_seen   <= 1'b0;
      malformed    <= 1'b0;
      other_type   <= 1'b0;
    end else if (flush) begin
      state        <= IDLE;
      column       <= '0;
      frame_seen   <= 1'b0;
      malformed    <= 1'b0;
      other_type   <= 1'b0;
    end else begin
      frame_seen <= 1'b0;
      malformed  <= 1'b0;
      other_type <= 1'b0;

      case (state)
        // The MAC passes no frame under 60 bytes, so every frame outlasts its header.
        IDLE:
          if (word_take && word_first) begin
            word_index <= 3'd1;
            state      <= HEADER;
          end

        HEADER:
          if (word_take) begin
            word_index <= word_index + 1'b1;
            if (word_index == 3'd5) state <= CHECK;
          end

        CHECK:
          state <= DECIDE;

        DECIDE: begin
          frame_seen   <= 1'b1;
          other_type   <= !check_ours;
          malformed    <= check_ours && !accept_data && !accept_weight;
          prb          <= start_prb[5:0];
          prbs_left    <= prb_count[5:0];
          column       <= '0;
          weight_index <= '0;
          if (accept_data)        state <= DATA;
          else if (accept_weight) state <= WEIGHT;
          else                    state <= SKIP;
        end

        DATA:
          if (word_take) begin
            if (column == 3'd6) begin
              column    <= '0;
              prb       <= prb + 1'b1;
              prbs_left <= prbs_left - 1'b1;
              if (prbs_left == 6'd1) begin
                if (word_last) state <= IDLE;
                else           state <= SKIP;
              end
            end else begin
              column <= column + 1'b1;
            end
          end

        WEIGHT:
          if (word_take) begin
            weight_index <= weight_index + 1'b1;
            if (weight_index == 7'(WEIGHT_BEATS - 1)) state <= IDLE;
          end

        default:
          if (word_take && word_last) state <= IDLE;
      endcase
    end

  // HEADER FIELDS
  // Loaded before every use, so they need no reset.
  always_ff @(posedge clk)
    if (word_take)
      case (state)
        IDLE:
          if (word_first) frame_len <= word_len;

        HEADER:
          case (word_index)
            3'd3: {ethertype, version_type, frame_number} <= word_data;
            3'd4: {slot, symbol, layer, start_prb}        <= word_data;
            3'd5: {prb_count, carry}                      <= {word_data[31:24], word_data[15:0]};
            default: ;
          endcase

        DATA, WEIGHT:
          carry <= word_data[15:0];

        default: ;
      endcase

  always_ff @(posedge clk)
    if (word_take && state == DATA && column != 3'd6) collect[column] <= aligned;

  // PRB EMITTER
  // A PRB is sliced into six beats from its own copy of the section fields, so the
  // next frame's header can be read while the last PRB is still going out.
  assign emit_free = !emit_busy || (emit_beat == 3'd5 && core_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emit_busy <= 1'b0;
      emit_beat <= '0;
    end else if (flush) begin
      emit_busy <= 1'b0;
      emit_beat <= '0;
    end else if (emit_load) begin
      emit_busy <= 1'b1;
      emit_beat <= '0;
    end else if (emit_busy && core_ready) begin
      emit_beat <= emit_beat + 1'b1;
      if (emit_beat == 3'd5) emit_busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (emit_load) begin
      emit_mantissa <= {collect[0][23:0], collect[1], collect[2], collect[3], collect[4], collect[5], aligned};
      emit_exponent <= collect[0][26:24];
      emit_prb      <= prb;
      emit_first    <= prb == start_prb[5:0];
      emit_last     <= prbs_left == 6'd1;
      emit_frame    <= frame_number;
      emit_slot     <= slot[4:0];
      emit_symbol   <= symbol[3:0];
      emit_layer    <= layer[2:0];
    end

  // BEAT ASSEMBLY
  always_comb begin
    core_beat = '0;
    if (emit_busy) begin
      core_beat.kind     = 1'b0;
      core_beat.first    = emit_first && emit_beat == 3'd0;
      core_beat.last     = emit_last && emit_beat == 3'd5;
      core_beat.frame    = emit_frame;
      core_beat.slot     = emit_slot;
      core_beat.symbol   = emit_symbol;
      core_beat.layer    = emit_layer;
      core_beat.prb      = emit_prb;
      core_beat.index    = {1'b0, emit_beat};
      core_beat.exponent = emit_exponent;
      case (emit_beat)
        3'd0:    core_beat.data = emit_mantissa[215:180];
        3'd1:    core_beat.data = emit_mantissa[179:144];
        3'd2:    core_beat.data = emit_mantissa[143:108];
        3'd3:    core_beat.data = emit_mantissa[107:72];
        3'd4:    core_beat.data = emit_mantissa[71:36];
        default: core_beat.data = emit_mantissa[35:0];
      endcase
    end else begin
      core_beat.kind  = 1'b1;
      core_beat.first = weight_index == 7'd0;
      core_beat.last  = weight_index == 7'(WEIGHT_BEATS - 1);
      core_beat.frame = frame_number;
      core_beat.slot  = slot[4:0];
      core_beat.layer = weight_index[2:0];
      core_beat.prb   = layer[5:0];
      core_beat.index = weight_index[6:3];
      core_beat.data  = {4'd0, aligned};
    end
  end

  assign core_push = emit_busy ? core_ready : (state == WEIGHT && word_take);

  // OUTPUT REGISTER AND SKID
  dl_pkg::sec_beat_t out_beat;
  dl_pkg::sec_beat_t skid_beat;
  logic      out_valid;
  logic      skid_valid;
  logic      in_flight;
  logic      in_flight_next;
  logic      transfer;

  assign core_ready = !skid_valid;
  assign sec_valid  = out_valid;
  assign sec_beat   = out_beat;
  assign transfer   = out_valid && sec_ready;

  always_comb begin
    in_flight_next = in_flight;
    if (transfer) in_flight_next = !out_beat.last && (in_flight || out_beat.first);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_flight  <= 1'b0;
      sec_abort  <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_flight  <= 1'b0;
      sec_abort  <= in_flight_next;
    end else begin
      in_flight <= in_flight_next;
      sec_abort <= 1'b0;
      if (!out_valid || sec_ready) begin
        out_valid  <= skid_valid || core_push;
        skid_valid <= 1'b0;
      end else if (core_push) begin
        skid_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (!out_valid || sec_ready)
      out_beat <= skid_valid ? skid_beat : core_beat;
    if (out_valid && !sec_ready && core_push)
      skid_beat <= core_beat;
  end

endmodule
