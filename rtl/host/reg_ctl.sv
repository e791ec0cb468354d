// Control-domain registers.
module reg_ctl #(
  parameter bit FALLBACK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // status sources
  input  logic        ref_present,
  input  logic        ref_lost_event,     // one cycle
  input  logic [16:0] ref_freq,
  input  logic        pll_a_lock,         // asynchronous
  input  logic        pll_b_lock,         // asynchronous
  input  logic        access_error,       // one cycle
  input  logic        snapshot_busy,
  input  logic [1:0]  snapshot_kept,      // buffer, word
  input  logic [5:0]  domain_rst_n,       // asynchronous: rx 0 to 3, buffer, word
  input  logic        carrier_refused,    // one cycle
  input  logic        carrier_busy,
  input  logic        carrier_hold,
  input  logic [5:0]  carrier_target,
  input  logic [5:0]  carrier_buf,
  input  logic [5:0]  carrier_word,

  // register values
  output logic [5:0]  domain_reset,
  output logic        snapshot_start,     // one cycle
  output logic        phy_reset_n,
  output logic        host_irq_n,
  output logic        carrier_write,      // one cycle

  // flash window
  output logic        flash_select,
  output logic        flash_start,        // one cycle
  output logic [7:0]  flash_tx,
  input  logic        flash_busy,
  input  logic [7:0]  flash_rx,

  // management bus
  output logic        mdio_command_write, // one cycle
  output logic        mdio_clear_dropped, // one cycle
  input  logic [31:0] mdio_command,
  input  logic [31:0] mdio_status
);

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] VERSION       = 12'h001;
  localparam logic [11:0] STATUS        = 12'h002;
  localparam logic [11:0] DOMAIN_RESET  = 12'h003;
  localparam logic [11:0] IRQ_ENABLE    = 12'h004;
  localparam logic [11:0] SNAPSHOT      = 12'h005;
  localparam logic [11:0] PHY_CONTROL   = 12'h006;
  localparam logic [11:0] REF_FREQ      = 12'h007;
  localparam logic [11:0] MDIO_COMMAND  = 12'h008;
  localparam logic [11:0] MDIO_STATUS   = 12'h009;
  localparam logic [11:0] CARRIER_PRBS  = 12'h00A;
  localparam logic [11:0] FLASH_CONTROL = 12'h010;
  localparam logic [11:0] FLASH_DATA    = 12'h011;

  localparam logic [31:0] ID_VALUE      = 32'h444C5250;
  localparam logic [31:0] VERSION_VALUE = FALLBACK ? 32'h00000000 : 32'h00020100;

  // SYNCHRONIZERS
  logic       pll_a_sync;
  logic       pll_b_sync;
  logic [5:0] domain_up;

  cdc_sync u_pll_a (.clk(clk), .rst_n(rst_n), .d(pll_a_lock), .q(pll_a_sync));
  cdc_sync u_pll_b (.clk(clk), .rst_n(rst_n), .d(pll_b_lock), .q(pll_b_sync));
  cdc_sync #(.W(6)) u_domains (.clk(clk), .rst_n(rst_n), .d(domain_rst_n), .q(domain_up));

  // STICKY FLAGS
  // A new event wins over a write-one-to-clear in the same cycle.
  logic ref_lost;
  logic access_error_seen;
  logic status_clear;

  assign status_clear = req && write && addr == STATUS;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ref_lost          <= 1'b0;
      access_error_seen <= 1'b0;
    end else begin
      if (ref_lost_event)                   ref_lost <= 1'b1;
      else if (status_clear && wdata[0])    ref_lost <= 1'b0;
      if (access_error || carrier_refused)  access_error_seen <= 1'b1;
      else if (status_clear && wdata[4])    access_error_seen <= 1'b0;
    end

  logic [31:0] status;

  assign status = {15'b0, carrier_hold, carrier_word != carrier_buf, carrier_busy, ~domain_up,
                   snapshot_kept, snapshot_busy, access_error_seen, pll_b_sync, pll_a_sync,
                   ref_present, ref_lost};

  // REGISTERS
  logic [4:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      domain_reset   <= '0;
      irq_enable     <= '0;
      phy_reset_n    <= 1'b0;
      flash_select   <= 1'b0;
      flash_tx       <= '0;
      snapshot_start <= 1'b0;
      flash_start    <= 1'b0;
    end else begin
      snapshot_start <= 1'b0;
      flash_start    <= 1'b0;
      if (req && write)
        case (addr)
          DOMAIN_RESET:  domain_reset <= wdata[5:0];
          IRQ_ENABLE:    irq_enable   <= {wdata[4], 3'b000, wdata[0]};
          SNAPSHOT:      snapshot_start <= wdata[0];
          PHY_CONTROL:   phy_reset_n  <= wdata[0];
          FLASH_CONTROL: flash_select <= wdata[0];
          FLASH_DATA:
            if (!flash_busy) begin
              flash_start <= 1'b1;
              flash_tx    <= wdata[7:0];
            end
          default: ;
        endcase
    end

  // MANAGEMENT BUS
  assign mdio_command_write = req && write && addr == MDIO_COMMAND;
  assign mdio_clear_dropped = req && write && addr == MDIO_STATUS && wdata[2];

  // CARRIER
  assign carrier_write = req && write && addr == CARRIER_PRBS;

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) host_irq_n <= 1'b1;
    else        host_irq_n <= !(|(status[4:0] & irq_enable));

  // READ
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rdata <= '0;
    else if (req)
      case (addr)
        ID:            rdata <= ID_VALUE;
        VERSION:       rdata <= VERSION_VALUE;
        STATUS:        rdata <= status;
        DOMAIN_RESET:  rdata <= 32'(domain_reset);
        IRQ_ENABLE:    rdata <= 32'(irq_enable);
        PHY_CONTROL:   rdata <= 32'(phy_reset_n);
        REF_FREQ:      rdata <= 32'(ref_freq);
        MDIO_COMMAND:  rdata <= mdio_command;
        MDIO_STATUS:   rdata <= mdio_status;
        CARRIER_PRBS:  rdata <= {10'b0, carrier_target, 2'b0, carrier_word, 2'b0, carrier_buf};
        FLASH_CONTROL: rdata <= {23'b0, flash_busy, 7'b0, flash_select};
        FLASH_DATA:    rdata <= 32'(flash_rx);
        default:       rdata <= '0;
      endcase

endmodule
