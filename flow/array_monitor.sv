// Busy time and group spacing of the precode array, measured for the full-length run.
`timescale 1ns/1ps
module array_monitor (
  input logic clk,
  input logic busy,
  input logic start,
  input logic take,
  input logic abort,
  input logic free,
  input logic work_waiting
);
  import tb_pkg::*;

  real    from_ns = 0.0;
  real    to_ns = -1.0;
  longint busy_total = 0;
  longint aborted_busy = 0;
  longint aborts = 0;
  longint clocks_window = 0;
  longint attempt = 0;

  // BUSY TIME
  always @(posedge clk) begin
    if (busy) begin
      busy_total++;
      attempt++;
    end
    if (abort) begin
      aborts++;
      aborted_busy += attempt;
    end
    if (start) attempt = 0;
    if ($realtime >= from_ns && $realtime < to_ns) clocks_window++;
  end

  // GROUP SPACING
  // A spacing is the word clocks from a group's last start to the take of the next one. It counts
  // only when the next job and framer room were there from the moment the array could take it, so
  // waits for sections or for room are idle time. A start aborted at its commit opens no spacing.
  int     spacing_count [int];
  longint spacings = 0;
  longint since_start = 0;
  bit     open = 0;
  bit     idle = 0;

  always @(posedge clk) begin
    if (open) since_start++;
    if (open && free && !work_waiting) idle = 1;
    if (take && open && !idle) begin
      spacing_count[int'(since_start)]++;
      spacings++;
    end
    if (abort) open = 0;
    if (start) begin
      open = 1;
      idle = 0;
      since_start = 0;
    end
  end

  // REPORT
  initial begin
    string histogram = "";

    if (!$value$plusargs("clocks_from_ns=%f", from_ns) || !$value$plusargs("clocks_to_ns=%f", to_ns))
      report(0, "array monitor needs +clocks_from_ns and +clocks_to_ns");
    wait (cfg_finishing);
    note({$sformatf("array busy %0d word clocks in the run, %0d groups aborted at their commit, ",
                    busy_total, aborts),
          $sformatf("%0d word clocks from %0.1f to %0.1f ns", clocks_window, from_ns, to_ns)});
    note($sformatf("array busy %0d word clocks in attempts aborted at their commit", aborted_busy));
    foreach (spacing_count[value]) histogram = {histogram, $sformatf(" %0d:%0d", value, spacing_count[value])};
    note($sformatf("array group spacing %0d back to back, word clocks:count%s", spacings, histogram));
  end
endmodule

// The image keeps no count of the array's busy time, so the monitor is bound into it from here. The
// array is busy while it computes a group, including an attempt that is aborted at its commit. It is
// free from the last tick of a group, and work waits when a computed group is pending and every
// framer has room.
bind precode array_monitor u_array_monitor (
  .clk,
  .busy         (run),
  .start        (take_group || restart),
  .take         (take_group),
  .abort,
  .free         (!run || last_tick),
  .work_waiting (pending_valid && !pending.mute && room_all)
);
