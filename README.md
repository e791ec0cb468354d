# Downlink reorder-and-precode image

SystemVerilog source, constraints, models and tests of the downlink reorder-and-precode image of a 16-antenna small-cell radio unit, on an LFE5U-85F, speed grade 8, CABGA756. Sections arrive out of order on four RGMII ports, are checked against the reception window and placed in banked symbol buffers, precoded from eight layers onto sixteen antennas, recompressed and sent on four LVDS links. The host sets the carrier at run time, from 1 to 56 PRBs, in `CARRIER_PRBS` (doc/specification.rst, Carrier set at run time).

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, rates and margins, the carrier set at run time, clocks, resets, recovery |
| doc/interface.rst | ports, section framing, link frame, SPI, register map, outcomes of colliding requests |
| doc/microarchitecture.rst | interfaces between units, buffer, job and framer formats |
| doc/ownership.rst | buffer and weight ownership rules and their Murphi models |
| doc/clock_reset_plan.rst | clock tree, every clock crossing, every reset |
| doc/pin_plan.rst | pinout and bank plan |
| doc/floorplan.rst | where the multipliers and block RAMs are fixed, and why |
| doc/buffers.rst | symbol buffers and weight store, read and write structure |
| doc/timing_budget.rst | timing budgets of the external interfaces, assumed figures marked |
| doc/model.rst | bit-exact model, case format, compression EVM |
| doc/design_review.rst | review findings with their fixes and tests |
| doc/checks.rst | every check and monitor, the bad input it was seen to fail on, and where that runs |

## Layout

| Folder | Content |
|---|---|
| rtl/ | the image, one folder per unit (rx, sched, buf, array, link, host, top) |
| sim/ecp5/ | simulation models of the ECP5 primitives used |
| constraints/ | the LPF and the floorplan script that nextpnr runs before placement |
| model/ | C++ bit-exact model and case generator, Murphi models |
| tb/ | top-level testbench, its runners and its own cases' generator |
| tests/ | generated cases, unit-test entry points, planted-fault table, known misses |
| flow/ | full-size run (`make full`), report and crossing checks |
| scripts/ | CI checks (pins, DELAYG taps, resources, planted faults), place-and-route report, crossing, placement-picture and net-demand scripts, and a counter of the arcs router1 routes (`route_debug.py`, for `--debug-router` output) |
| runs/ | records of runs that decided something |

## Build and test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, rumur, g++, Python 3 and strace. The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's unit tests, the pin checks, lint, every unit testbench (side by side), the block RAM mapping check, the top-level cases of tests/ci_cases.txt, a four-state Icarus run, synthesis (started first and run beside the simulations), the DELAYG tap check, packing for the device with the floorplan script, the resource check and the planted-fault check. It prints one line per check and ends with `N passed, N failed`. Checks listed in tests/known_misses.txt still run and are reported as `KNOWN`. The planted-fault check runs its fault copies side by side and beside the top-level cases. strace notes which repository files each unit testbench reads, and a copy runs again only the unit testbenches that read its changed file.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi message model and the cycle model of the scheduler (rumur, installed from Debian's package), thirteen runs of under five minutes each, about 36 minutes in all on a loaded machine; `model/murphi/run.sh faults` plants six faults and each must stop its run |
| `make synth`, `make pack` | synthesis and packing only |
| `make pnr SEED=n` | place and route one seed |
| `make full` | the full-size run: four seeds, report and crossing checks, coverage, netlist smoke test, four-state run, bitstream, fallback image, flash image with its regions unpacked against their bitstreams, full-length runs of three slots at full rate at 56 and at 38 PRBs that measure the rates, and a resource table against release 2.0 |

## Release 2.0

Release 2.0 is commit 63422db, tagged `v2.0`, at 56 PRBs (14 groups of four). Its full-size run is `make full` from a clean clone of that commit, every stage by itself, ending with exit code 0, recorded in runs/2026-12-21-full-63422db. CI passed on a clean clone of the same commit. No pin moved from release 1.0 (doc/pin_plan.rst). An earlier clean-clone run of 227a065 also passed every stage, with seed 2 missing word_clk by 0.162 ns in the array's saturation stage (runs/2026-12-21-full-227a065), and the release commit moves the saturation's range check a stage earlier.

| Release criterion | Figure | Result |
|---|---|---|
| Full-length rates in Verilator | 42 symbols at full rate: 2.925 Gb/s of payload in, 3.100 Gb/s with framing (77.5% of four ports, two sections per layer and symbol), 14.00 groups precoded per symbol and none muted (2.408 G complex MAC/s), 352 back-to-back group starts all 192 word clocks apart against the bar of 234, array busy 2,893.6 of 4,388.6 word clocks per symbol, 1.405 Gb/s on each link, 47 of 47 frames of every link equal to the model word for word, every marker within its tolerance of air time less OUTPUT_OFFSET, reference present at the end | met |
| Every clock on four seeds, with hold | all four seeds routed (router1 793 to 994 s) and meet every clock with no hold violation: word_clk 138.48 (committed seed 1), 138.31, 131.98 and 134.10 MHz against 122.88, buf_clk 103.69 to 111.87 against 92.16, ctl_clk 138.10 to 152.32 against 125, sclk_r 142.23 to 158.60 against 122.88, the receive clocks 143.99 to 168.61 against 125; the least slack is 0.557 ns (seed 3, word_clk) | met on all four seeds |
| Every port with its pin and I/O standard | every top-level port on the ball and standard of doc/pin_plan.rst and constraints/dlrp.lpf, checked against the package data in CI (`pin_check`, `ports_have_pins`) | met |
| Every clock crossing listed and bounded | every crossing is listed in doc/clock_reset_plan.rst, synchronized, and within its bound in the routed delays of all four seeds (64 groups on seed 1, crossings.txt), the strobe route 0.72 to 0.84 ns against 1.5 ns | met |
| External interface budgets | RGMII receive, LVDS links, host SPI, 1PPS and strobe, PHY management and the configuration flash in doc/timing_budget.rst, with every assumed figure marked | met, with assumed figures |
| Line coverage of at least 90% | 96.2% of the lines of rtl/ over the 29 CI case lines | met |
| Netlist smoke test | `tb_smoke` passes on the synthesized netlist (118 checks) | met |
| Four-state run | no unknown control output after reset (Icarus) | met |
| Bitstream | `ecppack --compress --usercode 0x00020000` from the committed seed's routed design, 1,434,219 bytes | met |
| Fallback and flash images | the fallback image meets every clock with no hold violation (ctl_clk 163.61 MHz the lowest margin); the dual-boot flash image holds the update image at 0x000000, the fallback at 0x800000 and the jump page at 0xFFFF00 of a 128 Mbit flash, with both USERCODEs, checked by `flow/flash_check.py` | met |
| Growth from 51 to 56 PRBs | symbol buffers and weight store −2.7% LUT4, array −0.4%, framers +0.3% flip-flops, each under a tenth | met (runs/2026-12-21-pnr-56-candidate) |

## Release 1.0

Release 1.0 is commit a2dc4b4, tagged `v1.0`, at 51 PRBs. Its full-size run is `make full` from a clean clone of that commit, every stage, recorded in runs/2026-12-21-full-a2dc4b4. Seed 4 did not finish routing and was stopped. Because `make full` would then have started it over, the timing sign-off, the self-test and the record were run by hand with the commands of flow/full.mk, as the run record says. The figures below are those of release 1.0 and stay as its history.

| Release criterion | Figure | Result |
|---|---|---|
| Full-length rates in Verilator | 42 symbols at full rate: 2.665 Gb/s of payload in (71.0% of four ports with framing), 13.00 groups precoded per symbol and none muted (2.193 G complex MAC/s), array busy 2,652 of 4,389 word clocks per symbol, 1.279 Gb/s on each link, all 47 frames of every link equal to the model word for word, every marker within its tolerance of air time less OUTPUT_OFFSET, reference present at the end | met |
| Every clock on four seeds, with hold | seeds 1 (committed), 2 and 3 meet every clock with no hold violation: word_clk 125.71, 134.90 and 134.21 MHz against 122.88, buf_clk 102.5 to 114.9 against 92.16, ctl_clk 133.8 to 161.9 against 125, sclk_r 147.1 to 164.9, the receive clocks 138.5 to 167.5 against 125. Seed 4 did not finish routing in 7,478 s (76 arcs left) and has no figures | met on the committed seed and two others; seed 4 reported as not routed |
| Every port with its pin and I/O standard | every top-level port on the ball and standard of doc/pin_plan.rst and constraints/dlrp.lpf, checked against the package data in CI (`pin_check`, `ports_have_pins`) | met |
| Every clock crossing listed and bounded | every crossing is listed in doc/clock_reset_plan.rst, synchronized, and within its bound in the routed delays of seeds 1 to 3 (64 groups on seed 1, crossings.txt) | met |
| External interface budgets | RGMII receive, LVDS links, host SPI, 1PPS and strobe, PHY management and the configuration flash in doc/timing_budget.rst, with every assumed figure marked | met, with assumed figures |
| Line coverage of at least 90% | 95.7% of the lines of rtl/ over the CI cases | met |
| Netlist smoke test | `tb_smoke` passes on the synthesized netlist | met |
| Four-state run | no unknown control output after reset (Icarus) | met |
| Bitstream | `ecppack --compress` from the committed seed's routed design, 1,444,021 bytes | met |
| Fallback and flash images | the fallback image (host, clocks and idle links) meets every clock on seed 1 (ctl_clk 157.3 MHz, the lowest); the dual-boot flash image holds the update image at 0x000000, the fallback at 0x800000 and the jump page at 0xFFFF00 of a 128 Mbit flash, checked by `flow/flash_check.py` | met |

## Status

The image is built and tested at 56 PRBs (14 groups of four). Figures below name the commit and run they come from.

| Item | Result | Source |
|---|---|---|
| Top-level cases (56 PRBs, 8 layers, 16 antennas, two or three sections per layer and symbol out of order over four ports, drifting clocks) | 29 of 29 case lines pass, every link word equal to the model and every marker checked against its air time, with the corrupted-sample case, the catch-up case at 237 word clocks per group and `tb_unwritten_setting` (held to the settings check's own message) failing as they must. New at 56 PRBs: `split_ports`, `split_points`, `group13`, `beyond_carrier` (start + count above 56, malformed), `oversize_frames` (frames over 1,518 bytes dropped and counted in OVERSIZE_FRAMES) and `tb_snapshot_port_stop` | CI on clean clones of 63422db and b9e60f5 |
| Scheduler cycle model | thirteen runs clean, the largest 5.3 M states (message model) and 1.3 M (cycle model), each under 300 s; its counterexample M4 (a weight group never freed when its lookup meets the mute of the slot's last symbol under a word-domain reset) fixed in buf_ctl and replayed in the unit test | `make model` on the tree of 7e95873, doc/ownership.rst |
| Unit testbenches | array, buffers, block RAM mapping, buf_ctl (seeds 1 to 8, 117 checks each, with the M1, M3, M4 and last-group traces and the read guard's expected failure), read guard alone (9 of 9, every check seen to fire), host 36/36, snapshot 14/14, link at four phases, rx_port 17/17 | CI on a clean clone of 7e95873, buf_ctl on a5d6f0a |
| Bit-exact model | 44 unit tests pass; end-to-end EVM 0.474% at 56 PRBs (0.47% at 51) | `make -C model test`, doc/model.rst |
| Growth from 51 to 56 PRBs | symbol buffers and weight store −2.7% LUT4, array −0.4%, framers +0.3% flip-flops, all under a tenth | runs/2026-12-21-pnr-56-candidate |
| Synthesis | 31,200 LUT4, 3,950 CCU2C, 44,242 flip-flops, 205 LUT RAM blocks, 147 EBRs, 96 multipliers, 2 DCCA | runs/2026-12-21-full-63422db |
| Place and route at 56 PRBs | release run of 63422db: every seed routed (router1 793 to 994 s) and meets every clock with no hold violation and every crossing in bound (word_clk 138.48, 138.31, 131.98, 134.10 MHz; buf_clk 103.69 to 111.87; ctl_clk 138.10 to 152.32; sclk_r 142.23 to 158.60); 42,442 LUT sites (50.7%), 147 EBRs, 96 multipliers | runs/2026-12-21-full-63422db |
| Place and route, runs before it | 227a065: every seed routed, seeds 1, 3, 4 met every clock, seed 2 missed word_clk at 120.54 MHz in `scale_sat`; a898e5d (range check a stage earlier, shift shared): seeds 1, 3, 4 met every clock, seed 2 missed ctl_clk by 0.083 ns on a reset arc; 8e63ef3: seed 2 stopped with 186 arcs left | runs/2026-12-21-full-227a065, runs/2026-12-21-full-63422db, runs/2026-12-21-full-8e63ef3 |
| Routing tail | router1 spent its last hours on constant arcs into the multipliers' control pins; the unused pins are left open and the six used ones take two global buffers, and since then no seed has needed more than 2,041 s of routing | runs/2026-12-21-pnr-dsp-constants, runs/2026-12-21-full-63422db |
| Array alone | 173.97 and 177.21 MHz on seeds 1 and 2 against 164 for the release commit, with the floorplan's zones and zone copies; 172.83, 178.95 and 165.04 MHz on three seeds before the saturation change | runs/2026-12-21-full-63422db, runs/2026-12-21-array-ooc-floorplan |
| Full-length run at 56 PRBs | 42 symbols (also in the runs of 8e63ef3, 227a065 and 63422db, with coverage 96.2%, netlist smoke test and four-state run passing): 2.925 Gb/s of payload in, 3.100 Gb/s with framing (77.5% of four ports, two sections per layer and symbol), 14.00 groups per symbol and none muted (2.408 G complex MAC/s), 352 back-to-back group starts all 192 word clocks apart against the bar of 234, array busy 2,893.6 word clocks per symbol of which 205.6 are restarts at a full framer, 1.405 Gb/s on each link, 47 of 47 frames equal to the model on every link, every marker within its tolerance, reference present | runs/2026-12-21-full-63422db (long.txt), first on the tree of 0ecfd93 |
| Catch-up | three symbols at 56 PRBs whose last sections end together on four ports at the specified latest arrival (943 ns before group 0's deadline): every group precoded, none muted; passes with the array slowed to the bar of 234 word clocks per group and fails at 237 (burst bound 235) | the three `catch_up` lines of tests/ci_cases.txt in CI; doc/specification.rst |
| Stopped clock during a snapshot | capture requests are tagged, STATUS bits 6 and 7 name a domain whose shadow the last snapshot kept; a receive clock stopped during a snapshot and restarted leaves the snapshot complete | `tb_snapshot_port_stop` and the snapshot unit test in CI, doc/interface.rst |
| PHY management | clause-22 MDIO master behind MDIO_COMMAND and MDIO_STATUS, MDC 2.40 MHz, checked against a four-PHY model | `tb_mdio` and the host unit test in CI |
| Marker offset | OUTPUT_OFFSET is the lead of the marker at the pins; every marker of every case is checked against air time (links 0 and 1 within ±4.07 ns, links 2 and 3 within −12.21 to +16.28 ns); the device's own share (strobe input, clock networks, output cells) is budgeted in doc/timing_budget.rst, the strobe route within 1.5 ns on the routed seeds | CI cases, `tb_offset`, `tb_offset_phase1`, runs/2026-12-21-pnr-56-candidate |
| Checks seen to fail | doc/checks.rst lists every check and monitor with the bad input it failed on; lint now stops on an elaboration `$error`, and the flash check on swapped images | doc/checks.rst, runs/2026-12-21-checks-bad-inputs |
| Seed handling of `make full` | a seed that fails, crashes or times out is judged failed with its exit code and arcs left, never started again, and every later stage still runs | runs/2026-12-21-flow-seed-timeout |
| Reset fan-out | largest buffer-domain reset net 702 flops, largest word-domain reset net 421 flops (registered trees) | doc/clock_reset_plan.rst |
| Pinout | no pin moved for 56 PRBs; checked against the package data; fails on a moved pin | CI `pin_check`, runs/2026-12-20-pin-check |
| Planted faults | 4 of 4 caught, fault copies side by side | CI |
| CI on a clean clone | 53 passed, 0 failed; checks took 397 s on a clean clone of 0774fdc run alone, and 501 s each on clean clones of 63422db and b9e60f5 run at the same time (the 20-minute aim is met) | local `.ci/run` with an empty HOME |

## Known issues

- **Margins.** In the release run the least slack is 0.557 ns (seed 3, word_clk), and the committed seed meets word_clk by 0.913 ns and buf_clk by 1.261 ns (runs/2026-12-21-full-63422db). On the committed seed the worst path of every clock has 75% to 81% of its delay in routing. A reset arc of the control clock into the flash window missed by 0.083 ns on one seed of a898e5d, where the placer put the flash window's receive byte at the configuration pins, and the control reset has no registered tree as the buffer and word resets have.
- **Routing tail.** Router1 spent its last hours on constant arcs into the multipliers' control pins, which nextpnr routes from one constant LUT into a single CIB wire per pin. With the unused control pins open and the six used ones on two global buffers (DCCA), no seed of the 51-PRB tree, the 56-PRB head or the release has needed more than 2,041 s of routing, against the flow's 10,800 s (runs/2026-12-21-pnr-dsp-constants). The cause of the tail is a property of nextpnr's constant routing, so another design change could bring it back. Router2 did not converge on this design (runs/2026-12-20-floorplan).
- **Block RAM bit order.** The 36-bit blocks follow Yosys's own mapping (data bits 0 to 17 on DIA and DOA), and CI keeps the DP16KD simulation model in step with it (tests/ebr), but no board has confirmed which pins carry which bits.
- **RGMII receive window assumed.** Every RGMII data input passes a DELAYG in SCLK_CENTERED mode (39 taps) before its IDDRX1F, and the budget in doc/timing_budget.rst closes with 0.58 ns either side, but the 0.52 ns data-sheet window, the 25 ps tap and the PHY window are assumed figures. No run times the pad-to-IOLOGIC path.
- **Assumed figures.** The 25 ps DELAYG step that centres the link clock, the PHY skew, the downstream device's setup and hold, and the PHY's management timing are assumed (doc/timing_budget.rst). The MDIO read hold margin at the pin's input register rests on them and is about 1 ns.
- **Marker timing in the device.** The marker offset is checked at the simulated pins. The strobe's input path, the clock trees and the output buffers are not compensated. doc/timing_budget.rst bounds them: markers leave 0.49 ns earlier to 4.91 ns later than simulated on links 0 and 1, up to 2.0 ns more on links 2 and 3, and the four lie within 14.71 ns of each other against 16.28 ns. The clock-network figures, the bridge delay among them, are assumed, because nextpnr and the Trellis data give none, and nothing has been measured. A right-link marker can leave one sclk_r cycle late when its time copy lands just before a symbol start, which the two-word-clock tolerance of the right links allows (doc/specification.rst, Output timing).
- **Murphi cycle model.** It now has the buffer-domain reset with a job kept by the array, section aborts, port loss and weight readiness, with liveness in every run, but each at the smallest size: one layer, two groups of one PRB, one buffer slot, one weight page, FIFOs two deep, in separate runs. Two lanes sending both PRBs, two symbols with resets and marker moves, and weights with both resets and a flush were too slow. The hold-off is an assumption of the model, not a count, and the port monitor, time copy and counters are not modelled (doc/ownership.rst).
- **Stopped clocks.** A buffer or word clock cannot be stopped without a reset through the pins, so a snapshot with such a clock stopped is tested in the snapshot unit test only. `tb_snapshot_port_stop` is not in the stub self-test, because the stub has no STATUS bits 6 and 7.
- **Checks seen to fail by hand only.** The netlist smoke test and the planted-fault check itself have been seen to fail only by hand, on bad inputs that neither CI nor `make full` repeats (runs/2026-12-21-smoke-and-faults-bad-inputs). The word FIFO overrun check of `section_lane` has been seen to fail only by hand, in a copy of the lane with a smaller FIFO, because the lane's ports cannot reach it.
- **Testbench limits.** The `buf_ctl` unit testbench does not build under Icarus. `sim/ecp5/DELAYG.v` fails Verilator's `-Wall` lint, which is waived for the link unit test only. The hold row of `flow/selftest.sh` can name only a count of violations, so it plants a count of 9,999 (doc/checks.rst, Weak points).
- **Buffer write collisions.** The symbol buffers have no write-ready. buf_ctl never grants two ports one layer and bank in a cycle, and in such a collision the losing write would be lost without a count. Only the read guard, a simulation monitor, checks this (doc/buffers.rst).
- **Catch-up margin.** The derived burst bound is 235 word clocks per group, but the case first fails at 237, because the image issues group 0 8.5 to 9.9 word clocks ahead of the model's latest-arrival bound. The six-cycle scheduler hold in that bound never occurred in the runs (doc/specification.rst, Catch-up after late sections).
- **Deviations from the architecture.** Counters live in distributed RAM rather than EBR. The left link banks take the edge clock through their own ECLKSYNCB, and only the right banks use the bridge (runs/clock_tree.md).
- **Array out of context.** With the floorplan's multiplier zones and zone copies, the array with its decompressors meets its 164 MHz aim (a third above word_clk) alone on four seeds, 165.04 to 178.95 MHz, with only 0.04 ns to spare on seed 3 (runs/2026-12-21-array-ooc-floorplan). The release commit reaches 173.97 and 177.21 MHz on seeds 1 and 2, its worst paths in the decompressors, and was timed alone on those two seeds only (runs/2026-12-21-full-63422db). Paths through its ports are not timed out of context. The symbol timing (227.0 MHz), the framers (171.8 and 217.8 MHz), buf_ctl (124.2 to 134.2 MHz over five seeds) and the host unit meet their out-of-context aims.
- **Unit budgets.** buf_ctl uses about 5,300 LUTs against 5,000 for the window check, reorder and arbiter together, the symbol buffers 7,163 LUT4 against 6,400 for eight banks (doc/buffers.rst), and the host unit about 3,900 LUT sites against 3,000 for host registers, symbol timing and counters, most of the excess in the one-instant counter capture.
- **Resets.** A control-domain reset drives the PHY reset low until the host writes PHY_CONTROL, and the reference-present status bit needs a whole 1 ms window, so only the full-length run sees it set.
