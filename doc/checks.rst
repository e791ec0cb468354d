Checks
======

Every check that the project writes, whether a report script, a simulation monitor or a testbench, must be seen to fail once on a bad input before its passes mean anything. A check that cannot run fails. A missing tool, file or report section, an unparsed line, a crash or a time-out is never a pass. The table gives each check, the bad input on which we saw it fail, and where that run is made and recorded. Most bad inputs are planted in a copy of the design, of a report or of the run options, and an expected-failure run passes only when the check under test reports the failure.

Where a run is named "by hand", it is not repeated by CI or ``make full``. The runs made for this note are in runs/2026-12-21-checks-bad-inputs and runs/2026-12-21-checks-seen-to-fail.

Inventory
---------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Check
     - What it checks
     - Bad input on which it failed
     - Where run and recorded
   * - Timing report (``scripts/pnr_report.py``)
     - every clock meets its constraint and is constrained to at least its ``flow/clocks.txt`` frequency, no clock missing or unknown, no hold violation, no allow-fail or allow-unconstrained option, every log line parsed, routed timing present
     - ``--timing-allow-fail`` in the command, a garbled frequency line, a log without routing, a planted hold violation, a clock at 90% of its constraint, a clock missing from the list. Also the real reports of 3defebb, where word_clk missed on every seed
     - ``full-selftest`` rows ``allow_fail_option`` to ``clock_missing_from_list`` (runs/2026-12-21-full-a2dc4b4/selftest.txt, 13 passed), runs/2026-12-21-full-3defebb
   * - Sign-off rule (``flow/closure.sh``)
     - the committed seed and one other meet every clock and hold and pass the crossing check
     - the reports of 3defebb and 4bc8e23, where no seed met word_clk
     - ``full-timing``, closure.txt of runs/2026-12-21-full-3defebb and runs/2026-12-21-pnr-4bc8e23
   * - Crossings (``scripts/crossings.py``)
     - every register input fed from another domain matches a rule, has a routed delay and stays within its bound, and every rule and summary line parses
     - rules without the synchronizer lines, a pointer synchronizer delayed to 100 ns, a garbled delay line, a malformed rule
     - ``full-selftest`` rows ``crossing_without_bound`` to ``malformed_rule``
   * - Placement picture (``scripts/placement_png.py``)
     - every cell placed, picture within its size limit
     - one cell with its placement removed
     - ``full-selftest`` row ``unplaced_cell``
   * - Line coverage (``flow/line_coverage.py``)
     - at least 90% of the lines of rtl/ covered over the CI cases, every data line parsed
     - an unreadable data line, and data with one of two lines hit (50%)
     - ``full-selftest`` rows ``unreadable_coverage`` and ``coverage_below_minimum``
   * - Full-length report (``flow/long_report.py``)
     - the rates of the full-length run against the specification's, frames equal to the model, nothing muted, markers against air time, reference present, testbench verdict. The late-burst bound takes its latency and the framer's share from ``model/src/arrival.h``
     - ``long_full_rate`` ended at 1,000,000 ns: ``FAIL 15``. The release run's log against a copy of the model header without ``kFramerLeadWords`` (the report could not be made). For the run at 38 PRBs, a case without its ``CARRIER_PRBS`` write or with the write after the 1PPS (FAIL 1 each), the 38-PRB log against the case set to 56 PRBs (FAIL 7), and a case without ``nprb``
     - by hand, runs/2026-12-21-checks-bad-inputs and runs/2026-12-22-release-2-checks, the carrier rows by hand (flow/README.md)
   * - Flash image (``flow/flash_check.py``)
     - image size, the jump page and its target, part name, preamble and USERCODE of the update and fallback images, and that the two USERCODEs differ
     - jump page blanked, fallback image removed, a wrong fallback address, the two images swapped, two bitstreams with the same USERCODE
     - by hand on two small bitstreams, runs/2026-12-21-checks-bad-inputs
   * - Flash contents (``flow/flash_content.sh``)
     - each region, unpacked with ecpunpack, equal to the unpacked configuration of its signed-off bitstream apart from ``BOOTADDR``, which names the fallback's address in the update region and 0 in the fallback region
     - the flash image of a898e5d against the bitstreams of 63422db (update region, 1,202,081 lines differ), a fallback with one LUT bit changed (2 lines), a layout with the fallback at 0x900000 (wrong ``BOOTADDR``, fallback region not unpackable), no ecpunpack on the path
     - ``full-flash`` in ``make full``, bad inputs by hand in runs/2026-12-22-release-2-checks
   * - Reset fan-out (``scripts/reset_fanout.py``)
     - flops per reset net, and with ``--max-fanout`` no net above the bound. Neither CI nor ``make full`` gives a bound
     - ``--max-fanout 800`` on the head's netlist (word-domain reset 909)
     - by hand, runs/2026-12-21-checks-bad-inputs
   * - Netlist smoke test (``full-smoke``)
     - ``tb_smoke`` passes on the synthesized netlist, every cell has a model. The model check sees the cell types that begin with a capital letter and Yosys's gates
     - the netlist of 227a065 with one compressor LUT4 of link 1 inverted (``FAIL 6``, word 34 of every compared link 1 frame), and with one DP16KD renamed PDPW16KD (no simulation model)
     - ``make full``, bad inputs by hand in runs/2026-12-21-smoke-and-faults-bad-inputs
   * - Pin check (``scripts/pin_check.py``)
     - ball in the package, bank and I/O standard of the pin plan, true LVDS pads and their complements, PCLK and PLL pins, one VCCIO per bank, input frequencies, the LPF against doc/pin_plan.rst
     - ``link_data[5]`` moved to a ball of bank 2, and the reference at 30.0 MHz
     - CI ``pin_check_rejects_bad_bank``, runs/2026-12-20-pin-check
   * - Ports have pins (``pin_check.py --ports``)
     - every top-level port of the netlist is located, and nothing else is
     - the LPF without ``host_irq_n``
     - CI ``ports_have_pins_rejects_missing_pin``
   * - DELAYG taps (``scripts/delay_check.py``)
     - 20 RGMII delays at 39 taps, four link clock delays with taps
     - the 39-tap values set to 0 in the netlist
     - CI ``delay_taps_rejects_zero``
   * - Resources (``scripts/resources.py``)
     - LUTs and EBRs within the device, 96 multipliers
     - cell counts with 209 EBRs
     - CI ``resources_rejects_too_many_ebr``
   * - Resource table (``flow/resource_table.py``)
     - LUTs, flip-flops, EBRs and multipliers of the image, ``buf_ctl``, the array and the framers against release 2.0, no more EBRs or multipliers than release 2.0
     - 148 EBRs in the image, 100 multipliers in the array, a missing framer, an empty statistics file, a missing units file, and a failed synthesis
     - ``full-resources``, the bad inputs by hand (flow/README.md)
   * - Block RAM mapping (``tests/ebr/run.sh``)
     - the installed Yosys rule maps the data bits as assumed, and the synthesized ``ebr_512x36`` on the DP16KD model equals the RTL
     - the model's read ports swapped, a byte lane written from the wrong port, a map file with bit 18 on DOA0
     - CI ``unit_ebr_map``, faults by hand (doc/buffers.rst)
   * - Lint (``make lint``)
     - no Verilator error and none of the listed warnings (width, latch, an elaboration ``$error`` and others)
     - planted-fault rows 2 and 3, two width changes. The time copy's range check forced on in a copy stops lint (USERERROR)
     - CI ``lint``, runs/2026-12-20-planted-faults, runs/2026-12-21-checks-bad-inputs
   * - Planted faults (``scripts/faults.py``)
     - every row of tests/faults/table.csv is caught by a check, at least three rows and one in the constraints
     - a table in a copy with a fifth, equivalent row (``1'b1`` in the sink of unused bits of ``link_framer``), reported as ``no check failed`` (4 of 5 caught)
     - CI ``planted_faults`` (4 of 4 caught), the bad input by hand in runs/2026-12-21-smoke-and-faults-bad-inputs
   * - Bit-exact model unit tests (``make -C model test``)
     - 49 tests of the arithmetic, CRC, framing, link, time base and the carrier (frame lengths, header fields, zero positions, malformed limits, carrier changes)
     - a CRC-16 polynomial of 0x1023 (1 failed), no rounding offset in ``round_saturate`` (2 failed), and for the carrier PRBs beyond N not zeroed, N mod 4 left out of the header, weight groups checked against 14 groups, a change that keeps the old claims, and acceptance ignored
     - CI ``model_unit``, faults by hand (runs/2026-12-21-checks-bad-inputs, doc/model.rst)
   * - Top-level case list (``tb/run_cases.sh``)
     - each case gives its expected verdict, an ``expect=fail`` line passes only on the testbench's ``FAIL``, and one that names a message only when a failing check prints it. A time-out or a crash leaves no verdict and fails such a line
     - ``full_rate +corrupt=1:6:300:2``, and ``tb_unwritten_setting`` held to a wrong message (``config window_depth 13``). The ``catch_up`` and ``full_rate +corrupt`` lines held to a wrong message, run with a time-out of 10 s, and with the simulator killed after it printed the right message
     - CI ``case:full_rate_+corrupt=1:6:300:2``, the bad inputs by hand (runs/2026-12-21-checks-seen-to-fail, runs/2026-12-22-release-2-checks)
   * - Frame format (``tb/link_rx.sv``)
     - field ranges, group words, zero words in muted groups, exponents, the trailer against the group words, the CRC, and against the carrier in force the group count, N mod 4, the frame length and zero words at every position beyond N
     - stub faults ``crc``, ``mute``, ``trailer``, ``exponent``, ``id``, ``beyond`` (a non-zero word beyond a 51-PRB carrier) and ``nprb_field`` (N mod 4 left out), and a copy of ``carrier_24`` with a second carrier write queued at once (group count 4 where 6 was expected)
     - tb/selftest.list by hand, tb/README.md (Results)
   * - First markers (``tb/tb_top.sv``)
     - after every word-domain hold (word-domain reset, carrier change, reference loss) and every link enable, all four links start on one symbol (design review K4)
     - stub fault ``k4``, which sends the first symbol after a hold on links 0 and 1 only (``tb_carrier_marker_k4``, FAIL 30)
     - tb/selftest.list by hand, tb/README.md
   * - Carrier hold (``tb/tb_top.sv``)
     - no marker leaves while ``STATUS`` shows the data path held for the carrier
     - stub fault ``hold``, which sends markers during a hold (16 markers)
     - tb/selftest.list by hand, tb/README.md
   * - Frame words (``tb/link_rx.sv``)
     - every frame equal to the case's link file
     - one flipped bit of an expected word (``+corrupt=1:6:300:2``), held to its message ``link 1 frame 63 slot 0 symbol 12 word 300 is 04e6, expected 04e2``
     - CI ``full_rate +corrupt``, tb/selftest.list
   * - Compare window (``tb/link_rx.sv``)
     - every frame in the window is expected, and every expected frame arrives, matched to a frame of its symbol whose marker lies within 15 µs of the model's
     - ``tb_smoke +end_ns=250000`` on the stub (12 frames not received), and by hand a copy of ``tb_time_strobe_inside`` with one expected marker moved by 20 µs (two failures)
     - tb/selftest.list by hand, runs/2026-12-21-checks-bad-inputs
   * - Marker spacing, idle words, alignment (``tb/link_rx.sv``)
     - consecutive symbols at the symbol length, only idle words between frames, the four markers of a symbol within two word clocks, and every symbol marked on all four links or none outside a reset or reference loss
     - stub faults ``spacing``, ``idle``, ``skew``, and ``tb_reset_word_repeat`` on the RTL before the right copy took the last symbol marked (links 2 and 3 only, 3.2 µs after the reset ended)
     - tb/selftest.list by hand
   * - Marker tolerance (``tb/link_rx.sv``, link unit test)
     - each marker against air time less ``OUTPUT_OFFSET``, within the specification's tolerance
     - stub fault ``offset`` (every marker a word clock late), and one more retiming register in ``link_tx`` (6,105 ps against 4,170 ps)
     - tb/selftest.list by hand, rtl/link/README.rst, doc/design_review.rst (C2)
   * - Management bus (``tb/mdio_phy.sv``)
     - frame format, MDC high, low and period, setup and hold at MDC, the idle bus
     - stub faults ``mdio_idle``, ``mdio_fall``, ``mdio_preamble``, ``mdio_fast``, ``mdio_setup``, ``mdio_busy``, ``mdio_reset``
     - tb/selftest.list by hand
   * - SPI reads and counters (``tb/tb_top.sv``)
     - every read's data and status, MISO never X or Z, every counter of the case
     - stub fault ``counter``
     - tb/selftest.list by hand
   * - Settings (``tb/tb_top.sv``)
     - every non-default setting of ``config.txt`` is written by ``events.txt``
     - case ``tb_unwritten_setting``, whose ``config.txt`` sets ``precode_shift`` 14 and whose ``events.txt`` never writes ``PRECODE_SHIFT`` (``FAIL 1``, the settings check alone)
     - CI ``case:tb_unwritten_setting``, held to the check's own message, runs/2026-12-21-checks-seen-to-fail
   * - Case files (``tb/tb_top.sv``)
     - every file present and every line readable
     - a case that does not exist (``no_such_case``)
     - tb/selftest.list by hand
   * - Snapshot invariant (``tb/tb_pkg.sv``)
     - one capture instant explains every port's shadow ``FCS_ERRORS``, and the links' ``SYMBOLS_SENT`` agree
     - stub fault ``snapshot`` (counters copied one every 200 ns)
     - tb/selftest.list by hand, and the unit faults of rtl/host/README.md
   * - FCS monitor (``tb/fcs_monitor.sv``)
     - times each frame that ``FCS_ERRORS`` counts, for the snapshot invariant
     - no verdict of its own. It has failed only together with the snapshot invariant, and no wrong classification of a frame was planted
     - as above
   * - Four-state outputs (``tb/output_check.sv``)
     - no control output X or Z after 20 µs, ``host_miso`` at Z while deselected
     - stub fault ``xout`` under Icarus
     - tb/selftest_icarus.list by hand, CI ``four_state`` and ``full-xcheck`` on the image
   * - Catch-up (case ``catch_up``)
     - three burst symbols precoded with none muted
     - the array slowed to 240 word clocks per group in a copy of the RTL (group 12 muted, one word clock late). At 56 PRBs the array slowed to 237 (``+array_group_spacing=237``), held to the mute of group 13 on link 0 in the first burst symbol (``link 0 frame 51 slot 0 symbol 11 word 2929 is 800d, expected 000d``)
     - CI ``case:catch_up_+array_group_spacing=237``, the 51-PRB run by hand, doc/design_review.rst (C1, L2), doc/specification.rst
   * - Read guard, write of an issued group
     - no write to an address of an issued, unreleased group
     - ``write_issued``, and two planted faults in ``buf_ctl`` together
     - CI ``unit_read_guard``, rtl/sched/README.rst
   * - Read guard, write of a group the array reads
     - no write to a group whose job the array holds, through a buffer-domain reset
     - ``write_in_array``, and the guard without its claim check under the short hold-off
     - CI ``unit_read_guard``, rtl/sched/README.rst
   * - Read guard, claim of a PRB the array reads
     - no claim of such a PRB (finding M1)
     - ``claim_in_array``, and the M1 case with a hold-off of 64 buffer clocks
     - CI ``unit_read_guard`` and ``unit_buf_ctl`` (``expect_fail``)
   * - Read guard, token with no job
     - every token answers the oldest job in the array
     - ``stray_token``, ``token_out_of_order``, ``token_after_word_reset``
     - CI ``unit_read_guard``
   * - Read guard, fifth job
     - at most four jobs in the array
     - ``fifth_job``
     - CI ``unit_read_guard``
   * - Read guard, two writes to one bank
     - no two ports granted the same layer and bank in one cycle
     - ``bank_conflict``, and write grants without the bank check in ``buf_ctl``
     - CI ``unit_read_guard``, rtl/sched/README.rst
   * - Write grants of ``buf_ctl`` (``tests/unit/write_arbiter_proof.sh``)
     - a yosys SAT induction over the write arbiter and the lanes' write queues, with the entries pushed into the queues free and a reset in any cycle, that no two grants name one layer and bank in a cycle, from any state (``tests/formal/write_collision.sv``)
     - lanes compared by their present heads instead of the entries that will be there (planted by the script on every run, a collision in a trace of five cycles from reset). By hand, the next entry taken from the head alone in the arbiter, the spare passed over in a lane's queue, and no yosys on the path
     - CI ``unit_write_arbiter_proof``, doc/buffers.rst (Arbitration), runs/2026-12-22-release-2-checks
   * - ``section_lane`` assertions
     - no verdict without a posted check, no word FIFO overrun
     - a verdict with no check posted, and the word FIFO cut from 16 to 8 entries in a copy of the lane, which overruns in the ``buf_ctl`` unit testbench (seed 1). The overrun cannot be reached from the lane's ports
     - by hand, runs/2026-12-21-checks-bad-inputs and runs/2026-12-21-checks-seen-to-fail
   * - Elaboration checks (``time_copy``, ``precode``)
     - the load phase of the time copy in range, the array's commit, emit and room timing consistent
     - ``LOAD_PHASE`` 2, and ``COMMIT_TICK`` at 60 and at 46 in a copy. Synthesis and lint stop
     - by hand, runs/2026-12-21-checks-bad-inputs
   * - Simulation models (``sim/ecp5``)
     - DP16KD and MULT18X18D stop on a setting they do not model
     - DP16KD with ports at 36 and 18 bits, MULT18X18D with ``CAS_MATCH_REG`` TRUE
     - by hand, runs/2026-12-21-checks-bad-inputs
   * - ``buf_ctl`` unit testbench
     - shadow of every write against each issued group, order of decisions and jobs, counters, bank loss
     - six planted faults, among them no late check and issue without the ready bit
     - CI ``unit_buf_ctl``, rtl/sched/README.rst
   * - Realign cases in the ``buf_ctl`` unit testbench
     - after each time move: no section started and no group decided until the restart, every job answered first, the restart symbol, what is kept and what is cleared, sections after the move accepted, every group issued by its deadline (whole run); after an offset move no group decided twice and scheduling resumed at the first group not decided; the epoch bit of every job (whole run)
     - 19 planted faults in copies of ``buf_ctl.sv`` or of the testbench (keep test inverted, epoch ignored, restart a symbol early or late, no wait for jobs or lanes, first beats not held, decisions while realigning, weights dropped or kept wrongly, a second move lost, a restart per move, no restart, a realign on the epoch alone, wrong expectations); the deadline checks also on the first realign, which issued kept groups late; the step-over and epoch checks on the RTL before the step-over (14 failed) and on ten more planted faults
     - CI ``unit_buf_ctl``, the faults by hand, rtl/sched/README.rst
   * - Registered claim compare (assertion in ``buf_ctl``)
     - wherever a decision can be made (no settling cycle left), the claim table's compare made a stage early equals the compare of the claim in stage C with the scheduler's group
     - a copy of ``claim_table`` that registers the stage-C compare a cycle late (the assertion stopped seed 1 of the unit test)
     - every ``buf_ctl`` simulation (CI ``unit_buf_ctl`` and the top-level cases), the fault by hand
   * - Time-move, full-scale and carrier-counter cases (``tb/make_cases.py``)
     - the symbols after a time move precoded with no late, early or muted group, a full-scale layer sum saturated, the sixteen link counters unchanged across carrier changes
     - the image before those fixes (4a66338): each of the eight cases failed
     - CI, runs/2026-12-22-fixes-before-after
   * - Model cases in the ``buf_ctl`` unit testbench
     - the counterexample traces replayed at full size
     - ``model_case_stale_ready`` on the RTL before the fix of M3 (104 passed, 2 failed)
     - CI ``unit_buf_ctl``, doc/ownership.rst
   * - Precode array unit testbench
     - every framer entry, token and ``jobs_done`` against the testbench's own arithmetic, a four-state run
     - five planted faults and a late framer room
     - ``make -C tb/array faults`` by hand, rtl/array/README.rst
   * - ``scale_sat`` against its plain reference (``tests/unit/scale_sat_equiv.sh``)
     - a yosys SAT miter of the stage and ``tests/formal/scale_sat_ref.sv``, the saturation in a stage of its own, equal from the seventh cycle on from any state
     - the saturated magnitude 7E instead of 7F (planted by the script on every run), and the rounding offset one bit too high by hand
     - CI ``unit_scale_sat_equiv``
   * - Buffers unit testbenches
     - symbol buffers and weight store, slice mux equivalence, block counts
     - eight planted faults
     - CI ``unit_buffers``, doc/buffers.rst
   * - Host and snapshot unit testbenches
     - every register, access rules around resets, counters, snapshot capture and walk, and the carrier change (hold, refused writes, a change that waits for a domain in reset, control resets with and without a change in progress, tables that move only while held)
     - five and seven planted faults, and a carrier hold left out of the buffer domain's data-path reset (three checks of "carrier change" fail, among them "carrier tables moved 3 times outside a hold", by hand)
     - CI ``unit_host`` and ``unit_snapshot``, rtl/host/README.md
   * - Link unit testbench
     - framer, time base and markers at the pads at four phases, carrier changes 56 to 38, 53 to 1 and 1 to 53 with the start gate, and sixteen runs of the time-move rules (close markers left out, stepped-over symbols, groups ahead, epochs, resets of the right copy, and close forward moves written at every word clock around the last write that both links mark)
     - the planted faults listed there (on an earlier revision) and the extra retiming register, and by hand a start gate forced open ("link 0 sent a frame that was not expected") and a framer without the zero positions at 53 PRBs (169 words differ); the rule runs on the RTL before those rules (all twelve fail) and on nine planted RTL faults. By hand, the four close-move runs on the framer that dropped one group per five word clocks (all four fail, group 0 of the first symbol muted on both links wherever both mark it) and on copies of the framer that never jump, count a jump one group short in ``STALE`` ("close move 0.0: link 0 STALE 7, want 8"), move the head one entry past the jump target, or look up the run table with the old symbol at a frame start (link 2 only, at the last four writes that both links mark). Each of these copies fails all four runs
     - CI ``unit_link``, rtl/link/README.rst
   * - Receive port unit testbench
     - MAC, frame FIFO, parser and port monitor, and sections beyond a narrower carrier
     - five planted faults, one of them caught by the four-state check, and by hand a parser that ignores the carrier (the three narrow-carrier tests fail)
     - CI ``unit_rx_port``, rtl/rx/README.rst
   * - Murphi message model (``make model``)
     - ownership, data, order and deadlock of the buffer PRBs and weight groups
     - its counterexample M1, before the hold-off
     - doc/ownership.rst (Counterexamples)
   * - Murphi cycle model (``make model``)
     - the claim pipeline cycle by cycle, the properties of doc/ownership.rst
     - M3 in ``pipe_slots`` before its fix, three planted faults, and M2 in the earlier model
     - doc/ownership.rst

Weak points
-----------

- A Verilator build of a testbench runs with ``-Wno-fatal`` and carries on past an elaboration ``$error``. ``make lint`` and synthesis stop on it, and CI runs both on the image.
- Each row of ``flow/selftest.sh`` names the message of its planted fault and fails when its planted file was not written or equals its source. The hold check reports only a count, so its row plants 9,999 violations and relies on no seed having that many of its own. On a seed whose baseline fails, the baseline row still fails the stage, although every other row is judged on its own message (runs/2026-12-21-checks-seen-to-fail).
- The ``buf_ctl`` expected failure accepts the claim check or the write check of the read guard. ``unit_read_guard`` holds each check to its own message.
- The flash contents check unpacks both sides with ecpunpack, from the same Trellis library that ecpmulti packs with, so a fault shared by that library's reader and writer would pass. No board has booted either image.
- The proof of the write grants says nothing about the order in which lanes are served. A reversed or frozen order passes it, and only the simulations would show a lane that waits too long.
- The read guard's own testbench drives the module alone. Its connection inside ``buf_ctl`` is exercised by the legal traffic of every ``buf_ctl`` run, but no bad token was injected there.
