// Register rings around the buffer units, so out-of-context timing includes their port paths.
module sym_buffers_ooc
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

  logic [NPORT-1:0]             valid_q;
  logic [NPORT-1:0][2:0]        layer_q;
  logic [NPORT-1:0][BUF_AW-1:0] addr_q;
  logic [NPORT-1:0][3:0]        be_q;
  logic [NPORT-1:0][35:0]       data_q;
  logic                         rd_en_q;
  logic [BUF_AW-1:0]            rd_addr_q;
  logic [NLAYER-1:0][35:0]      rd_data_d;

  always_ff @(posedge buf_clk) begin
    valid_q  <= wr_valid;
    layer_q  <= wr_layer;
    addr_q   <= wr_addr;
    be_q     <= wr_be;
    data_q   <= wr_data;
  end

  always_ff @(posedge word_clk) begin
    rd_en_q   <= rd_en;
    rd_addr_q <= rd_addr;
    rd_data   <= rd_data_d;
  end

  sym_buffers u_dut (
    .buf_clk, .buf_rst_n,
    .wr_valid (valid_q), .wr_layer (layer_q), .wr_addr (addr_q),
    .wr_be (be_q), .wr_data (data_q),
    .word_clk, .word_rst_n,
    .rd_en (rd_en_q), .rd_addr (rd_addr_q), .rd_data (rd_data_d)
  );

endmodule

module weight_store_ooc
  import dl_pkg::*;
(
  input  logic                 buf_clk,
  input  logic                 buf_rst_n,
  input  logic                 wt_valid,
  output logic                 wt_ready,
  input  logic [1:0]           wt_page,
  input  logic [3:0]           wt_group,
  input  logic [3:0]           wt_antenna,
  input  logic [2:0]           wt_layer,
  input  logic [15:0]          wt_re,
  input  logic [15:0]          wt_im,
  input  logic                 wt_last,
  output logic                 load_done,

  input  logic                 word_clk,
  input  logic                 word_rst_n,
  input  logic                 wrd_en,
  input  logic [WROW_AW-1:0]   wrd_row,
  output logic [WROW_BITS-1:0] wrd_data
);

  logic                 valid_q;
  logic                 ready_d;
  logic [1:0]           page_q;
  logic [3:0]           group_q;
  logic [3:0]           antenna_q;
  logic [2:0]           layer_q;
  logic [15:0]          re_q;
  logic [15:0]          im_q;
  logic                 last_q;
  logic                 done_d;
  logic                 wrd_en_q;
  logic [WROW_AW-1:0]   wrd_row_q;
  logic [WROW_BITS-1:0] wrd_data_d;

  always_ff @(posedge buf_clk) begin
    {valid_q, page_q, group_q, antenna_q, layer_q, re_q, im_q, last_q} <=
      {wt_valid, wt_page, wt_group, wt_antenna, wt_layer, wt_re, wt_im, wt_last};
    wt_ready  <= ready_d;
    load_done <= done_d;
  end

  always_ff @(posedge word_clk) begin
    wrd_en_q  <= wrd_en;
    wrd_row_q <= wrd_row;
    wrd_data  <= wrd_data_d;
  end

  weight_store u_dut (
    .buf_clk, .buf_rst_n,
    .wt_valid (valid_q), .wt_ready (ready_d), .wt_page (page_q), .wt_group (group_q),
    .wt_antenna (antenna_q), .wt_layer (layer_q), .wt_re (re_q), .wt_im (im_q),
    .wt_last (last_q), .load_done (done_d),
    .word_clk, .word_rst_n,
    .wrd_en (wrd_en_q), .wrd_row (wrd_row_q), .wrd_data (wrd_data_d)
  );

endmodule
