# Checks after release 2.0

A reading of release 2.0 (63422db), its run record and the README's known issues left four gaps in the checks. These runs close them. They were made on the working tree at b1f6b24, which held uncommitted changes for the run-time carrier in the RTL, the testbench and the model. The write arbiter of `buf_ctl` and the write queue of `section_lane` were those of the release. Builds and logs went to a scratch folder outside the tree, and the flash runs used copies of the images of the release run and of the run of a898e5d.

## Write grants of buf_ctl

The symbol buffers have no write-ready, so two lanes granted one layer and bank in a cycle would lose a write without a count, and only the read guard looked for it in simulation. `tests/unit/write_arbiter_proof.sh` now proves the grant with a yosys SAT induction. It elaborates the whole RTL with `read_slang`, takes `buf_ctl` with its lanes under a small top (`tests/formal/write_collision.sv`) that flags two valid writes with one `{layer, addr[1:0]}`, and cuts each lane's `push` and `push_entry` free. What remains is the write arbiter and the four write queues, 28 enable flip-flop cells and 13 with a synchronous reset after `async2sync`. The reset is asserted in the first step of the base case and free after it.

```
[base case 1] Solving problem with 8264 variables and 20299 clauses..
Base case for induction length 1 proven.
Induction step proven: SUCCESS!
```

The induction closes at length 1, so no strengthening invariant was needed (doc/buffers.rst, Arbitration). The script plants its own fault in a copy on every run. We planted four more by hand in a copy of the tree.

| Fault | Result |
|---|---|
| none | proved, 1.3 s for both proofs |
| lanes compared by the bank at their present head (planted by the script) | collision in the base case, a trace of 5 cycles from reset |
| the next entry taken from the head alone, spare ignored | collision, 5 cycles |
| a lane's queue that takes the pushed entry to the head on a grant, passing over its spare | collision, 5 cycles |
| service order reversed (`!write_before`) | proved, the order only decides who waits |
| service order frozen (`write_first` never advances) | proved, as above |
| no `yosys-config` on the path | both lines FAIL, exit code 1 |

`scripts/faults.py record` traced 53 repository files read by the script, among them `buf_ctl.sv`, `section_lane.sv` and the new top.

## Expected failures held to their message

Two expected failures of tests/ci_cases.txt named no message, so any failing check passed them. Each now names the line that its own fault prints: the group word of group 13 of the first burst symbol with its mute flag set, and the flipped bit 2 of word 300.

```
catch_up +array_group_spacing=237 expect=fail link 0 frame 51 slot 0 symbol 11 word 2929 is 800d, expected 000d
full_rate +corrupt=1:6:300:2 expect=fail link 1 frame 63 slot 0 symbol 12 word 300 is 04e6, expected 04e2
```

We ran these lines and variants through `tb/run_cases.sh` with its own build.

| Line | Result |
|---|---|
| the two lines above | PASS, PASS (testbench `FAIL 16` and `FAIL 1`) |
| `catch_up` held to group 12's word 2704 on link 0 | FAIL, the testbench said `FAIL 16` but no check printed the message |
| `full_rate +corrupt` held to word 301 | FAIL, as above with `FAIL 1` |
| `catch_up +array_group_spacing=236` with the group 13 message | FAIL, the testbench said `PASS` |
| `full_rate` without `+corrupt`, with the word 300 message | FAIL, the testbench said `PASS` |
| the two lines with `TB_TIMEOUT=10` | FAIL, FAIL, no verdict (the `catch_up` log already held its message) |
| the `catch_up` line with the simulator killed by SIGSEGV after it printed the message | FAIL, no verdict |

The runner needed no change. A run that times out or crashes leaves no verdict line, and a line that expects a failure passes only on the testbench's own `FAIL`.

## Flash contents

`flow/flash_check.py` compared each region's part name and USERCODE. The update region ended at 0x229E33 for the 1,444,021-byte bitstream of release 1.0 and for the 1,434,219-byte one of release 2.0, and it did not begin with the bytes of the signed-off bitstream. The reason is in what ecpmulti writes. It reads each bitstream into a configuration of the device, sets `BOOTADDR` in the EFB1_PICB1 tile to the address of the next image, and packs the whole configuration again with the multiboot setting and without compression. Unpacking the region and the bitstream shows it.

```
region:    bitstream: set control reg 0 to 0x40100000
           bitstream: reading 13294 config frames (with 1 dummy bytes)
bitstream: bitstream: set control reg 0 to 0x40000000
           bitstream: Compressed bitstream found
```

The two differ from byte 55 on. A region's length is fixed by the device and by the block RAMs that carry contents: the fallback region is 1,930,039 bytes (13,294 frames and one block RAM), and the update region 2,268,467 bytes, 146 block RAMs more at 2,318 bytes each. Both releases have 147, so their update regions end at the same address. Unpacked, the update region equals the signed-off bitstream in every line but one.

```
56840a56841
> word: BOOTADDR 10000000
```

`flow/flash_content.sh` makes this the check. It unpacks each region and its signed-off bitstream with ecpunpack, requires `BOOTADDR` to name the next image (0x800000 in the update region, 0 in the fallback region) and the rest of the two configurations to be equal. It runs in `full-flash` after the layout check and writes `flash_content.txt`. We ran the stage with `make full-flash` on copies of the release's two bitstreams (`-o` on both, so nothing else was rebuilt), and the flash image it made equals the release run's byte for byte.

```
update region at 0x000000: 870541 lines equal to .../full/dlrp_top.bit, BOOTADDR 0x800000
fallback region at 0x800000: 47835 lines equal to .../full/fallback/dlrp_top.bit, BOOTADDR 0x000000
PASS
```

| Image checked against the release bitstreams | `flash_check.py` | `flash_content.sh` |
|---|---|---|
| flash image of the release run | PASS | PASS, about 24 s |
| flash image of a898e5d | PASS | FAIL 1, update region differs in 1,202,081 lines, first `arc: N1_V02N0101 H02E0101` |
| fallback with one LUT bit changed (`SLICEA.K0.INIT`), repacked with the fallback's USERCODE | PASS | FAIL 1, fallback region differs in 2 lines |
| layout with the fallback at 0x900000, checked for 0x800000 | not run | FAIL 2, update region boots next from 0x900000, fallback region cannot be unpacked |
| no ecpunpack on the path | not run | `FAIL: ecpunpack not found` |

The fallback bitstreams of the two builds are identical, so the changed LUT stands in for a fallback region from another build.

## Late-burst bound in the full-length report

The report gave the late-burst bound at 56 PRBs as 236, and the specification and the README as 235. The specification's derivation (Catch-up after late sections) counts the framer's share F = 10 word clocks of group 13's slack: P ≤ 225 + (384 − 240 − 10) / 13 = 235.3, so 235. The report left F out: 225 + (384 − 240) / 13 = 236.1, so 236. At the latest arrival group 13 keeps 144 + 13(225 − P) word clocks, 14 at 235 and 1 at 236, and the framer needs 10, so 235 is right. The model's `burst_spacing_bound` gives 235 at 14 groups and 236 at 13, held by its unit test.

The report now reads `kJobToLastEntryWords` and `kFramerLeadWords` from `model/src/arrival.h` instead of its own constant of 240, and the stamp of `full-long` includes that file. On the release run's log:

| Report | Group spacing row |
|---|---|
| before | at most 234 word clocks (... allows 234, the late burst 236), PASS |
| after | at most 234 word clocks (... allows 234, the late burst 235), PASS |
| after, package copy at 51 PRBs | at most 236 (steady rate 252, late burst 236), the specification's figures for 13 groups |
| after, model header without `kFramerLeadWords` | `could not be made: ... gives no value for kFramerLeadWords`, FAIL 1 |

The bar of 234 did not change, so no verdict of an earlier run changes.

## Not run

`make full` and the whole of CI were not run. Of the case list only the two changed lines were run. The flash stage was run alone on copied bitstreams, and no new flash image was made from a fresh build. The proof does not cover how long a lane waits for its grant.
