// Clause-22 management master behind MDIO_COMMAND and MDIO_STATUS.
module mdio_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_write,      // one cycle
  input  logic        write_read,
  input  logic [4:0]  write_phy,
  input  logic [4:0]  write_register,
  input  logic [15:0] write_data,
  input  logic        clear_dropped,      // one cycle
  output logic [31:0] command,
  output logic [31:0] status,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in             // from the pad's input register
);

  // 2.40 MHz, so that MDC stays under the clause-22 limit of 2.5 MHz with a fast crystal
  localparam int HALF_CYCLES = 26;
  localparam int FRAME_BITS  = 64;
  localparam int PREAMBLE    = 32;
  localparam int TURNAROUND  = 46;        // first turnaround bit
  localparam int FIRST_DATA  = 48;

  // REGISTER WRITES
  // Writes are registered first, which keeps the address decode off the enables of the frame
  // registers. The host cannot see the extra cycle.
  logic        take;
  logic        take_read;
  logic [4:0]  take_phy;
  logic [4:0]  take_register;
  logic [15:0] take_data;
  logic        take_clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take       <= 1'b0;
      take_clear <= 1'b0;
    end else begin
      take       <= command_write;
      take_clear <= clear_dropped;
    end

  always_ff @(posedge clk)
    if (command_write) begin
      take_read     <= write_read;
      take_phy      <= write_phy;
      take_register <= write_register;
      take_data     <= write_data;
    end

  // COMMAND
  logic        busy;
  logic        start;
  logic        cmd_read;
  logic [4:0]  cmd_phy;
  logic [4:0]  cmd_register;
  logic [15:0] cmd_data;

  assign start   = take && !busy;
  assign command = {3'b000, cmd_read, 2'b00, cmd_phy, cmd_register, cmd_data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_read     <= 1'b0;
      cmd_phy      <= '0;
      cmd_register <= '0;
      cmd_data     <= '0;
    end else if (start) begin
      cmd_read     <= take_read;
      cmd_phy      <= take_phy;
      cmd_register <= take_register;
      cmd_data     <= take_data;
    end

  // FRAME
  // Bits 32 to 63 go out through the shift register, the preamble is a constant one.
  logic [5:0]  tick;
  logic [5:0]  bit_index;
  logic [5:0]  next_bit;
  logic [31:0] frame;
  logic        rising;
  logic        falling;
  logic        last_bit;

  assign rising   = busy && tick == 6'(HALF_CYCLES - 1);
  assign falling  = busy && tick == 6'(2 * HALF_CYCLES - 1);
  assign last_bit = bit_index == 6'(FRAME_BITS - 1);
  assign next_bit = bit_index + 6'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy      <= 1'b0;
      tick      <= '0;
      bit_index <= '0;
      frame     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      tick      <= '0;
      bit_index <= '0;
      frame     <= {2'b01, take_read ? 2'b10 : 2'b01, take_phy, take_register, 2'b10, take_data};
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b1;
    end else if (busy) begin
      tick <= tick + 6'd1;
      if (rising) mdc <= 1'b1;

      if (falling) begin
        tick <= '0;
        mdc  <= 1'b0;
        if (last_bit) begin
          busy      <= 1'b0;
          bit_index <= '0;
          mdio_out  <= 1'b1;
          mdio_oe   <= 1'b0;
        end else begin
          bit_index <= next_bit;
          if (next_bit == 6'(PREAMBLE)) begin
            mdio_out <= frame[31];
          end else if (next_bit > 6'(PREAMBLE)) begin
            mdio_out <= frame[30];
            frame    <= {frame[30:0], 1'b0};
          end
          if (cmd_read && next_bit == 6'(TURNAROUND)) mdio_oe <= 1'b0;
        end
      end
    end

  // READ CAPTURE
  // The pad register takes the pin on the edge that raises MDC, and its value is used one
  // cycle later.
  logic        sampled;
  logic        turnaround;
  logic [15:0] shift_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sampled <= 1'b0;
    else        sampled <= rising && cmd_read;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turnaround <= 1'b1;
      shift_in   <= '0;
    end else if (sampled) begin
      if (bit_index == 6'(TURNAROUND + 1)) turnaround <= mdio_in;
      if (bit_index >= 6'(FIRST_DATA))     shift_in   <= {shift_in[14:0], mdio_in};
    end

  // STATUS
  // A dropped command and a clear cannot meet, because each takes its own register write.
  logic        no_response;
  logic        dropped;
  logic [15:0] read_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      no_response <= 1'b0;
      dropped     <= 1'b0;
      read_data   <= '0;
    end else begin
      if (falling && last_bit) begin
        no_response <= cmd_read && turnaround;
        if (cmd_read) read_data <= shift_in;
      end

      if (take && busy)     dropped <= 1'b1;
      else if (take_clear)  dropped <= 1'b0;
    end

  assign status = {read_data, 13'b0, dropped, no_response, busy};

endmodule
