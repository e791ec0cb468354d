# Downlink reorder-and-precode image

SystemVerilog source, constraints, models and tests of the downlink reorder-and-precode image of a 16-antenna small-cell radio unit, on an LFE5U-85F, speed grade 8, CABGA756. Sections arrive out of order on four RGMII ports, are checked against the reception window and placed in banked symbol buffers, precoded from eight layers onto sixteen antennas, recompressed and sent on four LVDS links.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, rates and margins, clocks, resets, recovery |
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
| scripts/ | CI checks (pins, DELAYG taps, resources, planted faults), place-and-route report, crossing, placement-picture and net-demand scripts |
| runs/ | records of runs that decided something |

## Build and test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, rumur, g++, Python 3 and strace. The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's unit tests, the pin checks, lint, every unit testbench (side by side), the block RAM mapping check, the top-level cases of tests/ci_cases.txt, a four-state Icarus run, synthesis (started first and run beside the simulations), the DELAYG tap check, packing for the device with the floorplan script, the resource check and the planted-fault check. It prints one line per check and ends with `N passed, N failed`. Checks listed in tests/known_misses.txt still run and are reported as `KNOWN`. The planted-fault check runs its fault copies side by side and beside the top-level cases. strace notes which repository files each unit testbench reads, and a copy runs again only the unit testbenches that read its changed file.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi message model and the cycle model of the scheduler (rumur), seven runs of under five minutes each, about 16 minutes in all |
| `make synth`, `make pack` | synthesis and packing only |
| `make pnr SEED=n` | place and route one seed |
| `make full` | the full-size run: four seeds, report and crossing checks, coverage, netlist smoke test, four-state run, bitstream, fallback image, flash image, and a full-length run of three slots at full rate that measures the rates |

## Release 1.0

Release 1.0 is commit a2dc4b4, tagged `v1.0`. Its full-size run is `make full` from a clean clone of that commit, every stage, recorded in runs/2026-12-21-full-a2dc4b4. Seed 4 did not finish routing and was stopped. Because `make full` would then have started it over, the timing sign-off, the self-test and the record were run by hand with the commands of flow/full.mk, as the run record says. Later commits change documents, run records and the CI runner only (and back out a word reset tree that was tried beside the release run), so the RTL, constraints and flow of the head are those of the release.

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

Figures below name the commit and run they come from.

| Item | Result | Source |
|---|---|---|
| Top-level cases (51 PRBs, 8 layers, 16 antennas, out of order over four ports, with drifting clocks) | 19 of 19 pass bit for bit against the model, every marker checked against its air time, and the corrupted-sample case fails as it must | CI on clean clones of a2dc4b4 and 769b2e5 |
| Unit testbenches | array, buffers, block RAM mapping, buf_ctl (seeds 1 to 8, 106 checks each, the M1 and M3 traces, the read guard's expected failure), host 36/36, snapshot 10/10, link at four phases, rx_port | CI on clean clones of a2dc4b4 and 769b2e5 |
| Murphi models | 7 runs clean, each under five minutes (6.2 M states the largest), after the fix of M3 | `make model` on 631b713, doc/ownership.rst |
| Bit-exact model | 34 unit tests pass; end-to-end EVM 0.47% | doc/model.rst |
| Synthesis | 31,425 LUT4, 3,948 CCU2C, 44,183 flip-flops, 205 LUT RAM blocks, 147 EBRs, 96 multipliers | runs/2026-12-21-full-a2dc4b4 |
| Place and route | every clock met on seeds 1 to 3 (word_clk 125.71, 134.90, 134.21 MHz), no hold violation, every crossing within its bound; 42,651 LUT sites (51.0%), 44,182 flip-flops, 147 EBRs, 96 multipliers placed; seed 4 not routed in 7,478 s | runs/2026-12-21-full-a2dc4b4 |
| Catch-up | three symbols at 56 PRBs whose last sections end together on four ports at the specified latest arrival (943 ns before group 0's deadline): every group precoded, none muted; passes with the array slowed to the bar of 234 word clocks per group and fails at 237 (burst bound 235) | the three `catch_up` lines of tests/ci_cases.txt, run locally with `tb/run_cases.sh`; doc/specification.rst |
| PHY management | clause-22 MDIO master behind MDIO_COMMAND and MDIO_STATUS, MDC 2.40 MHz; writes, reads, an absent PHY, a command while busy and a control reset in mid-transfer checked against a four-PHY model | `tb_mdio` and the host unit test in CI, doc/interface.rst |
| Marker offset | OUTPUT_OFFSET is the lead of the marker at the pins; every marker of every case is checked against air time (links 0 and 1 within ±4.07 ns, links 2 and 3 within −12.21 to +16.28 ns), at offsets 0, 30,001 and 65,535 with the right divider at both phases, and after each single-domain reset | CI cases, `tb_offset`, `tb_offset_phase1`, doc/specification.rst |
| Counter snapshot | every counter of a domain captured at one edge with no event lost; under traffic one instant explains all four ports' FCS_ERRORS | `tb_snapshot` and the snapshot unit test in CI |
| Scheduler cycle model | the built pipeline modelled cycle by cycle; its counterexample M3 (an issue with the data of the symbol 16 earlier) fixed in the RTL and replayed in the buf_ctl unit test | `make model`, doc/ownership.rst, doc/design_review.rst |
| M1 and the read guard | M1's trace replayed in the buf_ctl unit test; a simulation monitor in every run stops any claim or write of a PRB the array still reads, and is seen to fire with the quiet time cut to 64 buffer clocks | CI |
| Read guard alone | a legal sequence passes, and each of eight bad inputs stops the run on its own check, so all six checks are seen to fire (the token check for the first time) | `tests/unit/read_guard.sh` run alone, doc/checks.rst |
| Block RAM bit order | the wrapper is inferred, so Yosys's own rule places the bits; the DP16KD model follows it and CI compares the synthesized block on the model with the RTL | `unit_ebr_map` in CI, doc/buffers.rst |
| Reset fan-out | largest buffer-domain reset net from 3,954 to 702 flops (eight registered copies, data registers without reset); largest word-domain reset net from 909 to 421 flops (eight registered copies) | runs/2026-12-21-full-a2dc4b4, doc/clock_reset_plan.rst |
| Pinout | checked against the package data; fails on a moved pin | runs/2026-12-20-pin-check |
| Planted faults | 4 of 4 caught | CI on commit 769b2e5 |
| CI on a clean clone | 40 passed, 0 failed, checks in 37 minutes (the longest parts: the buf_ctl unit testbench's two builds, 13.6 minutes, and the planted-fault check, 17.9 minutes, whose fault copies run the unit tests one after another) | local `.ci/run` with an empty HOME on commit 769b2e5 |

## Known issues

- **Routing time and seed 4.** Router1 needs 30 to 60 minutes a seed, most of it on the last few hundred arcs, and on seed 4 of the release run it did not finish in 7,478 s (76 arcs left), so that seed has no figures. Router2 did not converge on this design (runs/2026-12-20-floorplan).
- **Block RAM bit order.** The 36-bit blocks follow Yosys's own mapping (data bits 0 to 17 on DIA and DOA), and CI keeps the DP16KD simulation model in step with it (tests/ebr), but no board has confirmed which pins carry which bits.
- **RGMII receive window assumed.** Every RGMII data input passes a DELAYG in SCLK_CENTERED mode (39 taps) before its IDDRX1F, and the budget in doc/timing_budget.rst closes with 0.58 ns either side, but the 0.52 ns data-sheet window, the 25 ps tap and the PHY window are assumed figures. No run times the pad-to-IOLOGIC path.
- **Assumed figures.** The 25 ps DELAYG step that centres the link clock, the PHY skew, the downstream device's setup and hold, and the PHY's management timing are assumed (doc/timing_budget.rst). The MDIO read hold margin at the pin's input register rests on them and is about 1 ns.
- **Marker timing in the device.** The marker offset is checked at the simulated pins. The strobe's input path, the clock trees and the output buffers are not compensated. doc/timing_budget.rst bounds them: markers leave 0.43 ns earlier to 4.91 ns later than simulated on links 0 and 1, up to 2.0 ns more on links 2 and 3, and the four lie within 14.71 ns of each other against 16.28 ns. The clock-network figures, the bridge delay among them, are assumed, because nextpnr and the Trellis data give none, and nothing has been measured. A right-link marker can leave one sclk_r cycle late when its time copy lands just before a symbol start, which the two-word-clock tolerance of the right links allows (doc/specification.rst, Output timing).
- **Murphi cycle model.** It covers one layer, two groups and one buffer slot, runs two lanes only with one symbol, checks liveness only in some runs, and leaves out weights, the buffer-domain reset and port loss (doc/ownership.rst).
- **Snapshot.** A far clock that stops without a reset during a snapshot is not tested, and the capture-complete signal is not tagged (rtl/host/README.md).
- **Checks not seen to fail.** A few checks have not yet been seen to fail on a bad input: the netlist smoke test, the planted-fault check itself, the settings check of the top-level testbench and the word FIFO overrun check of `section_lane`. doc/checks.rst gives the reasons.
- **Testbench limits.** The `buf_ctl` unit testbench does not build under Icarus. `sim/ecp5/DELAYG.v` fails Verilator's `-Wall` lint, which is waived for the link unit test only.
- **Deviations from the architecture.** Counters live in distributed RAM rather than EBR. The left link banks take the edge clock through their own ECLKSYNCB, and only the right banks use the bridge (runs/clock_tree.md).
- **Array out of context.** With the floorplan's multiplier zones and zone copies, the array with its decompressors meets its 164 MHz aim (a third above word_clk) alone on four seeds, 165.04 to 178.95 MHz, with only 0.04 ns to spare on seed 3 (runs/2026-12-21-array-ooc-floorplan). Paths through its ports are not timed out of context. The symbol timing (227.0 MHz), the framers (171.8 and 217.8 MHz), buf_ctl (124.2 to 134.2 MHz over five seeds) and the host unit meet their out-of-context aims.
- **CI time.** A clean-clone CI run takes about 37 minutes on this machine, against the 20 that we aim at. Most of it is the buf_ctl unit testbench's builds and the planted-fault check, whose fault copies run every unit test one after another.
- **Unit budgets.** buf_ctl uses about 5,300 LUTs against 5,000 for the window check, reorder and arbiter together, and the host unit about 3,900 LUT sites against 3,000 for host registers, symbol timing and counters, most of the excess in the one-instant counter capture.
- **Resets.** A control-domain reset drives the PHY reset low until the host writes PHY_CONTROL, and the reference-present status bit needs a whole 1 ms window, so only the full-length run sees it set.
