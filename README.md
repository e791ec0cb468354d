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

## Release 2.1

Release 2.1 is commit a643064, tagged `v2.1`. It serves every carrier from 1 to 56 PRBs from one image, set by the host in `CARRIER_PRBS` (doc/specification.rst, Carrier set at run time), and meets every release 2.0 bar at 56 PRBs. Its full-size run is `make full` from a clean clone of that commit, every stage by itself, ending with exit code 0, recorded in runs/2026-12-22-full-a643064. CI passed on a clean clone of the same commit (71 passed, 0 failed). No pin, clock, block RAM or multiplier was added, and no pin moved (doc/pin_plan.rst). Later commits on main change the carrier sequencer, the symbol timing and a reset copy for timing. Their runs are runs/2026-12-22-full-07271d3 (no seed met word_clk) and runs/2026-12-22-full-63f19d3 (seeds 1 and 2 met every clock, seeds 3 and 4 missed word_clk), and they are not part of the release (Known issues, Margins). After them, main mends three faults that legal input at the pins showed in release 2.1: the buffer domain now realigns on a marker that moves by other than one symbol forward (doc/specification.rst, Time moves), the layer terms of the precode sum are 33 bits wide, and the right links' event toggles keep their counts across a carrier change (Status). Its run, `make full` from a clean clone of c230aa2 ending with exit code 0, met every clock on the committed seed and two others (runs/2026-12-23-full-c230aa2), and CI passed on a clean clone of the same commit (79 passed, 0 failed). After that, main mends five more faults around marker moves and word-domain resets: a marker that a move brings inside a frame is left out and the frame leaves whole, the framers drop a stepped-over symbol's groups before the next marker, keep groups 15 symbols ahead and drop groups of another epoch, the right links keep the last symbol marked through a word-domain reset, and an offset realign never decides a group twice (doc/specification.rst, Output timing and Time moves). Its run, `make full` from a clean clone of 62baac2 ending with exit code 0, met every clock on all four seeds (runs/2026-12-23-full-62baac2), and CI passed on a clean clone of the same commit (85 passed, 0 failed). Neither is a release (Known issues, Version registers).

| Release criterion | Figure | Result |
|---|---|---|
| Carrier set at run time | `CARRIER_PRBS` 1 to 56 with copies in the buffer and word domains, loaded while the data path is held and kept by every reset, refused writes and their error status, review rows K1 to K5 each covered by its case (doc/design_review.rst); top-level cases at 1, 11, 24, 38, 51 and 53 PRBs, changes 56 to 24 and 24 to 56 in mid-traffic, 56 to 53 with 512 symbols after it and 56 to 1 with the positions beyond the carrier zero in every frame, settings and disabled links kept across a change, refused writes, every single-domain reset at 24 PRBs, control-domain resets during a change and before a reference loss at 38 PRBs, and changes and word-domain resets released within 16 word clocks of a marker with all four links starting on one marker | met (46 of 46 case lines in CI) |
| Full-length rates in Verilator, 56 PRBs | the release 2.0 table: 42 symbols, 3.100 Gb/s with framing (77.5% of four ports), 14.00 groups precoded per symbol and none muted (2.408 G complex MAC/s), 352 back-to-back group starts all 192 word clocks apart against the bar of 234 (the late burst now given as 235 from the model's constants, where release 2.0's report printed 236), 3,156 words per frame, 1.405 Gb/s on each link, 47 of 47 frames of every link equal to the model, every marker within its tolerance of air time less OUTPUT_OFFSET | met (long.txt) |
| Full-length rates in Verilator, 38 PRBs | 42 symbols, 2.078 Gb/s with framing (52.0% of four ports), 10.00 groups precoded per symbol and none muted (1.634 G complex MAC/s), 213 back-to-back group starts all 192 word clocks apart, 2,256 words per frame, 0.953 Gb/s on each link, 47 of 47 frames of every link equal to the model, every marker 1.60 ns from air time less OUTPUT_OFFSET | met (long_38.txt) |
| Every clock on four seeds, with hold | all four seeds routed (router1 965 to 1,342 s) and meet every clock with no hold violation: word_clk 128.62 (committed seed 1), 132.00, 130.33 and 127.21 MHz against 122.88, buf_clk 99.60 to 109.81 against 92.16, ctl_clk 127.60 to 144.68 against 125, sclk_r 145.58 to 151.95 against 122.88, the receive clocks 135.81 to 165.18 against 125; the least slack is 0.163 ns (seed 4, ctl_clk) | met on all four seeds |
| Units alone | buf_ctl with the carrier tables 126.86 and 127.60 MHz on seeds 1 and 3 against 122.9 (119.15 and 119.67 on seeds 2 and 4), the array 186.05 and 183.45 MHz on seeds 1 and 2 against 164 | met on two seeds each |
| Every port with its pin and I/O standard | every top-level port on the ball and standard of doc/pin_plan.rst and constraints/dlrp.lpf, checked against the package data in CI | met |
| Every clock crossing listed and bounded | every crossing listed in doc/clock_reset_plan.rst, the carrier cell included (rows 38 to 40), synchronized, and within its bound in the routed delays of all four seeds; the carrier cell's held words 1.34 to 1.60 ns against 8.00 to 10.85 ns on seed 1 | met |
| External interface budgets | as release 2.0, doc/timing_budget.rst, every assumed figure marked | met, with assumed figures |
| Line coverage of at least 90% | 97.1% of the lines of rtl/ over the CI case lines | met |
| Netlist smoke test | `tb_smoke` passes on the synthesized netlist | met |
| Four-state run | no unknown control output after reset (Icarus), 43,621 looks | met |
| Bitstream | `ecppack --compress --usercode 0x00020100` from the committed seed's routed design, 1,443,300 bytes | met |
| Fallback and flash images | the fallback image meets every clock with no hold violation (ctl_clk 148.68 MHz the lowest margin); the flash image holds the update image at 0x000000, the fallback at 0x800000 and the jump page at 0xFFFF00, each region unpacked equal to its signed-off bitstream apart from BOOTADDR (881,896 and 50,202 lines) | met |
| Resources against release 2.0 | whole image 39,557 LUTs (+1.2%) and 44,557 flip-flops (+0.7%), buf_ctl +1.0% LUTs, the array +0.5%, the four framers +7.0% (2,283 LUTs); 147 EBRs and 96 multipliers as before | met (resources.txt) |

## Release 2.0

Release 2.0 is commit 63422db, tagged `v2.0`, at 56 PRBs (14 groups of four), built for that carrier only. Its figures stay as history. Its full-size run is `make full` from a clean clone of that commit, every stage by itself, ending with exit code 0, recorded in runs/2026-12-21-full-63422db. CI passed on a clean clone of the same commit. No pin moved from release 1.0 (doc/pin_plan.rst). An earlier clean-clone run of 227a065 also passed every stage, with seed 2 missing word_clk by 0.162 ns in the array's saturation stage (runs/2026-12-21-full-227a065), and the release commit moves the saturation's range check a stage earlier.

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

The image serves every carrier from 1 to 56 PRBs, set by the host in `CARRIER_PRBS`, and every rate is met at 56 PRBs (14 groups of four), the largest. Figures below name the commit and run they come from.

| Item | Result | Source |
|---|---|---|
| Top-level cases (8 layers, 16 antennas, sections out of order over four ports, drifting clocks) | 62 of 62 case lines pass (CI on a clean clone of a32f35e, 87 passed, 0 failed, 831 s), every link word equal to the model and every marker checked against its air time. At 56 PRBs every release 2.0 case line passes unchanged. Run-time carrier: `carrier_1`, `carrier_11`, `carrier_24`, `carrier_38`, `carrier_51`, `carrier_53` (late and out-of-order sections on four ports, whole-layer and split sections, sections beyond the carrier counted as malformed), `change_56_24` and `change_24_56` in mid-traffic, `change_56_53` (512 symbols after the change with PRBs 53 to 55 zero in every frame) and `change_56_1`, and `tb_carrier_settings`, `tb_carrier_refused`, `tb_carrier_resets`, `tb_carrier_ctl_reset`, `tb_carrier_marker_k4` and its `sclk_r` phase-1 twin. The corrupted-sample case, the catch-up case at 237 word clocks per group, a corrupted change case and `tb_unwritten_setting` fail as they must, each held to its own message. The fourteen cases of the next three rows were added with their fixes | CI on a clean clone of 62baac2 |
| Time moves | A marker that moves by other than one symbol forward (a second armed load, a strobe that restarts the frame, an `OUTPUT_OFFSET` change either way, a word-domain reset that returns it to 2,192) makes the buffer domain realign: new sections wait, sections under way finish, every issued job comes back, the claim table is swept keeping the next marker's symbol and the 15 after it (nothing after a load or strobe, told apart by an epoch bit in the time copy), and scheduling restarts at the next marker, after an offset move stepping over the groups decided before it. A frame always leaves whole: a marker that a move brings inside the frame being sent is left out on all four links. Between frames the framers expect the next marker's symbol, keep groups up to 15 symbols ahead and drop groups of another epoch, and pass every held group of stepped-over symbols in one step from a record of where each symbol begins, so every marker that follows the new value sends the data its framer holds. The right links keep the last symbol marked through a word-domain reset. `tb_time_reload`, `tb_time_reload_busy`, `tb_time_offset_back`, `tb_time_strobe`, `tb_time_offset_forward` and `tb_time_offset_forward_20` precode the symbols sent after the move with no late, early or muted group; each failed on 4a66338 (PRB_LATE up to 0x380, MUTED_FRAMER 3 and 5 per link). `tb_time_offset_inside`, `tb_time_strobe_inside`, `tb_time_offset_over`, `tb_reset_word_ahead`, `tb_reset_word_repeat` and `tb_time_offset_back_ahead` each failed on fe7d4eb (a frame cut at the new marker, group 0 muted behind stale groups, STALE 10 and 8 per link, a symbol marked again on links 2 and 3 only). `tb_time_offset_close` and `tb_time_offset_close_full` put the first new marker 16.05 ticks after the write with four and seven groups stepped over (the second with the framer buffers full) and each failed on 5172f0e (group 0 muted on all four links). buf_ctl unit test: eighteen realign cases, 214 checks; link unit test: sixteen runs of the time-move rules, each rule seen to fail on the RTL before it and on planted faults, four of them close forward moves written at every word clock around the last write that both links mark, with up to a full buffer of stale groups | runs/2026-12-22-fixes-before-after, runs/2026-12-23-time-move-fixes-before-after, runs/2026-12-23-close-move-before-after, runs/2026-12-23-close-move-sweep, rtl/sched/README.rst, rtl/link/README.rst, doc/specification.rst |
| Layer sum at full scale | layer terms of 33 bits and sums of 34 to 36 bits, because c·b + d·a, k1 and k3 reach +2^31 when all four operands are −32,768; `scale_sat` and its SAT proof take the 36-bit sum. `tb_full_scale` (a −1 − j1 weight on a −256 − j256 sample at exponent 7, shifts 12 and 31) and the array unit test's full-scale phase (sums of 2^34 at shifts 0, 1, 12 and 31) pass, and failed on 4a66338 (Q mantissa −256 for 255, 1,884 mismatches) | runs/2026-12-22-fixes-before-after, rtl/array/README.rst |
| Right-link counters across a carrier change | both sides of the right links' event toggles take the word domain's register reset, which a carrier hold leaves alone (clock and reset plan, rows 19 and 41). `tb_carrier_counters` reads all sixteen link counters around three carrier changes, unchanged; on 4a66338 links 2 and 3 gained one count per change | runs/2026-12-22-fixes-before-after |
| Carrier set at run time | `CARRIER_PRBS` (1 to 56) with its copies in the buffer and word domains loaded through a crossing cell of their own while the data path is held (80 ns with both domains up), registers kept, refused writes set ACCESS_ERROR, STATUS bits 14 to 16, copies kept by every reset; every count a formula of N (doc/specification.rst, Carrier set at run time); review rows K1 to K5 each with its case | doc/design_review.rst, the cases above |
| Scheduler cycle model | thirteen runs clean, the largest 5.3 M states (message model) and 1.3 M (cycle model), each under 300 s; its counterexample M4 (a weight group never freed when its lookup meets the mute of the slot's last symbol under a word-domain reset) fixed in buf_ctl and replayed in the unit test | `make model` on the tree of 7e95873, doc/ownership.rst |
| Unit testbenches | array (with the last-group mask), buffers, block RAM mapping, buf_ctl (seeds 1 to 8 at 56 PRBs and seeds 1 and 2 at 38 and 53, 335 checks each, with the M1, M3, M4 and last-group traces, eighteen realign cases, a monitor that no group is decided twice, the epoch bit of every job and the read guard's expected failure), read guard alone (9 of 9, every check seen to fire), host 38/38 with the carrier change (50 checks), snapshot 14/14, link at four phases with carrier changes, the start gate and sixteen runs of the time-move rules, rx_port 21/21 with sections beyond a narrower carrier | CI on a clean clone of 62baac2 |
| Write grants | a yosys SAT induction proves from any state that `buf_ctl` never grants two lanes one layer and bank in a cycle, and finds the collision of a planted grant fault in five cycles from reset; the read guard still watches every simulation | CI `unit_write_arbiter_proof`, doc/buffers.rst |
| Bit-exact model | 49 unit tests pass; the carrier N is an input of the model, the case generator and the EVM; end-to-end EVM 0.474%, 0.474%, 0.473%, 0.472% and 0.474% at 56, 51, 38, 24 and 11 PRBs | `make -C model test`, `make -C model evm`, doc/model.rst |
| Growth from 51 to 56 PRBs | symbol buffers and weight store −2.7% LUT4, array −0.4%, framers +0.3% flip-flops, all under a tenth | runs/2026-12-21-pnr-56-candidate |
| Synthesis | 32,109 LUT4, 4,124 CCU2C, 45,069 flip-flops, 205 LUT RAM blocks, 147 EBRs, 96 multipliers, 2 DCCA (release 2.1: 31,539 LUT4, 44,557 flip-flops) | runs/2026-12-23-full-62baac2 |
| Place and route at 56 PRBs | a32f35e, with the framer's one-step drop: `make full` exit 0, the committed seed 1 and seed 2 meet every clock with no hold violation (word_clk 131.03 and 123.70 MHz, least slack 0.050 ns on seed 2); seed 3 misses sclk_r by 0.040 ns in the right time copy and seed 4 ctl_clk by 0.008 ns on the flash window (Known issues, Margins); coverage 97.4%, bitstream 1,491,448 bytes. Its parent 12e3472 missed word_clk on seeds 1 and 3 (116.55 MHz) from the framer's symbol start through the decision. 62baac2, with the five time-move and reset mends: `make full` exit 0, all four seeds meet every clock with no hold violation (word_clk 130.67 on the committed seed 1, 146.09, 136.07 and 123.69 MHz; buf_clk 105.49 to 108.87; ctl_clk 128.49 to 147.32; sclk_r 144.53 to 154.89), every crossing in bound on all four seeds, least slack 0.049 ns (seed 4, word_clk); 43,799 LUT sites (52%). c230aa2, with the three fixes before them: `make full` exit 0, the committed seed 1 and seeds 3 and 4 meet every clock with no hold violation (word_clk 135.74, 134.86, 136.48 MHz; buf_clk 104.16 to 110.16; ctl_clk 149.16 to 155.86; sclk_r 124.69 to 149.32), every crossing in bound on all four seeds, least slack 0.114 ns (seed 1, sclk_r); seed 2 misses ctl_clk at 114.32 MHz on the flash window (Known issues, Margins); 43,462 LUT sites (51%). Release 2.1 (a643064) met every clock on all four seeds, word_clk 127.21 to 132.00 MHz, least slack 0.163 ns | runs/2026-12-23-full-a32f35e, runs/2026-12-23-full-12e3472, runs/2026-12-23-full-62baac2, runs/2026-12-23-full-c230aa2, runs/2026-12-22-full-a643064 |
| Place and route, other runs | fbd1394, the time-move mends before the CRC change, met every clock on seeds 2 to 4 but missed word_clk on the committed seed at 119.06 MHz on a framer's CRC update, and its run was stopped after the timing stage. After the release: 07271d3 (carrier write judged from registers) routed every seed and met ctl_clk with 129.68 MHz at the least, but no seed met word_clk (114.13 to 121.24 MHz, the OUTPUT_OFFSET compare into the time base's realign) and seed 2 missed the right serializers' reset crossing; 63f19d3 (that compare registered, a reset copy for the right serializers) met every clock on seeds 1 and 2 and missed word_clk on seeds 3 and 4 (117.56 and 117.74 MHz). With the first form of the realign, ca7e103 missed buf_clk on the committed seed at 91.47 MHz on the decision loop, and its run was stopped. Before release 2.0: 227a065 seed 2 missed word_clk at 120.54 MHz in `scale_sat`, a898e5d seed 2 missed ctl_clk by 0.083 ns on a reset arc | runs/2026-12-23-full-fbd1394, runs/2026-12-22-full-07271d3, runs/2026-12-22-full-63f19d3, runs/2026-12-23-full-c230aa2 (notes), runs/2026-12-21-full-227a065 |
| Routing tail | router1 spent its last hours on constant arcs into the multipliers' control pins; the unused pins are left open and the six used ones take two global buffers, and since then no seed has needed more than 2,157 s of routing (seed 3 of 07271d3) | runs/2026-12-21-pnr-dsp-constants, runs/2026-12-22-full-07271d3 |
| Array alone | 186.05 and 183.45 MHz on seeds 1 and 2 against 164 on the release commit (173.97 and 177.21 in release 2.0), each zone of the decompressors with its own load enable | runs/2026-12-22-full-a643064 |
| Full-length runs | at 56 PRBs the release 2.0 table again (42 symbols, 3.100 Gb/s with framing, 14.00 groups per symbol and none muted, 352 group starts all 192 word clocks apart, 47 of 47 frames equal on every link), the late burst now given as 235 word clocks from the model's constants; at 38 PRBs 2.078 Gb/s with framing, 10.00 groups per symbol and none muted, 2,256 words per frame, 0.953 Gb/s on each link, 47 of 47 frames equal on every link; coverage 97.3%, netlist smoke test and four-state run passing. The same figures on 62baac2, whose bitstream is 1,463,579 bytes, and on c230aa2 (coverage 97.2%) | runs/2026-12-23-full-62baac2, runs/2026-12-23-full-c230aa2 and runs/2026-12-22-full-a643064 (long.txt, long_38.txt) |
| Catch-up | three symbols at 56 PRBs whose last sections end together on four ports at the specified latest arrival (943 ns before group 0's deadline): every group precoded, none muted; passes with the array slowed to the bar of 234 word clocks per group and fails at 237 (burst bound 235) | the three `catch_up` lines of tests/ci_cases.txt in CI; doc/specification.rst |
| Stopped clock during a snapshot | capture requests are tagged, STATUS bits 6 and 7 name a domain whose shadow the last snapshot kept; a receive clock stopped during a snapshot and restarted leaves the snapshot complete | `tb_snapshot_port_stop` and the snapshot unit test in CI, doc/interface.rst |
| PHY management | clause-22 MDIO master behind MDIO_COMMAND and MDIO_STATUS, MDC 2.40 MHz, checked against a four-PHY model | `tb_mdio` and the host unit test in CI |
| Marker offset | OUTPUT_OFFSET is the lead of the marker at the pins; every marker of every case is checked against air time (links 0 and 1 within ±4.07 ns, links 2 and 3 within −12.21 to +16.28 ns); the device's own share (strobe input, clock networks, output cells) is budgeted in doc/timing_budget.rst, the strobe route within 1.5 ns on the routed seeds | CI cases, `tb_offset`, `tb_offset_phase1`, runs/2026-12-21-pnr-56-candidate |
| Checks seen to fail | doc/checks.rst lists every check and monitor with the bad input it failed on; lint now stops on an elaboration `$error`, and the flash check on swapped images | doc/checks.rst, runs/2026-12-21-checks-bad-inputs |
| Seed handling of `make full` | a seed that fails, crashes or times out is judged failed with its exit code and arcs left, never started again, and every later stage still runs | runs/2026-12-21-flow-seed-timeout |
| Reset fan-out | every domain's reset through a registered tree: largest buffer-domain net 719 flops, word-domain 419, control-domain 332 (624 before its tree), time-base 212 (700 before) | synthesis of the working tree of faefcfa, doc/clock_reset_plan.rst |
| Pinout | no pin moved for 56 PRBs or for the run-time carrier; checked against the package data; fails on a moved pin | CI `pin_check`, runs/2026-12-20-pin-check |
| Planted faults | 4 of 4 caught, fault copies side by side | CI |
| Expected failures | every `expect=fail` line of tests/ci_cases.txt names the message it must fail with; each fails when held to another message, when its run times out and when the simulator is killed | doc/checks.rst, runs/2026-12-22-release-2-checks |
| Flash image contents | each region of the flash image unpacks (ecpunpack) to the configuration of its signed-off bitstream apart from BOOTADDR; ecpmulti unpacks every image, sets BOOTADDR and packs it again uncompressed, so a region's length depends on the device and its block RAMs, not on the bitstream's size (both releases end the update region at 0x229E33); the check fails on the update region of another build | `full-flash` in `make full`, doc/design_review.rst C15 |
| CI on a clean clone | 85 passed, 0 failed in 1,245 s on a clean clone of 62baac2 beside its `make full`, and in 912 s on fbd1394; on 464c010 the resource check failed (98 multipliers, two spent by synthesis on the framer's new start count), mended in fbd1394. 79 passed, 0 failed in 735 s on a clean clone of c230aa2 beside its `make full` (832 s on 53173c6). 71 passed, 0 failed in 747 s on a clean clone of 7e136f7 run alone, and on clean clones of a643064 (882 s), 07271d3 (969 s) and 5270f29 (910 s), each run beside a `make full`, against the 20-minute aim; `change_56_53` alone simulates for about 8 minutes. On 63f19d3 the block RAM mapping check failed once on a broken pipe of its own (`grep -q` ending `awk` under pipefail), fixed in 1ed0bc4 | local `.ci/run` with an empty HOME |

## Known issues

- **Margins.** a32f35e, the framer's one-step drop, meets every clock on the committed seed (0.192 ns) and seed 2 (0.050 ns) only. Seed 3 misses sclk_r by 0.040 ns in the right time copy and seed 4 ctl_clk by 0.008 ns on the flash window's data bit, both placement, neither path changed (runs/2026-12-23-full-a32f35e). The four framers grew to 4,305 LUTs and 2,604 flip-flops from 2,133 and 1,392 with the run records. 62baac2 meets every clock on all four seeds, but its least slack is 0.049 ns (seed 4, word_clk, the word domain's reset into a flop of the array's packing stage, 7.22 ns of routing on an 8.09 ns path), and seed 2's ctl_clk has 0.217 ns. Its committed seed has 0.481 ns (word_clk 130.67 MHz). Its parent fbd1394 missed word_clk on the committed seed by 0.265 ns on a framer's CRC update, mended in 62baac2 (runs/2026-12-23-full-fbd1394, runs/2026-12-23-full-62baac2). c230aa2 passed by the committed seed and two others, with seed 2 missing ctl_clk at 114.32 MHz (−0.747 ns) because the flash window's receive byte was placed far from the logic it feeds. The flash window is still not floorplanned, so that placement can come back (runs/2026-12-23-full-c230aa2). On 62baac2 word_clk spans 123.69 to 146.09 MHz over the four seeds, against 131.22 to 136.48 on c230aa2 and 127.21 to 132.00 in release 2.1. Release 2.1 met every clock on all four seeds with least slack 0.163 ns (runs/2026-12-22-full-a643064). After it, 07271d3 met no seed on word_clk and 63f19d3 passed by the rule's minimum (runs/2026-12-22-full-07271d3, runs/2026-12-22-full-63f19d3). The worst paths of every seed are mostly routing, so a small change moves them.
- **Version registers.** 62baac2, like c230aa2, still reads VERSION 0x00020100 and carries USERCODE 0x00020100, the values of release 2.1, and is not tagged as a release. A candidate with VERSION 0x00020200 and a register on the flash window's receive byte met every clock on seeds 2 and 4, with the flash window off the worst paths, but its committed seed missed word_clk by 0.013 ns on a framer's sequencer, so it was not merged (runs/2026-12-23-pnr-release-2-2-candidate).
- **Routing tail.** Router1 spent its last hours on constant arcs into the multipliers' control pins, which nextpnr routes from one constant LUT into a single CIB wire per pin. With the unused control pins open and the six used ones on two global buffers (DCCA), no seed of the 51-PRB tree, the 56-PRB head or release 2.0 needed more than 2,041 s of routing, against the flow's 10,800 s (runs/2026-12-21-pnr-dsp-constants). Release 2.1 routed in 965 to 1,342 s. The two runs after it needed up to 2,157 s (07271d3, seed 3) and 2,062 s (63f19d3, seed 1), where router1 still had about 33,000 arcs left after 1,360 s and then converged. The cause of the tail is a property of nextpnr's constant routing, so another design change could bring it back. Router2 did not converge on this design (runs/2026-12-20-floorplan).
- **Block RAM bit order.** The 36-bit blocks follow Yosys's own mapping (data bits 0 to 17 on DIA and DOA), and CI keeps the DP16KD simulation model in step with it (tests/ebr), but no board has confirmed which pins carry which bits.
- **RGMII receive window assumed.** Every RGMII data input passes a DELAYG in SCLK_CENTERED mode (39 taps) before its IDDRX1F, and the budget in doc/timing_budget.rst closes with 0.58 ns either side, but the 0.52 ns data-sheet window, the 25 ps tap and the PHY window are assumed figures. No run times the pad-to-IOLOGIC path.
- **Assumed figures.** The 25 ps DELAYG step that centres the link clock, the PHY skew, the downstream device's setup and hold, and the PHY's management timing are assumed (doc/timing_budget.rst). The MDIO read hold margin at the pin's input register rests on them and is about 1 ns.
- **Marker timing in the device.** The marker offset is checked at the simulated pins. The strobe's input path, the clock trees and the output buffers are not compensated. doc/timing_budget.rst bounds them: markers leave 0.49 ns earlier to 4.91 ns later than simulated on links 0 and 1, up to 2.0 ns more on links 2 and 3, and the four lie within 14.71 ns of each other against 16.28 ns. The clock-network figures, the bridge delay among them, are assumed, because nextpnr and the Trellis data give none, and nothing has been measured. A right-link marker can leave one sclk_r cycle late when its time copy lands just before a symbol start, which the two-word-clock tolerance of the right links allows (doc/specification.rst, Output timing).
- **Realign not in the Murphi models.** The realign after a time move starts from a state with no claim, job or load in flight and ends in the state a buffer-domain reset gives, with some table words kept, and after an offset move the pointers then step over the groups decided before it (doc/ownership.rst). Neither model includes the realign or the step-over, and `make model` was not run on this tree. The buf_ctl unit test and the top-level time-move cases cover them in simulation.
- **Time-move limits.** Found by reasoning or by the tests, and not mended:
  - The realign waits for every issued job. With the links disabled and the framer buffers full it waits until the links are enabled again, and sections wait in the frame FIFOs meanwhile.
  - The right links follow a time move with their next time copy, about a tick later, so a marker due in that tick can differ between the sides. A variant of the link unit test with a load 3 word clocks late put the next right marker 20.2 ns from the left one, against 16.28 ns. That variant is not among the committed runs (rtl/link/README.rst, Time copy).
  - The framer's run table clears a record's live bit when the head passes the record or jumps over it. The clears guard against a stale record whose pointer comes round again after the 11-bit wrap, with the head older than a symbol that comes round again in the same epoch. No test builds that case, and copies of the framer without either clear pass every run (rtl/link/README.rst, Verification).
  - Each time-move case tries one point of its range: the left-out marker 416 and 114 ticks after the marker before it (621 and 171 needed) at the top level, with the rule's edge (M − 1 and M ticks) run in the link unit test only, a load 12.45 µs after its arm, a strobe 313 µs after the load, and the first marker after a forward move 16.05 ticks after the write at one write phase (sixteen phases and gaps up to 16.90 ticks in runs/2026-12-23-close-move-sweep, every word clock around the limit in the link unit test). No case moves the offset back by 16 symbols or more, where the step-over runs past the kept window.
- **Murphi models not run again for the carrier.** The carrier hold is a buffer-domain reset that meets a word-domain reset, which the existing runs deliver in any order, so no run was added and `make model` was not run again on this tree (doc/ownership.rst, Carrier hold). The models have two groups of one PRB, so the carrier tables are outside them.
- **Murphi cycle model.** It now has the buffer-domain reset with a job kept by the array, section aborts, port loss and weight readiness, with liveness in every run, but each at the smallest size: one layer, two groups of one PRB, one buffer slot, one weight page, FIFOs two deep, in separate runs. Two lanes sending both PRBs, two symbols with resets and marker moves, and weights with both resets and a flush were too slow. The hold-off is an assumption of the model, not a count, and the port monitor, time copy and counters are not modelled (doc/ownership.rst).
- **Stopped clocks.** A buffer or word clock cannot be stopped without a reset through the pins, so a snapshot with such a clock stopped is tested in the snapshot unit test only. `tb_snapshot_port_stop` is not in the stub self-test, because the stub has no STATUS bits 6 and 7.
- **Checks seen to fail by hand only.** The netlist smoke test and the planted-fault check itself have been seen to fail only by hand, on bad inputs that neither CI nor `make full` repeats (runs/2026-12-21-smoke-and-faults-bad-inputs). The word FIFO overrun check of `section_lane` has been seen to fail only by hand, in a copy of the lane with a smaller FIFO, because the lane's ports cannot reach it. The carrier's checks were seen to fail by hand too: the host unit test on a hold left out of the buffer domain, the testbench's first-markers, carrier-hold and frame-format checks on faults of the stand-in image, the model's unit tests on five planted faults, and the unit tests on a parser, claim table, framer and start gate without their carrier logic (doc/checks.rst).
- **Testbench limits.** The `buf_ctl` unit testbench does not build under Icarus. `sim/ecp5/DELAYG.v` fails Verilator's `-Wall` lint, which is waived for the link unit test only. The hold row of `flow/selftest.sh` can name only a count of violations, so it plants a count of 9,999 (doc/checks.rst, Weak points).
- **Buffer write collisions.** The symbol buffers have no write-ready. A SAT induction in CI now proves that buf_ctl never grants two lanes one layer and bank in a cycle, and the read guard still checks it in simulation. The proof covers collisions only, not how long a lane waits for its grant (doc/buffers.rst).
- **Catch-up margin.** The derived burst bound is 235 word clocks per group, but the case first fails at 237, because the image issues group 0 8.5 to 9.9 word clocks ahead of the model's latest-arrival bound. The six-cycle scheduler hold in that bound never occurred in the runs (doc/specification.rst, Catch-up after late sections).
- **Deviations from the architecture.** Counters live in distributed RAM rather than EBR. The left link banks take the edge clock through their own ECLKSYNCB, and only the right banks use the bridge (runs/clock_tree.md). The carrier copies come back to the control domain in the acknowledge of their own crossing cell, not through the register read path, and the host can read them through that path as well (BUF_CARRIER, WORD_CARRIER).
- **Carrier change limits.** A hold of the word domain or a link enable that ends less than about 90 word clocks before a marker loses that marker on every link, because all four framers wait for a safe start. A control-domain reset that cuts a change short keeps the data path held until a new change completes, even when both copies had already been loaded. After a change the buffer domain takes no section for 22 µs, as after its own reset, and the model's change cases send nothing until the next slot boundary, so that restart is not timed by any case. The model predicts no counter across a change and does not list the first frame after the links are enabled again, so those cases clear the counters after the change and compare from the second frame on. The testbench decides from its own rule whether a carrier write is refused, so a case must hold a change open deliberately (by a domain reset) to test a write during it, and its carrier-hold check sees a hold only up to the last STATUS read that showed it.
- **Array out of context.** With the floorplan's multiplier zones and zone copies, the array with its decompressors meets its 164 MHz aim (a third above word_clk) alone on four seeds, 165.04 to 178.95 MHz, with only 0.04 ns to spare on seed 3 (runs/2026-12-21-array-ooc-floorplan). Release 2.1 reaches 186.05 and 183.45 MHz on seeds 1 and 2 (173.97 and 177.21 in release 2.0), with a load enable of its own in each decompressor zone, and was timed alone on those two seeds only (runs/2026-12-22-full-a643064). Paths through its ports are not timed out of context, which is why the array's saturation stage can still be the worst word_clk path of a whole-image seed. On 62baac2 the framer's read side meets its out-of-context aim of 164 MHz on seeds 1 and 2 (176.40 and 174.06 MHz), and the symbol timing (191.7 MHz) and the right time copy (165.1 MHz on `sclk_r`) meet it on seed 1, timed on fbd1394, which has the same two modules. fbd1394's framer, before its CRC change, gave 157.83 MHz on seed 1 and 173.70, 172.21 and 165.89 MHz on seeds 2 to 4, and the framer of fe7d4eb 161.86 MHz on seed 1. The host unit meets its aim; buf_ctl is listed above.
- **buf_ctl alone.** On 62baac2 (its buf_ctl is that of fbd1394, where it was timed), with the step-over after an offset move, buf_ctl meets its out-of-context aim of 122.9 MHz on two of four seeds (121.05, 128.04, 120.12 and 124.92 MHz on seeds 1 to 4). The worst path of seeds 1 and 3 runs from a lane's section page into the weight loader's `entry_same` flop, 2.14 ns of logic and 6.12 ns of routing, in logic the step-over does not touch. A version of the step-over limited to the restart window gave 124.13, 125.22, 124.35 and 126.50 MHz, so the spread is mostly placement. c230aa2 gave 128.90, 123.52, 123.09 and 122.22 MHz, and 53173c6 met it on one of four seeds (119.32, 122.79, 121.20 and 123.56 MHz). The first realign (7734f8c) met it on all four (133.53, 124.60, 124.39, 125.71), and ca7e103, which added the deadline rule and the first-beat hold to it, on none (120.42, 116.56, 120.05, 120.19). The worst paths move between seeds: the weight groups' first-symbol multiplexer into the loader's compare and into the release lookup, the lane's beat handling into the write queue, and the decision loop. Release 2.1 met it on two of four.
- **Unit budgets.** buf_ctl uses 5,871 LUTs (LUT4 cells and two per CCU2C, resources.txt of runs/2026-12-22-full-a643064) against 5,000 for the window check, reorder and arbiter together, the symbol buffers 7,163 LUT4 against 6,400 for eight banks (doc/buffers.rst), and the host unit about 3,900 LUT sites against 3,000 for host registers, symbol timing and counters, most of the excess in the one-instant counter capture.
- **Resets.** A control-domain reset drives the PHY reset low until the host writes PHY_CONTROL, and the reference-present status bit needs a whole 1 ms window, so only the full-length run sees it set.
