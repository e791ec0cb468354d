# Checks seen to fail

Two checks of doc/checks.rst had never been seen to fail, the settings check of the top-level testbench and the word FIFO overrun assertion of `section_lane`, and the rows of `flow/selftest.sh` counted any failure of the check under test as a catch. These runs were made on the working tree at 227a065 with uncommitted changes to the testbench runners, the cases, `flow/selftest.sh`, `flow/coverage.sh` and the documents. The RTL was not changed. Builds and logs went to a scratch folder outside the tree.

## Settings check

The check compares every non-default setting of `config.txt` with the SPI writes of `events.txt`. We added the case `tb_unwritten_setting` to `tb/make_cases.py`. Its `config.txt` sets `precode_shift` to 14, its events read the identifier and never write `PRECODE_SHIFT` (0x2002), and it ends at 30 µs. Running the generator again left the other twelve `tb_*` cases byte for byte the same.

```
TB_BUILD=<scratch>/tb tb/run_case.sh tb_unwritten_setting
        0.000 ns  FAIL  config precode_shift 14 is written to 2002 by events.txt
    27350.000 ns  PASS  spi read 0000 reads 444c5250 status 00, expected 444c5250 status 00
    30001.000 ns  NOTE  2 checks, 1 failed, 0 complete marker sets
FAIL 1
```

The run takes 0.9 s after the build. The settings check is the only one that fails.

A case-list line could only say `expect=fail`, which any failing check satisfies. `tb/run_cases.sh` now takes the words after `expect=fail` as a message, and such a line passes only when a failing check prints a line that begins with it. A pattern line such as `*` now leaves out the cases that the list names on lines of their own, so `tb/dut.list` carries the new case as an expected failure. `flow/coverage.sh` appended its coverage plusarg to the end of each line, where it would have become part of the message, so it now puts the plusarg after the case name. We tried the runner on a small list.

| Line | Result |
|---|---|
| `tb_unwritten_setting expect=fail config precode_shift 14 is written to 2002 by events.txt` | PASS |
| the same with the message `config window_depth 13 is written to 1001 by events.txt` | FAIL, the testbench said `FAIL 1` but no failing check printed the message |
| `tb_unwritten_setting expect=fail` | PASS |
| `tb_[ux]*` beside the lines above | ran `tb_xcheck` only, PASS |

The first line is now the last line of tests/ci_cases.txt.

| Command | Result |
|---|---|
| `tb/run_cases.sh -j 3 tests/ci_cases.txt` | 29 passed, 0 failed in 185 s, read by the loop of `scripts/run_checks.sh` as `PASS case:tb_unwritten_setting` |
| `tb/run_icarus.sh` | 1 passed, 0 failed (`tb_xcheck +xcheck`) |
| `flow/coverage.sh` on `tb_xcheck` and the new line, minimum 0 | 2 passed, 0 failed, 2 of 2 runs wrote coverage data |

## Self-test rows

Each row of `flow/selftest.sh` passed when its check exited with 1 and printed any `FAIL` line. A report check given a file that is missing prints `FAIL: ... cannot be read`, and on a seed whose baseline fails, the seed's own failure is printed too, so a fault that was never planted still counted as caught.

Each row now names the message of its fault as a pattern, built where needed from the clock, rule or endpoint that its planter changed. A text planter runs through `plant`, which removes its file when the command fails or leaves the source unchanged. A Python planter removes its old file first, so a planter that stops writes nothing. A row without its planted file fails. The hold check prints only a count, so the hold row plants a count of 9,999, which no seed reaches on its own.

We ran the script on the reports of `/var/cache/dlrp-build/release2`, a finished `make full` whose closure and self-test records equal those of runs/2026-12-21-full-8e63ef3. The report, log, routed netlist and command of its seed 1 were copied into `build/pnr/seed1` of a copy of the tree, and the script was run as `flow/full.mk` runs it.

```
flow/selftest.sh build/pnr/seed1 flow/clocks.txt flow/crossings.rules build/full/selftest
```

For a seed whose baseline fails, we made a second copy of seed 1 with word_clk lowered from 124.02 to 120.67 MHz in its log and report (`FAIL: clock $glbnet$word_clk reaches 120.67 MHz, short of its 122.94 MHz constraint`). On that copy we also broke two planters in both scripts. The `clock_too_slow` planter stops before it writes, and the hold planter matches no line, so its log equals the source.

| Reports and planters | Old rows | New rows |
|---|---|---|
| seed 1 as routed | 14 passed, 0 failed | 14 passed, 0 failed (38 s) |
| word_clk lowered | not run | 13 passed, 1 failed (the baseline row) |
| word_clk lowered, two planters broken | 13 passed, 1 failed. `hold_violation` counted as caught by the word_clk failure, `clock_too_slow` by `report build/full/selftest_old_broken/slow.json cannot be read` | 11 passed, 3 failed. The baseline, `hold_violation` and `clock_too_slow` fail |
| seed 1 as routed, `allow_fail_option` expecting `--lpf-allow-unconstrained` | not run | 13 passed, 1 failed |

The new rows printed these lines for the broken planters and the wrong message.

```
FAIL hold_violation: no fault planted, build/full/selftest_new_broken/hold.log was not written or equals its source
FAIL clock_too_slow: no fault planted, build/full/selftest_new_broken/slow.json was not written or equals its source
FAIL allow_fail_option is not caught (exit code 1, no FAIL line matches '^nextpnr was run with --lpf-allow-unconstrained$'), see build/full/selftest_wrong/allow_fail_option.log
```

## Word FIFO overrun

The lane holds at most two PRBs in its word FIFO, twelve of its sixteen entries, so the assertion `section_lane: word FIFO overrun` cannot be reached from its ports. We cut the FIFO to eight entries in a copy of the RTL (`fifo_mem [8]`, three-bit pointers) and built the `buf_ctl` unit testbench with the options of `rtl/sched/tests/Makefile`, with two build jobs.

```
sed -i 's/word_t      fifo_mem \[16\];/word_t      fifo_mem [8];/; s/logic \[3:0\] fifo_wr;/logic [2:0] fifo_wr;/;
        s/logic \[3:0\] fifo_rd;/logic [2:0] fifo_rd;/; s/fifo_wr <= fifo_wr + 4.d1;/fifo_wr <= fifo_wr + 3'"'"'d1;/;
        s/fifo_rd <= fifo_rd + 4.d1;/fifo_rd <= fifo_rd + 3'"'"'d1;/;
        s/fifo_has <= fifo_wr != fifo_rd + 4.d1;/fifo_has <= fifo_wr != fifo_rd + 3'"'"'d1;/' rtl/sched/section_lane.sv
verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
  --x-initial unique --top-module tb_buf_ctl -o Vtb_buf_ctl -Irtl/sched/tests -MAKEFLAGS OPT_FAST=-O0 \
  -MAKEFLAGS OPT_SLOW=-O0 -Mdir obj <RTL and BUFFERS of rtl/sched/tests/Makefile> rtl/sched/tests/tb_buf_ctl.sv
obj/Vtb_buf_ctl +verilator+seed+1
```

| Lane | Seed 1 |
|---|---|
| as committed | 117 passed, 0 failed, 8.7 s |
| word FIFO of 8 entries | stops at 1.358 ms, `section_lane: word FIFO overrun` in `g_lane[3]` |

```
[1357558070] %Error: section_lane.sv:501: Assertion failed in tb_buf_ctl.dut.g_lane[3].u_lane: section_lane: word FIFO overrun
%Error: rtl/sched/section_lane.sv:501: Verilog $stop
```

The unit has no planted-fault script of its own. `tb/array/faults.sh` serves the precode array only, and the rows of tests/faults/table.csv are drawn by `scripts/faults.py`, not chosen by hand, so the commands above are the record. The build takes about 2 min 40 s.

## Not checked

- `make full` was not run, so the `full-selftest` and `full-coverage` stages ran only as their scripts on copies. The coverage run used two cases, not the CI list.
- The self-test ran on a copy of seed 1 with word_clk lowered by hand, not on the reports of a seed that missed timing in routing.
- `tb/dut.list` as a whole, the stub lists and the CI step `planted_faults` were not run after the runner change.
- The reduced word FIFO was run on seed 1 only, and no other depth was tried.
