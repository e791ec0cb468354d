// Reference edge count over fixed windows and the present or lost decision.
module ref_monitor #(
  parameter int WINDOW_CYCLES = 125_000,    // 1 ms of the control clock
  parameter int STALL_CYCLES  = 64,
  parameter int QUALIFY_CYCLES = 4096       // about 33 us
) (
  input  logic        ref_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pll_lock,             // PLL B, asynchronous
  output logic [16:0] ref_freq,             // edges in the last complete window
  output logic        ref_present,
  output logic        ref_lost,
  output logic        lost_event            // one cycle on each entry into lost
);

  // Nominal count is 30.72 MHz over the window, and a window within 1/64 of it passes.
  localparam longint NOMINAL   = longint'(WINDOW_CYCLES) * 3072 / 12500;
  localparam longint TOLERANCE = NOMINAL / 64;
  localparam int     WW        = $clog2(WINDOW_CYCLES);
  localparam int     SW        = $clog2(STALL_CYCLES + 1);
  localparam int     QW        = $clog2(QUALIFY_CYCLES + 1);

  // EDGE TOGGLE
  logic ref_rst_n;
  logic toggle;

  reset_sync u_ref_rst (.clk(ref_clk), .arst_n(rst_n), .rst_n(ref_rst_n));

  always_ff @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n) toggle <= 1'b0;
    else            toggle <= ~toggle;

  logic toggle_sync;
  logic toggle_seen;
  logic edge_seen;

  // The first flop sits at the reference pin, far from the control reset, so the
  // synchronizer has no reset. The one false edge it can give after a reset is
  // within the window tolerance.
  cdc_sync #(.RESET(1'b0)) u_toggle (.clk(clk), .rst_n(rst_n), .d(toggle), .q(toggle_sync));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) toggle_seen <= 1'b0;
    else        toggle_seen <= toggle_sync;

  assign edge_seen = toggle_sync ^ toggle_seen;

  // STALL AND LOCK
  // bad is registered, so the decision logic below starts from flops. A stall or a lock
  // loss is acted on one control clock later.
  logic          lock_sync;
  logic [SW-1:0] quiet;
  logic          stalled;
  logic          bad;

  // The lock copy starts high, so a control reset alone does not look like a lock loss.
  cdc_sync #(.INIT(1'b1)) u_lock (.clk(clk), .rst_n(rst_n), .d(pll_lock), .q(lock_sync));

  assign stalled = quiet == SW'(STALL_CYCLES);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          quiet <= '0;
    else if (edge_seen)  quiet <= '0;
    else if (!stalled)   quiet <= quiet + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bad <= 1'b0;
    else        bad <= stalled || !lock_sync;

  // A loss ends once lock and edges have held for QUALIFY_CYCLES, so the reference domains
  // come back within tens of microseconds. Present still needs a whole window in range, and
  // a window out of range declares a loss again. The window restarts when a loss ends, so
  // the window that saw the loss does not declare it a second time.
  logic [QW-1:0] steady;
  logic          qualified;

  assign qualified = steady == QW'(QUALIFY_CYCLES);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         steady <= '0;
    else if (bad)       steady <= '0;
    else if (!qualified) steady <= steady + 1'b1;

  logic requalify;

  assign requalify = ref_lost && qualified && !bad;

  // WINDOW
  logic [WW-1:0] timer;
  logic [16:0]   count;
  logic          window_end;
  logic          clean;
  logic          in_range;

  // window_end is decoded a cycle ahead into a flop, high while timer is WINDOW_CYCLES - 1
  assign in_range = longint'(count) >= NOMINAL - TOLERANCE && longint'(count) <= NOMINAL + TOLERANCE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timer      <= '0;
      window_end <= 1'b0;
      count      <= '0;
      ref_freq   <= '0;
      clean      <= 1'b1;
    end else begin
      timer      <= window_end ? '0 : timer + 1'b1;
      window_end <= !window_end && timer == WW'(WINDOW_CYCLES - 2);
      if (requalify) begin
        timer      <= '0;
        window_end <= 1'b0;
        count      <= '0;
        clean      <= 1'b1;
      end else if (window_end) begin
        ref_freq <= count;
        count    <= 17'(edge_seen);
        clean    <= !bad;
      end else begin
        if (edge_seen && count != '1) count <= count + 1'b1;
        if (bad) clean <= 1'b0;
      end
    end

  // DECISION
  // Lost is declared at once on a stall or a lock loss, and present only after a whole
  // window in range with lock held throughout. After a reset neither is set, and the
  // reference domains are not held until the monitor has seen a loss.
  logic go_lost;

  assign go_lost = !ref_lost && (bad || (window_end && !(clean && in_range)));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ref_present <= 1'b0;
      ref_lost    <= 1'b0;
      lost_event  <= 1'b0;
    end else begin
      lost_event <= go_lost;
      if (go_lost) begin
        ref_present <= 1'b0;
        ref_lost    <= 1'b1;
      end else begin
        if (requalify) ref_lost <= 1'b0;
        if (window_end && clean && in_range && !bad) begin
          ref_present <= 1'b1;
          ref_lost    <= 1'b0;
        end
      end
    end

endmodule
