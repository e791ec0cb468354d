Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. A second set of cases (S1 to S4) came from a later reading of the plan, four more (M1 to M4) from the Murphi models, and the rows from C1 on from later work on the built image (catch-up, output timing, management bus, counters, block RAM mapping, resets, stopped clocks, checks). Rows L1 and L2 come from the review of the change to 56 PRBs, and rows K1 to K5 from the review of the carrier set at run time. Each row gives the failing case as found, its severity, the fix taken into the design, and the test or run that covers it, with that test's result on the current design.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The header leaves at the marker, but later groups are decided up to about 2,400 word clocks after it. A late section, or a port lost in mid-symbol, makes the header's mute map wrong.
     - high
     - Each group's payload follows a group word carrying its number and mute flag. A trailer repeats the mute map ahead of the CRC. Each group keeps its own deadline.
     - Top-level cases ``late_last_group`` (a section for the last group after the marker) and ``lost_port`` (a port lost in mid-symbol). The link receiver checks every group word and the trailer against the payload. Both pass.
   * - R2
     - Weight groups freed with a data PRB's lifetime mute symbols 1 to 13 of every slot, and weights held for the whole slot drop a weight section that comes just after the first symbol's deadline.
     - high
     - Weight groups have their own states and stay readable until the slot's last symbol is released. A late weight section serves the symbols whose deadlines remain.
     - Top-level case ``weights_late``: symbols 0 to 3 muted and counted, 4 to 13 precoded. Unit test of ``buf_ctl``. Both pass.
   * - R3
     - Header words shared between groups are read for an issued group on one clock while another PRB's lane is written on the other clock.
     - medium
     - One header word per group.
     - Simulation monitor ``read_guard`` in ``rtl/sched``, compiled in every unit and top-level run under Verilator and Icarus, stops a run on any write to an address of an issued, unreleased group. It has not fired on the design, and it fires on a planted fault.
   * - R4
     - The right links cannot get a second edge clock from a left PLL, and fabric edge-clock routing has no bounded skew.
     - high
     - One edge clock, bridged through ECLKBRIDGECS to ECLK1 of all four link banks. The clock pairs are centred by a fixed output delay.
     - Full-size place and route without any fabric edge-clock option (runs/clock_tree.md routes the clock tree with all twenty pairs). The whole image routes with the edge clock on dedicated routing, and sclk_r met 122.88 MHz on every routed seed of the release run (147.1 to 164.9 MHz, runs/2026-12-21-full-a2dc4b4). The LVDS budget still rests on the assumed DELAYG step (doc/timing_budget.rst).
   * - R5
     - The right divider can start at 0° or 180° to the left one, so a time-base bus crossing the die is sampled in two cycles and a right marker fires early, late or twice.
     - medium
     - The crossing is asynchronous. Right framers use Gray pointers and fire markers from their own copy of the time, loaded by handshake with its latency subtracted.
     - Top-level runs with the right divider at both phases (``sclk_r_phase``, ``tb_reset_buf`` runs phase 1), with the marker-alignment check of two word clocks. ``tb_offset`` and ``tb_offset_phase1`` check every marker against its air time less ``OUTPUT_OFFSET`` at offsets 0, 30,001 and 65,535 with the right divider at 0° and 180°. Unit test of the link framers at four phases. All pass.
   * - R6
     - A word-domain reset alone loses the jobs in the array and the job FIFO, no release tokens return, and the buffer slot stays taken for ever.
     - high
     - The word-domain reset is synchronized into the buffer clock, and the scheduler takes back every outstanding job, releases its PRBs and mutes what misses its deadline.
     - Top-level case ``tb_reset_word`` and the ``buf_ctl`` unit test of the take-back. The cycle model runs ``pipe_resets``, ``pipe_reset_slots`` and ``pipe_weights`` with a word reset starting or ending in any cycle, liveness included. All pass.
   * - R7
     - A receive-domain reset in mid-section leaves PRBs claimed for ever, or lets the parser run on into the next frame's bytes.
     - high
     - A flush under the parser aborts the section. Its claimed, incomplete PRBs return to free and the abort is counted. The ownership model includes the abort.
     - ``rx_port`` unit test of a mid-frame reset, top-level case ``tb_reset_rx``, the ``buf_ctl`` unit test of an abort resent on another port, the Murphi message model, and the cycle model, which flushes a port in any cycle of a data or weight section in every run but ``pipe_weight_slots``. All pass.
   * - R8
     - A read of a domain in reset hangs, or returns the previous read's data, and after the reset a stale request toggle fires and every later read slips by one.
     - high
     - Each far domain's reset is synchronized into the control clock. An access to a domain in reset is answered at once with a fixed value and an error bit. Both toggles are cleared by either side's reset.
     - ``host_if`` unit test with an access during each domain's reset and in the first cycles after it ends (70 offsets each), checked against a register model. Passes.
   * - R9
     - After a buffer-domain reset alone the scheduler has no time for up to 10 ms, and the framers resend old groups or break the symbol format.
     - high
     - The buffer domain reloads its time copy from the word clock at the next marker. Framer entries carry their symbol and group, and the framer sends only an exact match and mutes and counts anything else.
     - Top-level case ``tb_reset_buf``: markers continue, the affected groups are muted and counted, and precoding resumes within two symbols. The cycle model runs ``pipe_resets``, ``pipe_reset_slots`` and ``pipe_weights`` with a buffer-domain reset between any two cycles, the array keeping the oldest job or not, and a restart at any later symbol. All pass.
   * - R10
     - A full-band section that misses group 0's deadline by a little is dropped whole, and the whole symbol goes out muted.
     - medium
     - Lateness is judged per group. Only the PRBs of decided groups are dropped and counted.
     - Top-level case ``late_group0``: group 0 muted and counted, groups 1 to 12 precoded. Passes since a receive lane checks the next PRB while it writes the current one (7 buffer clocks per PRB, was 14).
   * - S1
     - The frame FIFO's committed pointer jumps by a whole frame across the clock boundary. A 375-word jump changes five Gray bits at once, and a half-changed sample lets the parser read beyond the frame.
     - high
     - The write side passes a Gray-coded count of committed frames, which changes one bit per frame, with the frame lengths in a small FIFO.
     - ``rx_port`` unit test with back-to-back frames at a drifting clock, and the crossing listed in the clock and reset plan. Passes.
   * - S2
     - Every 1PPS reloads the host's frame number, which is 100 frames stale one second later, so every section falls outside the window.
     - high
     - The 1PPS loads the number only when the host has armed the load. The frame number then counts by itself. After a reference loss the links stay idle until an armed load.
     - ``symbol_timing`` unit test with unarmed 1PPS pulses before and after an armed one. Passes.
   * - S3
     - The tick count crosses to the buffer clock Gray-coded, but it wraps from 307,199 to 0 and changes seven bits at once.
     - high
     - The time crosses as a held copy by request and acknowledge, corrected for the latency, and each domain counts on by itself.
     - ``symbol_timing`` and ``time_copy`` unit tests at four sclk_r phases, and the clock and reset plan. Pass.
   * - S4
     - A host reset of the word domain clears the master time base and the frame number, which only a 1PPS restores.
     - high
     - The time base counters are reset only by PLL B lock or reference loss, never by the host's word-domain reset.
     - Top-level case ``tb_reset_word``: markers keep their frame numbers through the reset. Passes.
   * - M1
     - Message model: after a buffer-domain reset the array still holds an issued job, a new section claims and writes the same PRB, and the array reads the new data for the old job.
     - high
     - Nothing is accepted or decided for 2,048 buffer clocks after a buffer-domain reset, longer than the array's longest job. Sections wait in the frame FIFOs meanwhile.
     - The message model passes with the fix. The ``buf_ctl`` unit test replays the exact trace (a buffer-domain reset while the array holds group 0 of a later symbol, then a new section for that PRB): the token comes 1,902 buffer clocks after the reset ends and the PRB is rewritten after it. ``read_guard``, active in every unit and top-level run, stops a run that claims or writes a PRB whose job the array holds. With the quiet time cut to 64 buffer clocks it fires, and CI runs that build as an expected failure. The cycle model passes ``pipe_resets`` with the hold-off as built. When the scheduler may go live before the array has answered the job it kept, the model stops on that job's token reaching the live scheduler (planted fault ``fault_hold_off``). All pass.
   * - M2
     - Cycle model: a word-domain reset arrives while a decision is in flight, the take-back walk never starts, and the lost job holds its release for ever.
     - high
     - The take-back is set on the level of the synchronized word-domain reset, not on its edge.
     - ``buf_ctl`` unit test of the take-back (R6) passes. The cycle model of the built pipeline passes ``pipe_resets`` and ``pipe_reset_slots`` (doc/ownership.rst).
   * - M3
     - Cycle model of the built pipeline: a group of symbol s is muted while a lane still holds a claim on it, the release follows the lane's completion through the claim table, and the marker moves in the cycle after the release. The move set the settle counter to 4 over the release's 6, so the scheduler decided a cycle early on a ready bit not yet cleared and issued symbol s + 16 with the buffer data of s.
     - high
     - A marker move never shortens the settle time after a release.
     - ``make model`` run ``pipe_slots`` (failed before the fix, passes after) and ``model_case_stale_ready`` in the ``buf_ctl`` unit test, which replays the trace at full size (failed on the old RTL, passes on seeds 1 to 8).
   * - M4
     - Cycle model of the built pipeline with weights: during a word-domain reset the scheduler mutes the last group of the last symbol of slot t at its deadline and releases it three cycles later. A weight section for that group whose lookup falls in the cycle of the mute, or the one before, still finds the slot undecided and is taken, and its claim reaches the release's lookup only after the release. The group is never freed. The weights of the same page and group are then dropped as early in every fourth slot, so the group is muted there, and 128 slots (64 ms) later, when the 8-bit first symbol of a slot on that page matches again, the group is precoded with the old weights.
     - high
     - The release that can free a weight group waits while the loader works on that group, from its lookup until it has written the group's state.
     - ``make model`` run ``pipe_weights`` (a liveness failure before the fix, passes after) and ``model_case_weight_release`` in the ``buf_ctl`` unit test, which replays the trace at full size (on the old RTL at 56 PRBs the group stays Complete and the weights four slots later are counted early, 115 passed, 2 failed; 117 passed, 0 failed on seeds 1 to 8 with the fix).
   * - C1
     - At 51 PRBs, a whole symbol of sections arrives on all four ports just before group 0's start deadline. An array at the bare "third more" of the requirements (about 251 word clocks per group) then finishes group 12 after its send time, so the last groups go out muted.
     - medium
     - The specification states the tighter bound that this burst sets, at most 237 word clocks per group from issue to last framer entry at 51 PRBs (Catch-up after late sections). The array takes 192.
     - At 51 PRBs (release 1.0), top-level case ``catch_up``: three consecutive burst symbols, every group precoded and none muted. With the array slowed to 240 word clocks per group in a copy of the RTL the case failed (group 12 muted, one word clock late), and it passed at 239. The same derivation with the framer's share counted gives 236 at 51 PRBs. At 56 PRBs the case is covered by row L2.
   * - C2
     - The marker left the pins about 85 ns (links 0 and 1) and 93 ns (links 2 and 3) after air time less ``OUTPUT_OFFSET``, because the latency from the strobe's sampling edge to the pads was neither compensated nor specified, and no test compared the two.
     - medium
     - ``OUTPUT_OFFSET`` is the lead of the marker at the pins. The image takes back the fixed 9.5 word clocks and centres the strobe sampling error, and the right copies load at a fixed phase. The specification gives the tolerance once with its derivation (Output timing).
     - Link unit test checks every marker at the pads (it fails by 6.1 ns with one extra retiming register). Every top-level case checks every marker against its air time, and the full-length run does so over 42 symbols. All pass.
   * - C3
     - With MDC at exactly 2.5 MHz, a crystal 50 ppm fast makes the MDC period 20 ps shorter than the clause-22 minimum. A control reset in mid-frame could leave MDIO driven or MDC high.
     - low
     - MDC is the control clock divided by 52 (416 ns). The control reset drops MDC and releases MDIO asynchronously, and the PHYs are held in reset until ``PHY_CONTROL`` is written.
     - ``host`` unit test (write, read, absent PHY, command while busy, reset in mid-transfer, MDC shape, sample point) and top-level case ``tb_mdio`` with a four-PHY model that checks every frame. Both pass.
   * - C4
     - ``SNAPSHOT`` copied the counters one by one during a walk of about 7 µs, so the ``FCS_ERRORS`` of ports 0 and 3 in one snapshot came from instants about 2 µs apart.
     - medium
     - Every counter of a domain is captured at one edge of that domain. Frozen low counts and a snapshot bank keep every event, and the shadow copy changes only when a domain's walk is complete.
     - ``snapshot`` unit test (400 captures against an exact count, which fails on the one-by-one walk) and top-level case ``tb_snapshot`` (one capture instant must explain the ``FCS_ERRORS`` of all four ports in each of five snapshots under traffic). Both pass.
   * - C5
     - The netlist smoke test runs on our own DP16KD model, and nothing tied that model's 36-bit bit order to the one the tools use, so a smoke test could pass on a netlist whose buffer words the device would scramble.
     - medium
     - ``ebr_512x36`` stays an inferred memory, so Yosys's own rule fixes the pins (data bits 0 to 17 on DIA and DOA, 18 to 35 on DIB and DOB), and the model follows the same order.
     - ``tests/ebr/run.sh`` in CI checks the installed rule, synthesizes the block alone and compares the netlist on the model with the RTL. It fails with the ports swapped, a wrong byte lane or a changed rule. Passes. No board has confirmed the order.
   * - C6
     - The buffer-domain reset reached 3,954 flops through one inverter LUT, a net the router spread across the die and one of the most congested in the router heatmaps.
     - low
     - Data registers that are loaded before use lost their reset (parser header fields, scheduler data registers), and every buffer-domain load group takes its own registered copy of the reset (Clock and reset plan, Reset nets). The largest buffer reset net now drives 702 flops.
     - ``scripts/reset_fanout.py`` on the synthesized netlist of the release, the CI cases, the unit tests and the four-state run, all passing. The word-domain reset, one net of 909 flops in the release, now takes eight registered copies as well (largest net 421 flops), and ``tb_reset_word``, ``tb_reset_buf``, ``full_rate`` and the four-state run pass with them.
   * - C7
     - A clock stops without a reset during a ``SNAPSHOT``. A lost port's receive clock does so, and it has no part in the snapshot, since the port counters are kept on the buffer clock. A buffer or word clock that stopped left no trace: the snapshot ended and the host could not tell which shadow range it had kept. When such a clock stopped at the end of a pass and returned while the next snapshot waited for its handshake, the old pass ended just after the new request left, its completion was taken for the new capture's, and the walk read the snapshot bank while the new pass wrote it.
     - medium
     - ``STATUS`` bits 6 and 7 name a domain whose shadow the last snapshot kept. Every capture request carries a two-bit tag that its completion returns, and the snapshot counts only the last tag. The interface note states the bounds (Counter snapshot, Clocks that stop).
     - ``snapshot`` unit test: the buffer clock stopped at eleven points around the end of its pass and returned during the next capture wait, and the word clock stopped after its capture, with a guard on every read of a snapshot bank. It fails on the RTL before the fix (28 and 29 checks), with the tag ignored and with a one-bit tag (6 and 7 checks, from the guard). Top-level case ``tb_snapshot_port_stop``: port 2's receive clock stopped during a snapshot and restarted, then a snapshot with the buffer domain held in reset. It fails on the RTL before the fix (``STATUS`` bit 6) and with the port's clock watchdog removed (5 checks). Both pass.
   * - C8
     - The read guard's check of a token that answers no job had never fired, because the array in the ``buf_ctl`` unit testbench answers every job once and in order. A guard that missed a stray token, or the token of a job that a word-domain reset took away, would have passed every run. Several other checks (ports without pins, resources, the coverage minimum, the full-length report, the flash image) had no recorded bad input either.
     - medium
     - A directed testbench drives ``read_guard`` alone through a legal sequence and one bad input for each of its six checks, and passes only when each run stops on that check's own message. doc/checks.rst lists every check with the bad input it failed on and where that runs, CI and the self-test gained expected failures for ports without pins, resources and the coverage minimum, and the full-length report and the flash image were run by hand on bad inputs (runs/2026-12-21-checks-bad-inputs).
     - ``tests/unit/read_guard.sh`` (CI ``unit_read_guard``): the legal sequence passes and all eight bad inputs fail on their own check, the token check on a stray token, an out-of-order token and a token after a word-domain reset. With the token check removed from a copy of the guard the three token cases fail. The CI rows ``ports_have_pins_rejects_missing_pin`` and ``resources_rejects_too_many_ebr`` pass when run alone, and the self-test row ``coverage_below_minimum`` passes. The checks still not seen to fail are listed in doc/checks.rst.
   * - C9
     - The marker tolerance took the strobe's input path, the clock trees and the output buffers as zero. In the device the right banks' edge clock passes the bridge and the left banks' does not, so the right markers leave later by the bridge delay, on top of the one and a half word clocks (12.21 ns) that the logic allows them. A bridge delay above 4.07 ns would break the two-word-clock alignment, and the strobe route, left to the placer, took 3.5 to 3.8 ns and moved every marker with the placement.
     - medium
     - The first flops of the strobe synchronizer sit beside their pins and the crossing check bounds that route at 1.5 ns. The timing budget adds the input buffer, the output cells and the clock networks to the offset and alignment budgets, with the clock-network figures assumed (Timing budget of the external interfaces, Marker timing in the device). The four markers lie within 14.71 ns with the bridge assumed at up to 2.0 ns, and the alignment holds up to 3.57 ns of bridge delay.
     - Crossing check on the routed seeds of the run with the new floorplan (0.66 to 0.84 ns on nine routed seeds and the fallback image). The bridge and clock-network delays are not measured, and no board exists (README, known issues).
   * - C10
     - The ``catch_up`` case took its timing from the image's own measured readiness (group 0 ready 0.92 µs after the last sections ended), and the model's latency bounds did not cover four ports ending together. A slower image would have moved the case with it and still passed.
     - medium
     - The specification derives the latest arrival of a four-port burst that the image must still precode (943 ns before group 0's deadline, Catch-up after late sections), the model computes it (``latest_burst_end_ns``), and the case is timed from the model's figure. The case generator refuses a burst that ends later.
     - ``catch_up`` in CI at the array's own spacing, at 234 and at 237 word clocks per group (must fail). A case timed from a bound 119 ns shorter fails at 192 with group 0 muted. The model's budget test fails with the budget cut by 11 clocks.
   * - C11
     - A clean-clone CI run took about 37 minutes against the 20 we aim at, because the planted-fault copies ran their unit tests one after another and the ``buf_ctl`` testbench was built twice.
     - low
     - The fault copies run side by side in their own build folders and reuse the clean design's unit results where every input file is the same by content (traced with strace). The ``buf_ctl`` testbench is built once and takes its short hold-off as a run-time option.
     - A clean-clone run with an empty HOME took 7 min 18 s on an idle machine, every planted fault caught by the same checks (README, Status).
   * - C12
     - ``sym_buffers`` still computed a write-ready that no consumer read, and the read guard checked it.
     - low
     - The output and its logic are gone, and the read guard checks instead that no two granted writes hit one layer and bank in a cycle (doc/buffers.rst, Arbitration).
     - ``unit_read_guard`` case ``bank_conflict`` and the buffer testbench in CI. Synthesis of the buffers alone fell by 2.7% of its LUT4 (runs/2026-12-21-pnr-56-candidate).
   * - C13
     - Seed 4 of the release never finished routing (76 arcs left after 7,478 s, 69 at the 10,800-s time-out). ``mult18`` tied 14 control inputs of each multiplier to constants. nextpnr routes those from its one constant LUT, each into the single CIB wire that reaches the pin, over the wires the operands use, and in the last 20,000 arcs router1 routed the constant-0 net 4,948 times.
     - medium
     - The unused clock, enable and reset inputs stay open, and CE0, RST0, SIGNEDA, SIGNEDB, SOURCEA and SOURCEB come from two global buffers with tied inputs (Clock and reset plan, Clocks). The crossing rules list the 576 pins they feed as untimed.
     - Four seeds of the 56-PRB head route in 1,505 to 1,911 s, and four of the 51-PRB tree in 1,489 to 2,041 s. Seed 2 of the head misses word_clk by 0.162 ns on a path that the change does not touch (runs/2026-12-21-pnr-dsp-constants). In the release 2.0 run all four seeds routed in 793 to 994 s of router1 (runs/2026-12-21-full-63422db). On the head with the change, the array unit test and its four-state run, the top-level cases ``tb_smoke``, ``full_rate``, ``tb_reset_word``, ``tb_reset_buf``, ``tb_offset`` and ``catch_up`` and the four-state run pass.
   * - C14
     - The symbol buffers have no write-ready, so if ``buf_ctl`` granted two lanes one layer and bank in a cycle, one write would be lost and nothing would count it. Only the read guard looked for such a collision, and only in the traffic that the simulations happened to make.
     - medium
     - No change to the design. A yosys SAT induction over the write arbiter of ``buf_ctl`` and the four lanes' write queues proves that no two grants name one layer and bank in a cycle, from any state, for any entries pushed into the queues and with a reset in any cycle. It needs no strengthening invariant (Symbol buffers and weight store, Arbitration). The read guard stays.
     - ``tests/unit/write_arbiter_proof.sh`` in CI (``unit_write_arbiter_proof``). The proof holds, and the fault that the script plants in a copy (grants chosen from the present heads) gives a collision in a trace of five cycles from reset. Two more faults, in the arbiter and in a lane's queue, were found by hand.
   * - C15
     - The flash check compared each region's part name and USERCODE only. ecpmulti unpacks each bitstream, sets the next image's boot address and packs the whole configuration again uncompressed, so the update region never begins with the signed-off bytes, and a region that held another build with the same USERCODE passed. The flash image of a898e5d passes that check against the bitstreams of 63422db.
     - medium
     - ``flow/flash_content.sh`` unpacks each region and its signed-off bitstream with ecpunpack and requires equal configurations apart from ``BOOTADDR``, which must name the next image (flow/README.md, Flash image).
     - ``full-flash`` in ``make full``. On the images of the release run both regions equal their bitstreams (870,541 and 47,835 lines), with ``BOOTADDR`` 0x800000 in the update region. The check fails on the update region of a898e5d, on a fallback with one LUT bit changed, and on a layout with the fallback at 0x900000 (by hand, runs/2026-12-22-release-2-checks).
   * - C16
     - The full-length report gave the late-burst bound at 56 PRBs as 225 + ⌊(384 − 240) / 13⌋ = 236 word clocks, leaving out the framer's share F = 10, while the specification and the model give 225 + ⌊(384 − 240 − 10) / 13⌋ = 235. At the latest arrival group 13 keeps 144 + 13(225 − P) word clocks of slack, 14 at P = 235 and 1 at P = 236, against the 10 that the framer needs, so 235 is right. The bar of 234 was not affected.
     - low
     - The report reads the latency from a job to its last framer entry and the framer's share from the model (``model/src/arrival.h``), whose unit test holds the bound to 235 at 14 groups and 236 at 13.
     - The report on the release run's log now gives the late burst as 235 and passes as before, with a copy of the package at 51 PRBs it gives 236, and without ``kFramerLeadWords`` in a copy of the model header it fails (by hand, runs/2026-12-22-release-2-checks).

   * - C17
     - The control-domain reset reached 624 flops and the time-base reset 700 as single nets from their synchronizers, while the buffer and word resets went through registered trees. One seed of a898e5d missed ``ctl_clk`` by 0.083 ns on the control reset into the flash window's receive byte.
     - low
     - Both go through registered trees like the buffer and word resets: six copies of the control reset (reference monitor, host access and far ports, ``reg_ctl``, flash window, MDIO master, carrier sequencer) and four of the time-base reset in release 2.1 (symbol timing and its synchronizers, the right time copy's source, ``buf_ctl``'s time copy, the link serializers), five since 63f19d3, where the right serializers' synchronizer has its own. Each adds no cycle at assertion and one at release, on the same edge for every load (clock and reset plan, Reset nets).
     - Synthesis of the release candidate: the largest control-domain reset net drives 332 flops and the largest time-base net 212 (``scripts/reset_fanout.py``). The reset cases ``tb_reset_word``, ``tb_reset_buf``, ``tb_reset_rx``, ``tb_ref_loss`` and ``tb_carrier_resets``, each with an access in the first cycle after the reset ends, and the host unit test's release and assertion sweeps pass. In the release 2.1 run every reset crossing was within its bound on all four seeds (runs/2026-12-22-full-a643064). In the later run of 07271d3 the copy shared by the left and right serializers crossed the die into the right synchronizer in 8.47 ns against 8.13 on one seed, so the right serializers now take a copy of their own (runs/2026-12-22-full-07271d3).

   * - C18
     - At 16 PRBs with the groups of two symbols held in every framer, an ``OUTPUT_OFFSET`` write raises the offset by 1,908 ticks so that marker time steps over the first of them, and the next marker falls 16.8 ticks after the end of the write. The framers begin dropping the stepped-over groups only when the move reaches them, one data group per about five word clocks, and links 2 and 3 a time copy later. Group 0 of the next symbol still finds a stale entry at the head at its group word and goes out muted with its data held, on all four links or on links 2 and 3 alone.
     - medium
     - Each framer records where every symbol's groups begin in its buffer and moves its head past all the groups of older symbols in one step, whatever their number, taking the record as its probe. The expected symbol also follows the time copy from the decision of a frame's last group on (rtl/link/README.rst, Framer; clock and reset plan, row 43).
     - Top-level cases ``tb_time_offset_close`` (four groups stepped over, first new marker 16.05 ticks after the write) and ``tb_time_offset_close_full`` (buffer full, seven groups stepped over): both failed before the change and pass. The link unit test's close-move runs move the offset at every word-clock position around the last one that still marks the new symbol, with up to a full buffer of stale groups and mute tags, and require the data of every marker that follows the new value on both links (runs/2026-12-23-close-move-before-after, runs/2026-12-23-close-move-sweep).

56-PRB carrier
--------------

The change of the carrier from 51 to 56 PRBs was reviewed in the same way, with the specification of the built image as the plan. The review recomputed the port load with two sections per layer and symbol, the largest section of 53 PRBs, the precode need, the link frame of 3,156 words, the buffer, weight-store and frame FIFO depths, the deadline of group 13 and the frame-number wrap, and found them right. The RTL takes its sizes from the carrier parameters, the buffer and weight-store layouts already hold 56 PRBs, and the field widths hold group 13 and PRB 55. No high or medium fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The plan took 204 word clocks per group for the array, from the full-length run's 2,649 busy word clocks a symbol over 13 groups. Those include 153 word clocks of restarts at a full framer, and the array starts a group every 192 (the catch-up run's slack grows by 33 a group). A catch-up bound built on 204 predicts a slack of 451 word clocks for group 13 where the array gives 607, so the run would be judged against the wrong figure.
     - low
     - The plan and the specification give 192 word clocks per group (2,688 a symbol at 56 PRBs, 1.63× in the shortest symbol), and restarts count as idle time (Rates and margins, Array group spacing).
     - The group spacing measured in the full-length run at 56 PRBs, and the derivation in the specification (Catch-up after late sections). In that run 352 groups were taken back to back, all 192 word clocks apart, against the bar of 234. The run's report fails with the array set to 235 word clocks per group and passes at 234 (flow/README.md, Full-length run).
   * - L2
     - At 14 groups the late burst allows about 236 word clocks per group (235 once the framer's share is counted), but a third more than the steady rate in the shortest symbol allows only 4,384 × 3/4 / 14 = 234. An array slowed to 236 passes the late-burst case while it offers 1.327× the steady rate, and the statement that the burst is the tighter bound is false at 56 PRBs.
     - low
     - The specification states both bounds at 56 PRBs and takes the smaller, 234 word clocks per group, as the bar (Rates and margins, Array group spacing).
     - Top-level case ``catch_up`` at 56 PRBs with two sections per layer and symbol on all four ports, timed from the model's latest arrival (Catch-up after late sections). It passes at the array's own 192 word clocks per group and with the array slowed to 234 (``+array_group_spacing=234``), and fails at 237 (``expect=fail``), all three in CI. The derived burst bound is 235 with the framer's share counted, and 236 without it. A run at 236 still passes, by about 0.3 word clocks on link 3, because the image issues group 0 8.5 to 9.9 word clocks ahead of the model's bound, so the first failing spacing is 237.

Run-time carrier
----------------

The change to a carrier set at run time, 1 to 56 PRBs from one image, was reviewed in the same way, with the specification, interface and clock and reset notes of release 2.0 as the plan. The review recomputed the link frame and array figures at 11, 24, 38, 51 and 56 PRBs, the port load, the complex-MAC need, the group spacing bars, the latest arrival, the buffer and weight-store depths at 56, the section sizes and the port share of single 53-PRB sections, and found them right. The data path holds at every carrier. Five faults were found in how the carrier is changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - 38 PRBs run. A control-domain reset returns the register to 56 while both copies keep 38. A later reference loss holds both data-path domains, which then load 56, so the links come back with 14 groups while the distributed unit sends 38, and the status bit that showed the difference clears. A control-domain reset in the middle of a change leaves both copies at 56, neither value.
     - high
     - The copies change only in a carrier change, never at a reset, lock loss or reference loss, and have no reset. A control-domain reset keeps the carrier, and the control domain reads both copies back after it. The hold has no reset either, so a change that a control-domain reset cuts short keeps the data path held, with ``STATUS`` bit 16 set and bit 15 telling whether the copies differ, until a new change completes (Specification, Carrier set at run time).
     - Top-level case ``tb_carrier_ctl_reset``: a control-domain reset at 38 PRBs, then a reference loss and its return, with 38 PRBs on the links (header 0x2A, 2,256 words) and ``CARRIER_PRBS`` reading 38, and a control-domain reset during a change, after which no marker leaves until a new change completes. Host unit test "carrier change": a control reset keeps the carrier and holds nothing, a control reset that cuts a change short leaves the data path held with the copies 51 and 38 read back, and a new change releases it. Both pass.
   * - K2
     - With ``OUTPUT_OFFSET`` at 3,000 ticks, a change from 51 to 38 PRBs through ``DOMAIN_RESET`` returns the word-domain registers to their reset values. The links restart with a lead of 2,192 ticks, a marker can leave 808 ticks late, a disabled port is enabled again, and acceptance opens before the distributed unit has switched.
     - medium
     - A carrier change holds only the data path of the buffer and word domains, through resets of its own that leave the registers alone (clock and reset plan, Reset nets). The host closes acceptance and disables the links before a change and opens them after it.
     - Top-level case ``tb_carrier_settings``: 51 to 38 PRBs with ``OUTPUT_OFFSET``, ``PRECODE_SHIFT``, a disabled port and disabled links, all read back unchanged after the change, and the first marker after the links are enabled again at the set offset on all four links. The model's cases ``change_56_24`` and ``change_24_56`` follow the host's procedure in mid-traffic. All pass.
   * - K3
     - After a change from 56 to 53 PRBs, buffer positions of PRBs 53 to 55 still hold the last 56-PRB samples and tags. The tags match again every 256 symbols, so group 13 can send old precoded samples in its missing positions.
     - medium
     - The array forces zero samples and the framer zero words for positions of the last group outside the word domain's registered last-group mask, whatever the buffers and the framer buffer hold.
     - Top-level case ``change_56_53``: 56 PRBs with every buffer slot written, a change to 53, then 512 symbols with group 13 precoded, and PRBs 53 to 55 zero words in every frame (the testbench checks every position beyond the carrier in every frame). ``change_56_1`` likewise for PRBs 1 to 3. Both pass. The array and link unit tests fail when the mask is left out of the array or of the framer.
   * - K4
     - After a word-domain reset, links 0 and 1 start at the next symbol and links 2 and 3 wait about 16 word clocks for a fresh time copy. A release less than 16 word clocks before a marker sends that symbol on the left links only, and every carrier change now passes through such a hold.
     - low
     - A start gate in the right time copy holds the left framers and the link enable carried to the right side after any hold of the word domain, and while the links are disabled. It opens once a copy has reached ``sclk_r`` and the next marker is more than 16 ticks away, so all four framers start on the same marker (Specification, Carrier change).
     - Top-level cases ``tb_carrier_marker_k4`` and ``tb_carrier_marker_k4_phase1`` (both ``sclk_r`` phases): carrier changes and word-domain resets released within 16 word clocks of a marker, with the testbench check "first markers" requiring all four links to start on one symbol after every hold and link enable. Both pass, and the check fails on a stand-in image that sends the first symbol after a hold on links 0 and 1 only. Link unit test: the right links are enabled within 17 word clocks of the gate opening.
   * - K5
     - A 6-bit control-domain register reaching ``buf_clk``, ``word_clk`` and ``sclk_r`` directly has no rule in the crossing check that gives it a routed bound, so the crossing criterion fails or the path goes untimed.
     - low
     - The value goes to each domain by request and acknowledge with held data through ``carrier_cell``, which answers with the copy, and the right framers take the word copy inside the right time copy. The crossing rules give ``carrier_cell`` its own line (clock and reset plan, rows 38 to 40).
     - The crossing check on the routed design of the release 2.1 run passed on all four seeds, the carrier cell's held words arriving in 1.34 to 1.60 ns on seed 1 against bounds of 8.00 to 10.85 ns (runs/2026-12-22-full-a643064).

