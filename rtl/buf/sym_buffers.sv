// Write arbiter and symbol buffers for eight layers of four banks each.
module sym_buffers
  import dl_pkg::*;
(
  input  logic                         buf_clk,
  input  logic                         buf_rst_n,
  input  logic [NPORT-1:0]             wr_valid,
  input  logic [NPORT-1:0][2:0]        wr_layer,
  input  logic [NPORT-1:0][BUF_AW-1:0] wr_addr,
  input  logic [NPORT-1:0][3:0]        wr_be,
  input  logic [NPORT-1:0][35:0]       wr_data,

  input  logic                         word_clk,
  input  logic                         word_rst_n,
  input  logic                         rd_en,
  input  logic [BUF_AW-1:0]            rd_addr,
  output logic [NLAYER-1:0][35:0]      rd_data
);

  localparam int NBANK  = 4;
  localparam int NDEPTH = 3;                 // 512-row blocks per bank
  localparam int NKEY   = NLAYER * NBANK;    // one key per {layer, bank}

  // ARBITRATION
  // There is no ready. The requester must never send two writes to one bank in a cycle,
  // because the round-robin order then writes one of them and the others are lost.
  logic [NPORT-1:0][4:0] key;
  logic [NKEY-1:0][1:0]  last_port;          // also the bank's write source
  logic [NKEY-1:0]       source_valid;

  // Service order after a grant to last is last + 1, last + 2, and so on.
  function automatic logic ahead(input logic [1:0] last, input logic [1:0] q, input logic [1:0] p);
    logic [1:0] rank_q;
    logic [1:0] rank_p;
    rank_q = q - last - 2'd1;
    rank_p = p - last - 2'd1;
    return rank_q < rank_p;
  endfunction

  for (genvar p = 0; p < NPORT; p++) begin : g_key_port
    assign key[p] = {wr_layer[p], wr_addr[p][1:0]};
  end

  for (genvar k = 0; k < NKEY; k++) begin : g_grant
    logic [NPORT-1:0] want;
    logic [NPORT-1:0] granted;

    for (genvar p = 0; p < NPORT; p++) begin : g_port
      logic [NPORT-1:0] ahead_of_p;

      assign want[p] = wr_valid[p] && key[p] == 5'(k);

      for (genvar q = 0; q < NPORT; q++) begin : g_other
        if (q == p) begin : g_self
          assign ahead_of_p[q] = 1'b0;
        end else begin : g_compare
          assign ahead_of_p[q] = want[q] && ahead(last_port[k], 2'(q), 2'(p));
        end
      end

      assign granted[p] = want[p] && buf_rst_n && !(|ahead_of_p);
    end

    always_ff @(posedge buf_clk or negedge buf_rst_n)
      if (!buf_rst_n) begin
        last_port[k]    <= 2'd3;
        source_valid[k] <= 1'b0;
      end else begin
        source_valid[k] <= |granted;
        if (|granted) last_port[k] <= {granted[3] | granted[2], granted[3] | granted[1]};
      end
  end

  // REQUEST REGISTERS
  // A request word is {lane enables per block, row in block, data}. Rows 1,536
  // and up have no block, so their lanes stay clear and the write is dropped.
  localparam int LANE_BITS = NDEPTH * 4;
  localparam int LOW_BITS  = 9 + 36;         // row in block and data
  localparam int WORD_BITS = LANE_BITS + LOW_BITS;

  // Every layer keeps its own copy of the four requests. One copy would fan out to
  // all 32 banks across two EBR rows, which the router could not clear. keep sits on
  // the process, because on the variable it does not stop yosys merging the copies.
  logic [NLAYER-1:0][NPORT-1:0][WORD_BITS-1:0] request;

  function automatic logic [LANE_BITS-1:0] lanes(input logic [1:0] depth, input logic [3:0] be);
    for (int d = 0; d < NDEPTH; d++)
      lanes[LANE_BITS-1-4*d -: 4] = (depth == 2'(d)) ? be : 4'b0;
  endfunction

  for (genvar l = 0; l < NLAYER; l++) begin : g_request
    for (genvar p = 0; p < NPORT; p++) begin : g_port
      (* keep *)
      always_ff @(posedge buf_clk)
        request[l][p] <= {lanes(wr_addr[p][12:11], wr_be[p]), wr_addr[p][10:2], wr_data[p]};
    end
  end

  // BANK WRITE REGISTERS
  logic [NKEY-1:0][LANE_BITS-1:0] bank_lanes;
  logic [NKEY-1:0][8:0]           bank_addr;
  logic [NKEY-1:0][35:0]          bank_data;

  for (genvar k = 0; k < NKEY; k++) begin : g_key
    wire [WORD_BITS-1:0] enable = {{LANE_BITS{source_valid[k]}}, {LOW_BITS{1'b1}}};
    wire [WORD_BITS-1:0] next;

    for (genvar i = 0; i < WORD_BITS; i++) begin : g_bit
      mux4_slice u_mux (
        .d   ({request[k/NBANK][3][i], request[k/NBANK][2][i], request[k/NBANK][1][i], request[k/NBANK][0][i]}),
        .sel (last_port[k]),
        .en  (enable[i]),
        .y   (next[i])
      );
    end

    always_ff @(posedge buf_clk or negedge buf_rst_n)
      if (!buf_rst_n) bank_lanes[k] <= '0;
      else            bank_lanes[k] <= next[WORD_BITS-1:LOW_BITS];

    always_ff @(posedge buf_clk)
      {bank_addr[k], bank_data[k]} <= next[LOW_BITS-1:0];
  end

  // READ SELECT
  // Every block output is registered next to its block, because the block's own
  // clock-to-out uses more than half a word_clk period. The depth to pick in each
  // bank is registered twice to line up with those registers, and a bank not
  // addressed by the read picks input 3, which is zero, so rd_data is an OR of the
  // four banks. Nothing here needs an enable, because the blocks and the picks hold
  // between reads.
  logic                  read_en;
  logic [NBANK-1:0][1:0] read_pick;          // depth of the last read, 3 for none

  assign read_en = rd_en && word_rst_n;

  always_ff @(posedge word_clk or negedge word_rst_n)
    if (!word_rst_n)
      read_pick <= '1;
    else if (read_en)
      for (int b = 0; b < NBANK; b++)
        read_pick[b] <= (rd_addr[1:0] == 2'(b)) ? rd_addr[12:11] : 2'd3;

  // BLOCKS
  // Block i of a layer is depth i % 3 of bank i / 3.
  for (genvar l = 0; l < NLAYER; l++) begin : g_layer
    logic [NBANK*NDEPTH-1:0][35:0] capture;
    logic [NBANK-1:0][35:0]        picked;

    // Each layer keeps its own copy of the pick, so the select does not fan out
    // over the whole die to 576 mux inputs.
    logic [NBANK-1:0][1:0] output_pick;

    (* keep *)
    always_ff @(posedge word_clk or negedge word_rst_n)
      if (!word_rst_n) output_pick <= '1;
      else             output_pick <= read_pick;

    for (genvar i = 0; i < NBANK * NDEPTH; i++) begin : g_block
      logic [35:0] block_data;

      ebr_512x36 u_ebr (
        .wr_clk  (buf_clk),
        .wr_be   (bank_lanes[l*NBANK+i/NDEPTH][LANE_BITS-1-4*(i%NDEPTH) -: 4]),
        .wr_addr (bank_addr[l*NBANK+i/NDEPTH]),
        .wr_data (bank_data[l*NBANK+i/NDEPTH]),
        .rd_clk  (word_clk),
        .rd_en   (read_en),
        .rd_addr (rd_addr[10:2]),
        .rd_data (block_data)
      );

      always_ff @(posedge word_clk) capture[i] <= block_data;
    end

    for (genvar b = 0; b < NBANK; b++) begin : g_bank
      for (genvar j = 0; j < 36; j++) begin : g_bit
        mux4_slice u_pick (
          .d   ({1'b0, capture[b*NDEPTH+2][j], capture[b*NDEPTH+1][j], capture[b*NDEPTH][j]}),
          .sel (output_pick[b]),
          .en  (1'b1),
          .y   (picked[b][j])
        );
      end
    end

    // READ DATA
    assign rd_data[l] = picked[0] | picked[1] | picked[2] | picked[3];
  end

endmodule
