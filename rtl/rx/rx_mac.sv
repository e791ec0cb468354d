// Ethernet receive MAC that writes frames into the frame FIFO and commits the good ones.
module rx_mac #(
  parameter int AW     = 11,
  parameter int LEN_W  = 11,
  parameter int LEN_AW = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fifo_rst_n,     // commit state, cleared only by a FIFO flush

  input  logic              rx_dv,
  input  logic              rx_er,
  input  logic [7:0]        rx_data,

  output logic              mem_we,
  output logic [AW-1:0]     mem_waddr,
  output logic [31:0]       mem_wdata,
  input  logic [AW:0]       rd_gray,

  output logic              len_push,
  output logic [LEN_W-1:0]  len_data,
  input  logic              len_ready,
  input  logic [LEN_AW:0]   len_level,

  output logic              fcs_error,
  output logic              too_long,
  output logic              overflow
);

  localparam int          MIN_BYTES     = 64;
  localparam int          MAX_BYTES     = 1518;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB20E3;
  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;

  typedef enum logic [2:0] {IDLE, SYNC, FRAME, CLOSE, SKIP} state_t;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  function automatic logic [AW:0] gray2bin(input logic [AW:0] g);
    logic [AW:0] b;
    b[AW] = g[AW];
    for (int i = AW - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  state_t      state;
  logic [31:0] crc;
  logic [10:0] byte_count;     // saturates, FCS included
  logic [31:0] delay;          // last four bytes, held back until they are known not to be the FCS
  logic [23:0] pack;
  logic [1:0]  lane;
  logic [AW:0] wr_ptr;
  logic [AW:0] base;
  logic        bad;
  logic        dropped;        // a word did not fit
  logic        good;
  logic        long_frame;     // more than MAX_BYTES, counted apart from FCS errors
  logic [LEN_W-1:0] length;

  logic [AW:0] rd_gray_sync;
  logic [AW:0] rd_bin;
  logic [AW:0] commit_ptr;
  logic        full;
  logic        oversize;
  logic        pass_byte;
  logic        same_fifo;
  logic        commit;

  // READER POSITION
  cdc_sync #(.W(AW+1)) u_rd_sync (.clk(clk), .rst_n(fifo_rst_n), .d(rd_gray), .q(rd_gray_sync));

  always_ff @(posedge clk or negedge fifo_rst_n)
    if (!fifo_rst_n) rd_bin <= '0;
    else             rd_bin <= gray2bin(rd_gray_sync);

  assign full = (wr_ptr ^ rd_bin) == {1'b1, {AW{1'b0}}};

  // FRAME CHECKS
  assign oversize  = byte_count >= 11'(MAX_BYTES);
  assign pass_byte = byte_count >= 11'd4 && !oversize;

  // A frame that straddles a FIFO flush sees commit_ptr move under it. It is dropped
  // without a count, because its words were placed against the old pointers.
  assign same_fifo = base == commit_ptr;
  assign commit    = state == CLOSE && good && same_fifo && !dropped && len_ready;

  assign len_push = commit;
  assign len_data = length;

  always_ff @(posedge clk or negedge fifo_rst_n)
    if (!fifo_rst_n)  commit_ptr <= '0;
    else if (commit)  commit_ptr <= wr_ptr;

  // RECEIVE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= IDLE;
      crc        <= '1;
      byte_count <= '0;
      delay      <= '0;
      pack       <= '0;
      lane       <= '0;
      wr_ptr     <= '0;
      base       <= '0;
      bad        <= 1'b0;
      dropped    <= 1'b0;
      good       <= 1'b0;
      long_frame <= 1'b0;
      length     <= '0;
      mem_we     <= 1'b0;
      mem_waddr  <= '0;
      mem_wdata  <= '0;
      fcs_error  <= 1'b0;
      too_long   <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      mem_we    <= 1'b0;
      fcs_error <= 1'b0;
      too_long  <= 1'b0;
      overflow  <= 1'b0;

      case (state)
        IDLE, SYNC: begin
          if (!rx_dv)
            state <= IDLE;
          else if (rx_er)
            state <= SKIP;
          else if (rx_data == PREAMBLE_BYTE)
            state <= SYNC;
          else if (rx_data == SFD_BYTE) begin
            state      <= FRAME;
            crc        <= '1;
            byte_count <= '0;
            lane       <= '0;
            bad        <= 1'b0;
            dropped    <= 1'b0;
            base       <= commit_ptr;
            wr_ptr     <= commit_ptr;
          end else
            state <= SKIP;
        end

        FRAME: begin
          if (rx_dv) begin
            crc   <= crc32_byte(crc, rx_data);
            delay <= {delay[23:0], rx_data};
            if (byte_count != '1) byte_count <= byte_count + 1'b1;
            if (rx_er) bad <= 1'b1;

            if (pass_byte) begin
              pack <= {pack[15:0], delay[31:24]};
              lane <= lane + 1'b1;
              if (lane == 2'd3) begin
                if (full) dropped <= 1'b1;
                else if (!dropped) begin
                  mem_we    <= 1'b1;
                  mem_waddr <= wr_ptr[AW-1:0];
                  mem_wdata <= {pack, delay[31:24]};
                  wr_ptr    <= wr_ptr + 1'b1;
                end
              end
            end
          end else begin
            state      <= CLOSE;
            good       <= crc == CRC_RESIDUE && byte_count >= 11'(MIN_BYTES) && byte_count <= 11'(MAX_BYTES) && !bad;
            long_frame <= byte_count > 11'(MAX_BYTES);
            length     <= LEN_W'(byte_count - 11'd4);

            // PARTIAL LAST WORD
            if (lane != 2'd0) begin
              if (full) dropped <= 1'b1;
              else if (!dropped) begin
                mem_we    <= 1'b1;
                mem_waddr <= wr_ptr[AW-1:0];
                mem_wdata <= {pack, 8'h00} << {~lane, 3'b000};
                wr_ptr    <= wr_ptr + 1'b1;
              end
            end
          end
        end

        CLOSE: begin
          state     <= IDLE;
          fcs_error <= !good && !long_frame;
          too_long  <= long_frame;
          overflow  <= good && same_fifo && (dropped || len_level[LEN_AW]);
        end

        default: if (!rx_dv) state <= IDLE;
      endcase
    end

endmodule
