// Management side of the four PHYs on the shared clause-22 bus, with the board pull-up.
`timescale 1ns/1ps
module mdio_phy (
  input  logic mdc,
  inout  wire  mdio,
  input  logic reset_n
);
  import tb_pkg::*;

  localparam int  FIRST_ADDRESS = 1;
  localparam int  PHYS = 4;
  localparam real MIN_HIGH_NS = 160.0;
  localparam real MIN_LOW_NS = 160.0;
  localparam real MIN_PERIOD_NS = 400.0;
  localparam real MIN_SETUP_NS = 10.0;
  localparam real MIN_HOLD_NS = 10.0;
  localparam real CUT_NS = 1000.0;       // no rising MDC for this long ends a frame
  localparam real IDLE_NS = 300.0;       // after the last rising MDC, the bus must be released
  localparam real IDLE_FROM_NS = 20000.0;  // power-up reset is over, as for the four-state check

  // Output delay after rising MDC, per PHY. The 40 ns and 120 ns PHYs change their data
  // before MDC falls, so a master that samples on the falling edge fails with them, and
  // the 290 ns PHY leaves only 110 ns before the next rising edge.
  function automatic real output_delay(input int phy);
    case (phy)
      0: return 250.0;
      1: return 40.0;
      2: return 120.0;
      default: return 290.0;
    endcase
  endfunction

  pullup (mdio);

  logic drive_enable = 1'b0;
  logic drive_value = 1'b1;
  assign mdio = drive_enable ? drive_value : 1'bz;

  // REGISTER FILES
  logic [15:0] registers [PHYS][32];

  function automatic logic [15:0] reset_value(input int phy, input int register);
    return 16'hA000 | 16'((FIRST_ADDRESS + phy) << 8) | 16'(register);
  endfunction

  task automatic reset_registers();
    for (int p = 0; p < PHYS; p++)
      for (int r = 0; r < 32; r++) registers[p][r] = reset_value(p, r);
  endtask

  initial reset_registers();

  // EDGE TIMES
  real last_rise = -1.0e9;
  real last_fall = -1.0e9;
  real last_master_change = -1.0e9;
  real own_change_at = -1.0;

  always @(negedge reset_n) begin
    reset_registers();
    drive_enable = 1'b0;
    own_change_at = $realtime;
  end

  // FRAME STATE
  typedef enum int {PREAMBLE, START, OPCODE, PHY_ADDRESS, REG_ADDRESS, TURNAROUND, DATA} field_t;
  field_t      field_now = PREAMBLE;
  bit          in_frame = 0;
  int          ones = 0;
  int          bits = 0;
  int          bit_count = 0;
  logic [1:0]  opcode;
  logic [4:0]  phy_address;
  logic [4:0]  reg_address;
  logic [1:0]  turnaround;
  logic [15:0] data;
  logic [15:0] answer;
  int          answering = -1;          // PHY index driving this frame, or -1
  bit          reset_seen = 0;
  string       fault = "";
  bit          master_bit = 1;          // the bit now on the bus is the master's
  bit          rise_master_bit = 1;     // the bit sampled at the last rising MDC was
  bit          frame_done = 0;          // waiting for the falling MDC after the last bit

  int frames_good = 0;
  int frames_bad = 0;
  int frames_cut = 0;
  int idle_faults = 0;

  function automatic int phy_index(input logic [4:0] address);
    if (address >= FIRST_ADDRESS && address < FIRST_ADDRESS + PHYS) return int'(address) - FIRST_ADDRESS;
    return -1;
  endfunction

  function automatic void add_fault(input string what);
    if (fault == "") fault = what;
  endfunction

  function automatic string frame_name();
    string kind;
    kind = "write";
    if (opcode == 2'b10) kind = "read";
    return $sformatf("mdio %s phy %0d register %0d data %h", kind, phy_address, reg_address, data);
  endfunction

  // PHY OUTPUT
  task automatic drive_after(input int phy, input bit enable, input bit value);
    real at;
    at = last_rise + output_delay(phy);
    fork
      begin
        if (at > $realtime) #(at - $realtime);
        if (reset_n === 1'b1 || !enable) begin
          own_change_at = $realtime;
          drive_enable = enable;
          drive_value = value;
        end
      end
    join_none
  endtask

  // FRAME DECODE
  task automatic end_frame();
    if (fault == "") begin
      frames_good++;
      if (opcode == 2'b01 && answering >= 0 && !reset_seen) registers[answering][reg_address] = data;
      if (answering >= 0) report(1, {frame_name(), ", answered"});
      else report(1, {frame_name(), ", no PHY answering"});
    end else begin
      frames_bad++;
      report(0, $sformatf("%s: %s", frame_name(), fault));
    end
    in_frame = 0;
    frame_done = 0;
    field_now = PREAMBLE;
    ones = 0;
    fault = "";
    master_bit = 1;
  endtask

  task automatic take_bit(input logic value);
    if ($isunknown(value)) add_fault($sformatf("phy_mdio is %b at bit %0d", value, bit_count));
    if (reset_n !== 1'b1) reset_seen = 1;
    bit_count++;
    case (field_now)
      PREAMBLE: begin
        if (value === 1'b1) begin
          ones++;
        end else begin
          if (ones < 32) add_fault($sformatf("preamble of %0d ones", ones));
          field_now = START;
        end
      end
      START: begin
        if (value !== 1'b1) add_fault("start bits are not 01");
        field_now = OPCODE;
        bits = 0;
      end
      OPCODE: begin
        opcode[1 - bits] = value;
        bits++;
        if (bits == 2) begin
          if (opcode != 2'b10 && opcode != 2'b01) add_fault($sformatf("opcode %b", opcode));
          field_now = PHY_ADDRESS;
          bits = 0;
        end
      end
      PHY_ADDRESS: begin
        phy_address[4 - bits] = value;
        bits++;
        if (bits == 5) begin
          field_now = REG_ADDRESS;
          bits = 0;
        end
      end
      REG_ADDRESS: begin
        reg_address[4 - bits] = value;
        bits++;
        if (bits == 5) begin
          field_now = TURNAROUND;
          bits = 0;
          answering = reset_seen ? -1 : phy_index(phy_address);
          if (opcode == 2'b10) begin
            master_bit = 0;
            if (answering >= 0) answer = registers[answering][reg_address];
          end
        end
      end
      TURNAROUND: begin
        turnaround[1 - bits] = value;
        bits++;
        if (opcode == 2'b10 && bits == 1 && value !== 1'b1)
          add_fault("phy_mdio not released in the first turnaround bit");
        if (opcode == 2'b10 && bits == 1 && answering >= 0) drive_after(answering, 1, 1'b0);
        if (bits == 2) begin
          if (opcode == 2'b01 && turnaround != 2'b10) add_fault($sformatf("turnaround %b", turnaround));
          if (opcode == 2'b10 && answering >= 0 && value !== 1'b0)
            add_fault("second turnaround bit not 0 while a PHY answers");
          if (opcode == 2'b10 && answering < 0 && value !== 1'b1)
            add_fault("second turnaround bit driven with no PHY answering");
          field_now = DATA;
          bits = 0;
          if (answering >= 0 && opcode == 2'b10) drive_after(answering, 1, answer[15]);
        end
      end
      DATA: begin
        data[15 - bits] = value;
        if (opcode == 2'b10) begin
          if (answering >= 0 && value !== answer[15 - bits])
            add_fault($sformatf("data bit %0d is %b while the PHY drives %b", 15 - bits, value,
                                answer[15 - bits]));
          if (answering < 0 && value !== 1'b1)
            add_fault($sformatf("data bit %0d driven with no PHY answering", 15 - bits));
        end
        bits++;
        if (bits < 16) begin
          if (answering >= 0 && opcode == 2'b10) drive_after(answering, 1, answer[15 - bits]);
        end else begin
          if (answering >= 0 && opcode == 2'b10) drive_after(answering, 0, 1'b1);
          frame_done = 1;
        end
      end
    endcase
  endtask

  // BUS TIMING
  always @(posedge mdc) begin
    if (frame_done) begin
      add_fault("MDC rises again before it falls");
      end_frame();
    end
    if (!in_frame) begin
      in_frame = 1;
      bit_count = 0;
      ones = 0;
      reset_seen = 0;
      answering = -1;
      field_now = PREAMBLE;
      fault = "";
      master_bit = 1;
    end
    if ($realtime - last_fall < MIN_LOW_NS)
      add_fault($sformatf("MDC low for %0.1f ns", $realtime - last_fall));
    if ($realtime - last_rise < MIN_PERIOD_NS)
      add_fault($sformatf("MDC period %0.1f ns", $realtime - last_rise));
    if (master_bit && $realtime - last_master_change < MIN_SETUP_NS)
      add_fault($sformatf("setup %0.1f ns at bit %0d", $realtime - last_master_change, bit_count));
    last_rise = $realtime;
    rise_master_bit = master_bit;
    take_bit(mdio);
  end

  always @(negedge mdc) begin
    if (in_frame && $realtime - last_rise < MIN_HIGH_NS)
      add_fault($sformatf("MDC high for %0.1f ns", $realtime - last_rise));
    last_fall = $realtime;
    if (frame_done) end_frame();
  end

  always @(mdio) begin
    if ($realtime != own_change_at) begin
      if (rise_master_bit && $realtime - last_rise < MIN_HOLD_NS)
        add_fault($sformatf("hold %0.1f ns at bit %0d", $realtime - last_rise, bit_count));
      last_master_change = $realtime;
    end
  end

  // CUT FRAMES AND IDLE BUS
  // A frame with no rising MDC for CUT_NS is dropped as a real PHY would, and
  // so are the timing faults seen in it, because a reset may cut MDC short.
  always begin
    #(100.0);
    if (frame_done && $realtime - last_rise > CUT_NS) begin
      add_fault("MDC stays high after the last bit");
      end_frame();
    end
    if (in_frame && $realtime - last_rise > CUT_NS) begin
      frames_cut++;
      if (fault == "") note($sformatf("mdio frame cut after %0d bits and ignored", bit_count));
      else note($sformatf("mdio frame cut after %0d bits and ignored, %s", bit_count, fault));
      in_frame = 0;
      field_now = PREAMBLE;
      fault = "";
      master_bit = 1;
      own_change_at = $realtime;
      drive_enable = 1'b0;
    end
    if ($realtime >= IDLE_FROM_NS && !in_frame && $realtime - last_rise > IDLE_NS
        && (mdio !== 1'b1 || mdc !== 1'b0)) begin
      idle_faults++;
      if (idle_faults <= 5)
        report(0, $sformatf("mdio bus idle with phy_mdc %b and phy_mdio %b", mdc, mdio));
    end
  end

  // COUNTS
  function automatic void check_frames(input int good, input int cut);
    report(frames_good == good && frames_bad == 0 && frames_cut == cut,
           $sformatf("mdio %0d frames well formed, %0d malformed, %0d cut, expected %0d and %0d cut",
                     frames_good, frames_bad, frames_cut, good, cut));
  endfunction

  initial begin
    wait (cfg_finishing);
    note($sformatf("mdio %0d frames well formed, %0d malformed, %0d cut, idle bus faults %0d",
                   frames_good, frames_bad, frames_cut, idle_faults));
  end

endmodule
