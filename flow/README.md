# Full-size flow

`make full` runs the release checks that are too long for CI, from synthesis to the flash image, and copies their short reports into a run folder under `runs/`. The rules are in `flow/full.mk`, which the top-level Makefile includes, so every target below is run from the repository root. Every stage runs even when an earlier one fails, and the run ends with one line per stage and a non-zero exit code if any stage failed. After synthesis the place-and-route stages and the simulation stages (coverage, netlist smoke test, four-state run, the two full-length runs, resources) run as two streams side by side, each in the order of the table.

## Stages

| Target | What it does | Passes when |
|---|---|---|
| `full-synth` | the top-level Makefile's synthesis of `dlrp_top` | yosys succeeds |
| `full-pnr` | nextpnr on the four seeds of `SEEDS` in parallel, the committed seed `SEED` first, then the timing report, the crossing check and the placement picture of each seed, also for a seed that nextpnr did not finish | always, the next stage judges |
| `full-timing` | the four seeds side by side, with the exit code of each nextpnr run that did not finish and the arcs it left unrouted | the committed seed meets every clock and hold and passes the crossing check, and at least one other seed meets every clock and hold |
| `full-selftest` | each report check once more on a copy of the committed seed's results with one fault planted | every planted file is written and differs from its source, and its check fails with the message named for that fault |
| `full-coverage` | a `--coverage-line` build of the top-level testbench over the CI case list | every case gives its expected verdict and the lines of `rtl/` are covered to 90 % |
| `full-smoke` | the synthesized netlist written as Verilog and run with the testbench on `tb_smoke`, with yosys's cell models and the project's models in sim/ecp5 for the cells yosys only declares | the testbench passes, and every cell of the netlist has a model |
| `full-xcheck` | the four-state Icarus run of `tb/dut_icarus.list` | the run passes and its control outputs are known after reset |
| `full-long` | the full-length case `LONG_CASE` under Verilator, with a monitor bound into the precode array, and a report of the rates reached against the specification's | the testbench passes, every link frame matches the model, nothing is dropped or muted in the data symbols, no rate falls below the specification's figure less 100 ppm, and the array's group spacing is within the specification's bar |
| `full-long-38` | the same on the case `LONG_38_CASE`, which sets 38 PRBs through `CARRIER_PRBS` during configuration | as `full-long`, with every figure derived at 38 PRBs |
| `full-resources` | a second synthesis that keeps `buf_ctl`, the precode array and the four framers as modules, and a table of LUTs, flip-flops, EBRs and multipliers of the whole image and of those units against release 2.0 | every figure is found, and no row has more EBRs or multipliers than release 2.0 |
| `full-bit` | `ecppack --compress` of the committed seed | the bitstream packs |
| `full-fallback` | the top level with `FALLBACK` set, synthesized, placed and routed on the committed seed with the floorplan's flops at the pins (`FLOORPLAN_SCOPE=fallback`), checked and packed | timing and crossings pass and the bitstream packs |
| `full-flash` | the update and fallback images in the dual-boot layout | the layout check passes, and each region unpacks to the configuration of its own bitstream |

nextpnr runs with `--placer static`, the default router and the floorplan script `constraints/floorplan.py` as `--pre-place` (doc/floorplan.rst), and never with `--timing-allow-fail`, `--lpf-allow-unconstrained` or `--ignore-rel-clk`. The timing report reads the command line that was used and fails if one of them appears. Each nextpnr run is stopped after `PNR_TIMEOUT` seconds, which counts as a failure with exit code 124.

## Settings

| Variable | Default | Meaning |
|---|---|---|
| `PNR_JOBS` | 4 | seeds placed at once |
| `PNR_TIMEOUT` | 10800 | seconds allowed to one nextpnr run |
| `PNR_TIMEOUT_<n>` | `PNR_TIMEOUT` | seconds allowed to seed n alone |
| `FLOORPLAN` | `constraints/floorplan.py` | script nextpnr runs before placement, empty for none |
| `CLOCK_LIST` | `flow/clocks.txt` | every clock nextpnr may report, with the frequency it must be constrained to |
| `CROSSING_RULES` | `flow/crossings.rules` | kinds and bounds of the clock crossings |
| `CI_CASES` | `tests/ci_cases.txt` | case list of the coverage run |
| `SMOKE_CASE` | `tb_smoke` | case of the netlist run |
| `LONG_CASE`, `LONG_PLUSARGS` | `long_full_rate`, none | case and testbench plusargs of the full-length run |
| `LONG_38_CASE`, `LONG_38_PLUSARGS` | `long_carrier_38`, none | the same for the run at 38 PRBs |
| `FLASH_MBIT`, `FALLBACK_ADDR` | 128, 0x800000 | flash size and the fallback image's address |
| `FULL_NAME`, `RUN_DIR` | `full`, `runs/<date>-full` | where the run record goes |

## When a stage runs again

The checkout is laid anew for every session while `build/` persists, so file dates say nothing. Each stage keeps a stamp in `build/full` (or beside its seed in `build/pnr/seed<N>`) with a hash of its inputs' content, the tool versions and its settings, written by `flow/stamp.sh`. The stamp changes only when one of these changes or an output is missing, and only then does the stage run again. The top-level synthesis rule itself goes by dates, so `full-synth` removes its output before calling it.

Synthesis and each seed's nextpnr run write their exit code (`synth.rc`, `nextpnr.rc`), and that file is the output in their stamp, not the netlist or the reports. A synthesis or a seed that failed, crashed or was stopped at its time-out is therefore judged by the stages after it and never started again by them, because those stages name it as a prerequisite. It runs again only when its inputs or settings change, or when its exit code is deleted.

## Timing sign-off

The timing report (`scripts/pnr_report.py`) fails when a clock misses its constraint, when a clock is constrained below the frequency in `CLOCK_LIST`, when a clock is missing or unknown, and when nextpnr reports a hold violation. nextpnr 0.11 checks hold itself, with the routed clock skew, on every path that starts and ends on the same clock edge and on paths between related clocks (clocks with one common source). It does not check hold between unrelated clocks, and those paths are the crossings below. A hold violation is also an error of nextpnr itself.

## Clock crossings

`scripts/crossings.py` lists every register input whose logic cone starts in another clock domain, or at an input pin, by tracing the routed netlist back from each register. It takes the routed arrival of each one from nextpnr's detailed timing and checks it against the bound of the first rule in `CROSSING_RULES` that matches the source files of the capturing register and of every launching cell.

- Two-flop synchronizers of Gray pointers, toggles and levels are bounded by the shorter of the two clock periods.
- Reset synchronizers and held data (handshake data, and dual-clock FIFO storage read after its pointer has crossed) are bounded by one period of the capturing clock.
- The flash read data have the fixed bound of the timing budget.
- PLL lock outputs are not timed by nextpnr, change only at power-up and on loss of lock, and reach only synchronizers, so they carry no bound.

The check fails when a crossing matches no rule, has no routed delay, exceeds its bound, or when a worst cross-domain path that nextpnr reports was not found by the trace. Every line of the rules and of the log's cross-domain summary must parse.

## Full-length run

`flow/long_run.sh` builds the testbench with `flow/array_monitor.sv` bound into the precode array, plays the case and hands the log to `flow/long_report.py`. The report takes the carrier N from the case (`nprb` in `config.txt`) and the link and section sizes from `rtl/pkg/dl_pkg.sv`, and derives every figure from them as the specification does. `NPRB` and `NGROUP` of the package are the largest carrier. A case below `NPRB` must write N to `CARRIER_PRBS` before the 1PPS, because the image starts at `NPRB`. The array's time per symbol counts 192 word clocks for a short last group too, since the array computes its missing PRBs from zero samples. The group spacing bar is taken at `NGROUP` groups for every carrier, because it is tightest there. The late-burst bound also needs the latency from a job to its last framer entry and the framer's share of the slack, and the report reads both from the model (`kJobToLastEntryWords` and `kFramerLeadWords` in `model/src/arrival.h`), whose unit test holds the bound to 235 at 14 groups. The two runs of `make full` are held to these figures:

| Quantity | 56 PRBs (`long_full_rate`) | 38 PRBs (`long_carrier_38`) |
|---|---|---|
| Input payload | 2.925 Gb/s (2.810 data, 0.115 weights) | 1.989 Gb/s (1.907 data, 0.082 weights) |
| Sections per layer and symbol, at the least | 2 | 1 |
| Input with framing | 3.100 Gb/s, 77.5% of four ports | 2.078 Gb/s, 52.0% of four ports |
| Groups per symbol, complex MACs | 14, 2.408 G/s | 10, 1.634 G/s |
| Array time on groups per symbol | 2,688 word clocks (14 groups of 192) | 1,920 word clocks (10 groups of 192) |
| Array group spacing, the bar | at most 234 word clocks (a third more than the steady rate), the late burst allowing 235 | the same |
| Link frame, payload per link | 3,156 words, 1.405 Gb/s of 1.966 | 2,256 words, 0.953 Gb/s of 1.966 |

Both cases run three slots, 42 data symbols. `long_carrier_38` sends every layer whole in one section, the least that a 38-PRB layer needs, and the ten weight sections of the next slot one per symbol period. Its frames carry zero words at PRBs 38 and 39 of group 9, which the testbench checks in every frame.

The monitor counts the array's busy word clocks and those of attempts aborted at their commit, which the report takes as idle time. It measures the group spacing from a group's last start to the take of the next group, and only when the next job and framer room were waiting from the group's last tick on. Waits for sections or for room are therefore not counted.

The report fails when a section of the log is missing (the monitor's notes, the check count, the verdict, the status read, a port's frame count or any counter of `counters.txt`), when a line that it reads does not parse in full, or when the log holds a line that is not a testbench line, such as a simulator error. A case file that cannot be read still gives a failing report.

We ran it on both cases and on bad input:

| Run | Result |
|---|---|
| `long_full_rate` | PASS, 352 back-to-back starts all 192 word clocks apart, array busy 2,893.6 word clocks a symbol of which 205.6 in aborted attempts |
| with `+array_group_spacing=234` | PASS, 519 starts 234 apart |
| with `+array_group_spacing=235` | FAIL 1, the group spacing row only |
| log without the group spacing note | FAIL 2 (row and missing section) |
| log with one spacing of 260 planted | FAIL 1 |
| log with the busy note reworded | FAIL 4, the line reported as not understood |
| log with a simulator error line added | FAIL 1, the line reported |
| log without the `DATA_SECTIONS` read, or without the verdict | FAIL 2 each |
| the same log against a copy of the package with `NPRB` 51 | FAIL 3, the carrier row first, late burst 236 as the specification gives at 13 groups |
| a copy of `model/src/arrival.h` without `kFramerLeadWords` | FAIL 1, the report could not be made |
| no log, or no case folder | FAIL |
| `long_carrier_38` | PASS, 213 back-to-back starts all 192 word clocks apart, array busy 2,134.8 word clocks a symbol of which 214.8 in aborted attempts |
| its log against its case without the `CARRIER_PRBS` write, or with the write after the 1PPS | FAIL 1, the carrier row |
| its log against its case with `nprb` 56 | FAIL 7, the carrier row first |

## Resources against release 2.0

Synthesis flattens the image, so its statistics cover only the whole image. `full-resources` runs a second synthesis in which read_slang keeps the hierarchy (`--keep-hierarchy`, one module for every instance) and `buf_ctl`, the precode array and the four framers are marked `keep_hierarchy`. `synth_ecp5` then flattens everything else into the top as usual, and the units keep their own counts. It takes about three minutes. `flow/resource_table.py` sets the whole image of the flow's own synthesis and those units against release 2.0 and writes `resources.txt` of the run record. Release 2.0's figures are typed into the script. The whole image is that of the release run, and the units come from the same second synthesis on the tree of 63422db. LUTs are LUT4 cells plus two for each CCU2C.

The run-time carrier adds no EBR or multiplier, so the stage fails when a row has more of either than release 2.0. It also fails when a figure cannot be found. We ran the script on bad input:

| Run | Result |
|---|---|
| release 2.0's statistics, with the units of 63422db | PASS, every change zero |
| the image with `DP16KD` 148 | FAIL 1 |
| the units with the precode array's `MULT18X18D` at 100 | FAIL 1 |
| the units without framer 3 | FAIL 1, three framer modules found |
| an empty image file, or no units file | FAIL 1 each |

## Flash image

The update image is written at address 0 and the fallback image at `FALLBACK_ADDR`, with the jump to the fallback image in the last 256 bytes of the flash, as `ecpmulti --golden` lays them out. ecpmulti writes that jump only when it is given at least one more `--address` besides the golden image, so `flow/flash_image.sh` takes the jump page from a second, throw-away layout. ecpmulti does not copy a bitstream into the flash. It unpacks each one into the device's configuration, sets the boot address of the next image (`BOOTADDR` in the EFB1_PICB1 tile) and packs the configuration again, uncompressed. A region therefore starts with other bytes than its bitstream, and its length follows from the device and the block RAMs that carry contents, not from the bitstream's size. The fallback region holds 1,930,039 bytes (13,294 frames and the contents of its one block RAM), and the update region 2,268,467 bytes, with 146 more block RAMs at 2,318 bytes each. That is why the update region of releases 1.0 and 2.0 ended at the same address, 0x229E33, for bitstreams of 1,444,021 and 1,434,219 bytes.

`flow/flash_check.py` checks the layout: the image size, the jump page and its target, and the part name, preamble and USERCODE of each region. `flow/flash_content.sh` then checks what each region holds. It unpacks the region and its signed-off bitstream with ecpunpack and requires the two configurations to be equal line for line apart from `BOOTADDR`, which must name the fallback's address in the update region and 0 in the fallback region. On a failure it prints the count of differing lines and the first of them. Both checks run in `full-flash`, and their reports go to `flash.txt` and `flash_content.txt` of the run record.

## Trying the flow on one unit

Every setting can be overridden, so the place-and-route and report stages also run on a single unit out of context, for example:

```
make full-timing TOP=link_framer BUILD=build/full/trial LPF= FLOORPLAN= CLOCK_LIST=<list> \
  PNR_OPTIONS="--out-of-context --pre-pack <clocks.py>" PNR_INPUTS=<clocks.py>
```

Out of context nextpnr writes no bitstream, and the input ports of the unit are not traced for crossings.
