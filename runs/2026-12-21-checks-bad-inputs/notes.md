# Checks on bad inputs

These runs show checks failing on a bad input where no such run had been recorded before. They were made on the working tree at commit 68ecbaf, which held uncommitted changes to the host unit, the testbench and the unit-test builds. doc/checks.rst lists every check with its bad input, and this note keeps the runs that were made by hand.

## Read guard alone

`tests/unit/read_guard.sh` builds `read_guard` with its directed testbench (Verilator 5.046, 7 s) and runs a legal sequence and eight bad inputs.

```
PASS legal: end of case legal, 9 jobs and 8 tokens, no check fired
PASS stray_token fails as it must: read_guard: token 21/6 answers no job held by the array
PASS token_out_of_order fails as it must: read_guard: token 18/4 answers no job held by the array
PASS token_after_word_reset fails as it must: read_guard: token 18/3 answers no job held by the array
PASS fifth_job fails as it must: read_guard: more than four jobs in the array
PASS write_issued fails as it must: read_guard: port 1 writes address 744 of an issued, unreleased group
PASS write_in_array fails as it must: read_guard: port 2 writes address 5407 of a group the array still reads
PASS claim_in_array fails as it must: read_guard: port 3 claims a PRB of slot 2 group 3 while the array reads it
PASS bank_conflict fails as it must: read_guard: port 0 was granted a bank that another port holds
9 passed, 0 failed
```

The script was then run on two copies of `read_guard` with a fault planted in each.

| Copy | Result |
|---|---|
| token check removed | 6 passed, 3 failed: the three token cases end with no fatal message |
| muted jobs counted as read | 0 passed, 9 failed: the legal sequence stops at its write of a muted group (address 773) |

## Checks added to CI

The new rows of `scripts/run_checks.sh` and the two rows made stricter were run in a copy of its check functions, on a synthesis of the working tree (31,525 LUT4, 147 EBRs, 96 multipliers).

| Row | Result |
|---|---|
| `pin_check_rejects_bad_bank` | PASS, exit code 1 with `FAIL: link_data[5]: ball D29 is in bank 2, plan says bank 6` |
| `ports_have_pins_rejects_missing_pin` | PASS, exit code 1 with `FAIL: host_irq_n: top-level port has no pin` |
| `delay_taps_rejects_zero` | PASS, 20 lines `0 taps in SCLK_CENTERED, 39 expected` |
| `resources_rejects_too_many_ebr` | PASS, exit code 1 with `FAIL: 209 EBRs exceed the device's 208` |

Run with the good LPF or the good cell counts in place of the bad one, the two new rows fail, as they must.

The new self-test row `coverage_below_minimum` was run in `flow/selftest.sh` on the reports of an out-of-context run of the precode array, whose baseline fails. The row itself passed (`line coverage of rtl/ is 50.0%, required 90%`). On that baseline the row `crossing_over_bound` also reported itself caught, although its planted report had not been written (`no bounded synchronizer endpoint to delay`) and the check failed only because the file was missing. The self-test accepts any `FAIL` line, so its rows show a fault alone only on a seed whose baseline passes.

## Runs by hand

| Check | Bad input | Result |
|---|---|---|
| full-length report (`flow/long_run.sh`) | `long_full_rate` ended at 1,000,000 ns (`+end_ns`) | `FAIL 15`: 22 of 47 frames of every link not received, array busy 1,363.5 word clocks per symbol against 2,448, counters and STATUS not read, testbench `FAIL 88` |
| compare window (stub, `tb/selftest.list`) | `tb_smoke +end_ns=250000` | testbench `FAIL 12`, the last three frames of every link not received; `tb_smoke` alone passes |
| flash image (`flow/flash_check.py`) | jump page blanked | `FAIL 2`: no preamble in the jump page, no jump to 0x800000 |
| | fallback image removed | `FAIL 2`: no part name and no preamble at 0x800000 |
| | checked against 0x400000 | `FAIL 3` |
| | update and fallback images swapped | PASS, not caught |
| reset fan-out (`scripts/reset_fanout.py`) | `--max-fanout 800` on the netlist above | `FAIL a reset net drives 909 flops, more than 800` (the word-domain reset) |
| model unit tests (`make -C model test`) | CRC-16 polynomial 0x1023 | 34 tests, 1 failed (`crc16_check_value`) |
| | rounding offset left out of `round_saturate` | 34 tests, 2 failed |
| `time_copy` range check | `LOAD_PHASE` 2 | read_slang stops (`$error encountered`). Verilator lint with `-Wall -Wno-fatal` gives a USERERROR warning and exit code 0 |
| `precode` schedule checks | `COMMIT_TICK` 60, then 46, in a copy | read_slang stops on all three, the first two at 60 and the room check at 46 |
| `section_lane` verdict check | `verdict_valid` with no check posted | Verilator stops, `section_lane: verdict without a check` |
| DP16KD model | port A at 36 bits, port B at 18 | Icarus stops, `the 36-bit mode needs both ports at 36` |
| MULT18X18D model | `CAS_MATCH_REG` TRUE | Icarus stops, `unsupported parameter setting` |

The flash runs used two small bitstreams of a 24-bit counter, placed on the image's crystal and interrupt balls, because no bitstream of the image was at hand. `flow/flash_image.sh` laid them out, and the good layout passed. The check compares part names and preambles only, so it cannot tell the two images apart.

## Not checked

- The netlist smoke test and the planted-fault check were not run on a bad input, because each needs a full run of its own (about 22 and 18 minutes).
- The settings check of the top-level testbench needs a case whose `config.txt` has a setting that `events.txt` never writes, and we made none.
- The word-FIFO overrun check of `section_lane` cannot be reached from the lane's ports, and no fault was planted inside the lane to reach it.

## Lint and elaboration errors

`make lint` now fails on Verilator's USERERROR and USERFATAL warnings as well. In a copy of the tree with the time copy's range check forced on (`if (1) begin : g_bad_phase`), `make lint` stopped with exit code 2 on `%Warning-USERERROR: rtl/link/time_copy.sv:39:5: time_copy: LOAD_PHASE 2 out of range`. The unmodified tree passes.

## Flash image with the images swapped

ecpmulti rewrites each bitstream's configuration frames, so the check cannot compare bytes with the input files. It keeps the USERCODE command (0xC2 0x80 0x00 0x00 and the code), so `flow/flash_check.py` now needs a USERCODE in each input bitstream, different codes for the update and fallback images, and the same code inside each image's region. On two small bitstreams packed with USERCODEs 0x55AA0001 and 0x55AA00F0, the correct layout passed, the layout with the two images swapped failed (`FAIL: update image at 0x000000 carries USERCODE 55aa00f0, expected 55aa0001` and the same for the fallback), and two bitstreams packed without a USERCODE failed (`update and fallback bitstreams share USERCODE 00000000`).
