# Cases of frames cut by a marker, stale groups after a time move and word-domain resets, before and after

Five faults of the RTL were found with legal input at the top-level pins, all around marker moves and word-domain resets. A marker brought inside a frame cut that frame short. The framers kept the entries of a stepped-over symbol until the next frame start, which muted that frame's group 0. After a word-domain reset they dropped groups more than two symbols ahead. Links 2 and 3 marked a symbol again after that reset. An offset realign decided groups a second time and muted them. Each mend came with a case in `tb/make_cases.py`. We ran the six cases against a copy of the tree at fe7d4eb and against the mended tree, with the same testbench, and the 54 older case lines against both.

| Case | Before (fe7d4eb) | After (CI on a clean clone of 62baac2) |
|---|---|---|
| `tb_time_offset_inside` | FAIL 16 | PASS |
| `tb_time_strobe_inside` | FAIL 20 | PASS |
| `tb_time_offset_over` | FAIL 12 | PASS |
| `tb_reset_word_ahead` | FAIL 16 | PASS |
| `tb_reset_word_repeat` | FAIL 4 | PASS |
| `tb_time_offset_back_ahead` | FAIL 5 | PASS |
| the 54 older case lines | 54 passed | 54 passed |
| link unit test, twelve rule runs | 12 failed (new ports tied off) | 12 passed |
| `buf_ctl` unit test | `+realign_only`: 209 passed, 14 failed (epoch check left out) | 335 passed on each of its twelve runs |

First failing lines before the mends:

```
tb_time_offset_inside      FAIL  link 0 frame 37 slot 1 symbol 4 word 1664 exponent 246 in group 7
tb_time_strobe_inside      FAIL  link 0 frame 37 slot 0 symbol 7 word 455 exponent 204 in group 2
tb_time_offset_over        FAIL  link 0 frame 37 slot 1 symbol 5 word 4 is 8000, expected 0000
tb_reset_word_ahead        FAIL  link 0 frame 37 slot 0 symbol 11 word 4 is 8000, expected 0000
tb_reset_word_repeat       FAIL  link 2 frame 37 slot 0 symbol 6 is in the compare window but not expected
tb_time_offset_back_ahead  FAIL  spi read 3113 reads 00000008, expected 00000000
```

In the first two the next frame's marker words sit in the payload of the cut frame, so the receiver reads them as samples (exponent 246). Word 4 is group 0's group word and 0x8000 its mute flag. 0x3113 is the shadow `STALE` of link 0, which also read 10 per link in `tb_reset_word_ahead`, where `MUTED_FRAMER` read 30 against 20.

The link unit test found one more fault after the first version of the mends: at the last group of a frame the framer kept the epoch latched at the frame's start, so the next symbol's groups, decided under a new epoch after a strobe during the frame, were dropped. The framer now takes the next marker's symbol and the time copy's epoch at that decision. Comparing the rule with the RTL while writing the `buf_ctl` unit test's monitor showed that the step-over first covered only a restart window of 16 symbols, so a backward offset move of 16 or more symbols would still decide the groups in that window again. No case had run it. It now steps over every group decided before the move that lies at or after the restart symbol.

The first place and route of the mends (one seed) stopped in the floorplan script, because synthesis no longer kept the name of the framers' `local_sym_start` flop. The wire now carries `keep`. CI's pack step runs the same script, so it would have failed there too.

What the cases leave unchecked:

- The left-out markers of the top-level cases lie 416 and 114 ticks after the marker before them, against 621 and 171 needed. The edge of the rule (M − 1 and M ticks) is run only in the link unit test.
- No case moves the time so close to a marker that the framers cannot drop the stale groups in time (about five word clocks a group), which can still mute that marker's group 0.
- No case moves the offset back by 16 symbols or more. The step-over for it is in the RTL and the unit test's monitor would flag a second decision, but no case reaches it.
- `tb_reset_word_repeat` sends no sections and checks markers only.
