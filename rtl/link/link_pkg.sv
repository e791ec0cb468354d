// Marker-time position and the time copy sent from the word clock to other domains.
package link_pkg;

  import dl_pkg::*;

  // Position of the marker time, one tick resolution
  typedef struct packed {
    logic [7:0]  frame;
    logic [4:0]  slot;
    logic [3:0]  symbol;
    logic [10:0] tick;       // tick within the symbol, 0 to 1,111
    logic [7:0]  abs_sym;    // frame * 280 + slot * 14 + symbol, mod 256
  } sym_pos_t;

  // Copy of the time base, taken in the first word clock of a tick
  typedef struct packed {
    logic     valid;
    logic     enable;        // markers allowed (links enabled, reference present)
    logic     epoch;         // toggles when a time load or strobe moves air time
    sym_pos_t pos;
  } time_copy_t;

  // Framer buffer tag half
  localparam int ENTRY_TAG_BIT   = 35;
  localparam int ENTRY_MUTE_BIT  = 34;
  localparam int ENTRY_EPOCH_BIT = 21;

  function automatic logic [10:0] symbol_ticks(input logic [3:0] symbol);
    return (symbol == 4'd0) ? 11'(TICKS_SYM_LONG) : 11'(TICKS_SYM);
  endfunction

  function automatic logic [7:0] abs_symbol(input logic [7:0] frame, input logic [4:0] slot,
                                            input logic [3:0] symbol);
    // 280 = 24 mod 256
    return 8'({frame, 4'b0}) + 8'({frame, 3'b0}) + 8'({slot, 4'b0}) - 8'({slot, 1'b0}) + 8'(symbol);
  endfunction

  function automatic sym_pos_t next_tick(input sym_pos_t p);
    sym_pos_t n;
    n = p;
    if (p.tick != symbol_ticks(p.symbol) - 11'd1) begin
      n.tick = p.tick + 11'd1;
    end else begin
      n.tick    = '0;
      n.abs_sym = p.abs_sym + 8'd1;
      if (p.symbol != 4'(NSYM_SLOT - 1)) begin
        n.symbol = p.symbol + 4'd1;
      end else begin
        n.symbol = '0;
        if (p.slot != 5'(NSLOT_FRAME - 1)) begin
          n.slot = p.slot + 5'd1;
        end else begin
          n.slot  = '0;
          n.frame = p.frame + 8'd1;
        end
      end
    end
    return n;
  endfunction

  function automatic logic [10:0] gray11(input logic [10:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [10:0] ungray11(input logic [10:0] g);
    logic [10:0] b;
    b[10] = g[10];
    for (int i = 9; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // CRC-16, polynomial 0x1021, one 16-bit word, most significant bit first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--) begin
      if (c[15] ^ word[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else                 c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

endpackage
