# Netlist smoke test and planted-fault check on bad inputs

Neither check had been seen to fail before these runs. Each bad input was run in its own copy of the tree at 227a065, with the flow's own commands, on three cores beside the other runs of this note.

## Netlist smoke test

The netlist is the synthesis of 227a065 from its full-size run (31,475 LUT4, 147 DP16KD, 44,309 TRELLIS_FF). Its synthesis stamp equals the one of our copies, so it is the netlist that the copies would have built. Two copies of it were changed in one cell each:

- In the first, the LUT4 `u_precode.g_link[1].g_antenna[2].u_compressor.exponent_LUT4_D_Z_LUT4_D_Z_LUT4_Z_28` has its INIT inverted (0x54FE to 0xAB01). It is the last LUT of the mux in front of `entry_data[3]` of that compressor and drives nothing else. We traced the path in the netlist: the flop feeds the precode's framer-buffer mux, `fb_data[75]`, DIA3 of framer 1's buffer `mem.0.0`, and from DOB3 (`rd_q[3]`) through `word_s2[3]` and `link_word[3]` to the link 1 ODDRX2F. Bit 3 of a low payload word is a mantissa bit for every framer entry, and `tb_smoke` precodes every group of its compared symbols, so the frame comparison must see it.
- In the second, the DP16KD `g_framer[1].u_framer.mem.0.0` has its type renamed to PDPW16KD, an ECP5 block RAM that Yosys declares only as a black box and for which sim/ecp5 has no model.

In each copy the netlist was placed in `build/synth`, the synthesis stamp written as `make full` leaves it after a good synthesis, and the stage run as `make full` runs it:

```
cp lut_inverted.json build/synth/dlrp_top.json
echo 0 > build/full/synth.rc
make build/full/synth.hash && touch build/full/synth.done
make full-stream STREAM=full-smoke
```

Both runs failed on their own check.

```
FAIL full-smoke (1195 s)
   173230.310 ns  FAIL  link 1 frame 37 slot 0 symbol 5 word 34 is 8e0e, expected 8e06
   ...
   351609.025 ns  FAIL  link 1 frame 37 slot 0 symbol 10 word 34 is 054a, expected 0542
   424831.000 ns  NOTE  118 checks, 6 failed, 11 complete marker sets
FAIL 6
```

```
FAIL full-smoke (41 s)
    netlist_filelist: no simulation model of PDPW16KD, which the netlist uses
    make[1]: *** [flow/full.mk:148: build/full/smoke.done] Error 1
```

With the inverted LUT every frame of links 0, 2 and 3 matched the model, and every frame of link 1 was well formed with its CRC, because the framer computes the CRC over the wrong word. Only the word comparison failed, once for each of the six compared symbols, always in bit 3. Run alone, `make full-smoke` on the second copy stopped with exit code 2.

| Netlist | full-smoke |
|---|---|
| 227a065 as synthesized (its full-size run) | PASS (946 s) |
| one compressor LUT4 inverted | FAIL, testbench `FAIL 6`, link 1 word 34 in every compared frame |
| one DP16KD renamed PDPW16KD | FAIL, no simulation model of PDPW16KD |

The model check of `flow/netlist_filelist.sh` sees the instances whose cell type begins with a capital letter, and Yosys's `$_..._` gates. A copy of the written netlist with one DP16KD instance renamed `ebr_512x36` (as an RTL module left as a black box would appear) passed the model check with exit code 0. The testbench build then stopped on it (`%Error-MODMISSING: ... Cannot find file containing module: 'ebr_512x36'`), so the stage still fails, but not with the model check's message.

## Planted-fault check

The planted-fault check reports only whether some check fails on each row. To see it report a miss, a copy of the tree was given a fifth table row, as a later draw would add it, with a fault that no check can observe:

```
5,rtl/link/link_framer.sv,176,zero_to_one,"assign unused = &{1'b0, pos.tick, entry[35:34], entry[17:16]};"
```

The row sets the constant of the framer's sink for unused bits to `1'b1`. The sink drives nothing, so the fault is equivalent. In that copy the unit tests' inputs were first recorded with `scripts/faults.py record`, as `scripts/run_checks.sh` does before this check, and then the check was run with its CI line and environment:

```
BUILD=build TB_BUILD=build/tb MAKEFLAGS= timeout 5400 python3 scripts/faults.py run
```

```
caught fault 1 negate_if rtl/host/far_port.sv:72 by unit_tests
    unit_tests: ran host snapshot, reused array buf_ctl buffers ebr_map link read_guard rx_port; snapshot failed
caught fault 2 increment_literal rtl/rx/section_parser.sv:249 by lint
caught fault 3 increment_literal rtl/link/link_pkg.sv:30 by lint
caught fault 4 lpf_io_type constraints/dlrp.lpf:138 by pin_check
FAIL fault 5 zero_to_one rtl/link/link_framer.sv:176: no check failed
    unit_tests: ran link, reused array buf_ctl buffers ebr_map host read_guard rx_port snapshot
4 of 5 planted faults caught
```

It exited with code 1 after 833 s. Row 5 passed the pin check, lint, the link unit test, all 28 top-level case lines and synthesis with packing, so it was reported only because no check failed. The four committed rows were caught by the same checks as in CI.

| Table | Result |
|---|---|
| committed, four rows (CI) | 4 of 4 caught, PASS |
| with the equivalent row 5 | 4 of 5 caught, FAIL on row 5 |

No expected-failure row was added to CI. A missed fault must pass every check of the chain, and the top-level cases and synthesis with packing took 690 of the 833 s here. The commands above repeat it by hand, in a copy that holds the repository's `.git`, because `scripts/faults.py` lists the files to copy with git.

## Not checked

- The unmodified netlist was not run again here. Its pass is the one of the 227a065 full-size run.
- The run times were taken on three shared cores and are longer than on an idle machine.
- Only one LUT was changed for the functional fault. No flop, block RAM or connection was changed.
- The planted-fault check was not run with a row whose line is gone or whose operator no longer applies, which it reports as a failure of its own.
