// Shared sizes, field widths and word formats of the downlink image.
package dl_pkg;

  // CARRIER
  // The carrier is set at run time, 1 to 56 PRBs. NPRB and NGROUP are the largest carrier,
  // which the layouts, frame lengths and tables are sized for, and the one at configuration.
  localparam int NPRB        = 56;
  localparam int NGROUP      = 14;   // ceil(NPRB / 4)
  localparam int NPRB_MAX    = 56;   // buffer and weight-store layout size
  localparam int NGROUP_MAX  = 14;
  localparam int NLAYER      = 8;
  localparam int NANT        = 16;
  localparam int NLINK       = 4;
  localparam int NPORT       = 4;
  localparam int NSC         = 12;   // subcarriers per PRB
  localparam int NSYM_SLOT   = 14;
  localparam int NSLOT_FRAME = 20;
  localparam int NSYM_FRAME  = 280;

  // SYMBOL BUFFER
  localparam int NBUF_SYM       = 16;              // buffered symbols per layer
  localparam int WORDS_PER_PRB  = 6;               // two complex samples per word
  localparam int BUF_AW         = 13;              // word address within one layer
  localparam int BUF_ROW_AW     = 11;              // row within one bank (1,536 rows)
  localparam int BUF_HDR_BASE   = NBUF_SYM * NPRB_MAX * WORDS_PER_PRB;  // 5,376

  // WEIGHT STORE
  localparam int WROW_AW     = 10;   // {page[1:0], group[3:0], antenna[3:0]}
  localparam int WLAYER_BITS = 50;   // c[15:0], d-c[16:0], c+d[16:0]
  localparam int WROW_BITS   = NLAYER * WLAYER_BITS;

  // TIMING (ticks of 30.72 MHz, word clocks of 122.88 MHz)
  localparam int TICKS_SYM_LONG  = 1112;
  localparam int TICKS_SYM       = 1096;
  localparam int TICKS_SLOT      = 15360;
  localparam int TICKS_FRAME     = 307200;
  localparam int WORDS_PER_TICK  = 4;

  // LINK FRAME
  localparam logic [15:0] LINK_IDLE    = 16'hCCCC;
  localparam logic [15:0] LINK_MARKER0 = 16'hF628;
  localparam logic [15:0] LINK_MARKER1 = 16'h9D17;
  localparam int LINK_HDR_WORDS   = 4;     // two marker words, two header words
  localparam int LINK_PRB_WORDS   = 14;    // one antenna, one PRB
  localparam int LINK_GROUP_WORDS = 1 + 4 * 4 * LINK_PRB_WORDS;   // 225
  localparam int LINK_FRAME_WORDS = LINK_HDR_WORDS + NGROUP * LINK_GROUP_WORDS + 2;

  // Latest start of a group ahead of its send time, in word clocks. Covers the
  // job crossing, the array's own 192 cycles, its pipeline and the compressor.
  localparam int GROUP_LEAD_WORDS = 384;

  // SECTION FRAMING
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam int SEC_HDR_BYTES   = 8;
  localparam int SEC_PRB_BYTES   = 28;
  localparam int SEC_WEIGHT_BYTES = NANT * NLAYER * 4;   // 512

  // Carrier tables of one clock domain, derived from its copy of CARRIER_PRBS
  typedef struct packed {
    logic [5:0] nprb;          // 1 to 56
    logic [3:0] last_group;    // ceil(nprb / 4) - 1
    logic [3:0] last_mask;     // bit j set when PRB 4 * last_group + j exists
  } carrier_t;

  function automatic carrier_t carrier_tables(input logic [5:0] nprb);
    carrier_t c;
    logic [5:0] top;
    top          = nprb - 6'd1;
    c.nprb       = nprb;
    c.last_group = top[5:2];
    c.last_mask  = (top[1:0] == 2'd0) ? 4'b0001 : (top[1:0] == 2'd1) ? 4'b0011 :
                   (top[1:0] == 2'd2) ? 4'b0111 : 4'b1111;
    return c;
  endfunction

  // Absolute symbol count modulo 256. Low nibble is the buffer slot, high nibble the tag.
  typedef logic [7:0] abs_sym_t;

  // Section beat, parser to window check
  typedef struct packed {
    logic        kind;       // 0 data, 1 weight
    logic        first;
    logic        last;
    logic [7:0]  frame;
    logic [4:0]  slot;
    logic [3:0]  symbol;
    logic [2:0]  layer;
    logic [5:0]  prb;        // data: absolute PRB, weight: group
    logic [3:0]  index;      // data: word 0 to 5, weight: antenna
    logic [2:0]  exponent;
    logic [35:0] data;
  } sec_beat_t;

  // Job descriptor, buffer clock to word clock
  typedef struct packed {
    logic       epoch;      // time copy's epoch at the decision
    logic       mute;
    abs_sym_t   sym;
    logic [3:0] group;
    logic [1:0] page;
  } job_t;

  // Release token, word clock to buffer clock
  typedef struct packed {
    abs_sym_t   sym;
    logic [3:0] group;
  } release_t;

  // Symbol buffer header lane
  function automatic logic [8:0] hdr_lane(input logic [3:0] tag, input logic [2:0] exponent);
    return {tag, 2'b00, exponent};
  endfunction

  function automatic logic [BUF_AW-1:0] data_addr(input logic [3:0] slot, input logic [5:0] prb,
                                                  input logic [2:0] word);
    return BUF_AW'((32'(slot) * NPRB_MAX + 32'(prb)) * WORDS_PER_PRB + 32'(word));
  endfunction

  function automatic logic [BUF_AW-1:0] hdr_addr(input logic [3:0] slot, input logic [3:0] group);
    return BUF_AW'(BUF_HDR_BASE + 32'(slot) * NGROUP_MAX + 32'(group));
  endfunction

endpackage
