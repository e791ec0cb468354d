// Saturating 32-bit event counters in distributed RAM, brought up to date by a round-robin scan.
module event_counters #(
  parameter int N  = 44,
  parameter int IW = $clog2(N)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [N-1:0]  event_pulse,
  input  logic          clear,
  input  logic          capture,        // one cycle, every counter is taken at this edge
  output logic          captured,       // one cycle, the snapshot bank holds the capture
  input  logic          read_en,        // takes the RAM port from the scan
  input  logic          read_snapshot,  // with read_en, reads the snapshot bank
  input  logic [IW-1:0] read_index,
  output logic [31:0]   read_data       // the cycle after read_en
);

  // Each counter counts its events in a few flops that wrap. The RAM word holds the full count
  // and the low count it last saw, and the scan adds the difference, so a read lags the events
  // by up to one scan and a few cycles. A register request takes the RAM port for a cycle and
  // delays the scan. A counter must see fewer than 2^LW events between two visits, which holds
  // at one event per cycle as long as requests are at least four cycles apart.
  localparam int LW = $clog2(N + N / 4 + 2);

  // SCAN
  logic [IW-1:0] scan;
  logic          take;
  logic [IW:0]   pass_left;           // snapshot takes still to come

  assign take = !read_en;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)    scan <= '0;
    else if (take) scan <= (scan == IW'(N - 1)) ? '0 : scan + 1'b1;

  // The N takes after a capture visit every word exactly once.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                       pass_left <= '0;
    else if (capture)                 pass_left <= (IW + 1)'(N);
    else if (take && pass_left != '0) pass_left <= pass_left - 1'b1;

  // PIPELINE REGISTERS
  logic           take_valid;
  logic [IW-1:0]  take_index;
  logic [31:0]    take_base;
  logic [LW-1:0]  take_last;
  logic [LW-1:0]  take_now;
  logic           take_snap;
  logic           take_final;
  logic [LW-1:0]  take_frozen;
  logic           add_valid;
  logic [IW-1:0]  add_index;
  logic [31:0]    add_base;
  logic [LW-1:0]  add_delta;
  logic [LW-1:0]  add_now;
  logic           add_snap;
  logic           add_final;
  logic [LW-1:0]  add_snap_delta;
  logic           write_valid;
  logic [IW-1:0]  write_index;
  logic [31+LW:0] write_word;
  logic           write_snap;
  logic           write_final;
  logic [31:0]    snap_word;

  // CLEAR
  // A clear waits until a capture has been copied into the snapshot bank, because it would
  // zero RAM words that the pass has still to read. That is at most N + 5 cycles and one more
  // per register request. The request is registered first, because clear_now drives the
  // synchronous reset of every low count.
  logic clear_asked;
  logic clear_held;
  logic clear_now;
  logic passing;                      // capture taken and not yet in the snapshot bank

  assign clear_now = (clear_asked || clear_held) && !capture && !passing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear_asked <= 1'b0;
      clear_held  <= 1'b0;
    end else begin
      clear_asked <= clear;
      if (clear_now)        clear_held <= 1'b0;
      else if (clear_asked) clear_held <= 1'b1;
    end

  // LOW COUNTS
  // Cleared synchronously by a clear or a reset. Every domain reset lasts at least two clock
  // edges with the clock running, because reset_sync releases only on this clock.
  logic [N-1:0][LW-1:0] low;

  always_ff @(posedge clk)
    for (int i = 0; i < N; i++)
      if (clear_now || !rst_n) low[i] <= '0;
      else if (event_pulse[i]) low[i] <= low[i] + 1'b1;

  // FROZEN LOW COUNTS
  // Taken before this edge's events are added, so the snapshot holds every event counted up
  // to the edge on which capture rose. A snapshot take adds the frozen low count to the RAM
  // word instead of the live one, and the result goes to the snapshot bank only.
  logic [N-1:0][LW-1:0] frozen;

  always_ff @(posedge clk)
    if (capture) frozen <= low;

  // RAM
  logic [31+LW:0] words [N];          // {count, low count at the last visit}
  logic [IW-1:0]  ram_index;
  logic [31+LW:0] ram_word;
  logic [N-1:0]   zero;               // word not written since reset or clear

  assign ram_index = read_en ? read_index : scan;
  assign ram_word  = words[ram_index];

  // ADD AND WRITE
  // The update takes three cycles after the scan's take: the difference of the low counts,
  // the saturating sum, and the write. A word keeps its zero flag until it is written, so a
  // read between the take and the write still sees a clear. A clear drops every update in
  // flight. The scan comes back to a word only after N cycles, so no update overtakes another.
  // A new capture drops the end marker of a pass still in flight, so only its own pass ends it.
  logic [32:0] sum;
  logic [32:0] snap_sum;

  assign sum      = {1'b0, add_base} + 33'(add_delta);
  assign snap_sum = {1'b0, add_base} + 33'(add_snap_delta);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take_valid     <= 1'b0;
      take_index     <= '0;
      take_base      <= '0;
      take_last      <= '0;
      take_now       <= '0;
      take_snap      <= 1'b0;
      take_final     <= 1'b0;
      take_frozen    <= '0;
      add_valid      <= 1'b0;
      add_index      <= '0;
      add_base       <= '0;
      add_delta      <= '0;
      add_now        <= '0;
      add_snap       <= 1'b0;
      add_final      <= 1'b0;
      add_snap_delta <= '0;
      write_valid    <= 1'b0;
      write_index    <= '0;
      write_word     <= '0;
      write_snap     <= 1'b0;
      write_final    <= 1'b0;
      snap_word      <= '0;
    end else begin
      take_valid     <= take && !clear_now;
      take_index     <= scan;
      take_base      <= zero[scan] ? '0 : ram_word[31+LW:LW];
      take_last      <= zero[scan] ? '0 : ram_word[LW-1:0];
      take_now       <= low[scan];
      take_snap      <= take && pass_left != '0 && !capture;
      take_final     <= take && pass_left == (IW + 1)'(1) && !capture;
      take_frozen    <= frozen[scan];

      add_valid      <= take_valid && !clear_now;
      add_index      <= take_index;
      add_base       <= take_base;
      add_delta      <= take_now - take_last;
      add_now        <= take_now;
      add_snap       <= take_snap;
      add_final      <= take_final && !capture;
      add_snap_delta <= take_frozen - take_last;

      write_valid    <= add_valid && !clear_now;
      write_index    <= add_index;
      write_word     <= {sum[32] ? 32'hFFFFFFFF : sum[31:0], add_now};
      write_snap     <= add_snap;
      write_final    <= add_final && !capture;
      snap_word      <= snap_sum[32] ? 32'hFFFFFFFF : snap_sum[31:0];
    end

  always_ff @(posedge clk)
    if (write_valid) words[write_index] <= write_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           passing <= 1'b0;
    else if (capture)     passing <= 1'b1;
    else if (write_final) passing <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           zero <= '1;
    else if (clear_now)   zero <= '1;
    else if (write_valid) zero[write_index] <= 1'b0;

  // SNAPSHOT BANK
  // Written only by a pass, so it keeps the last capture through a clear or a reset.
  logic [31:0] snapshot_words [N];

  always_ff @(posedge clk)
    if (write_snap) snapshot_words[write_index] <= snap_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) captured <= 1'b0;
    else        captured <= write_final && !capture;

  // HOST READ
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_data <= '0;
    else if (read_en)
      read_data <= read_snapshot ? snapshot_words[read_index]
                                 : (zero[read_index] ? '0 : ram_word[31+LW:LW]);

endmodule
