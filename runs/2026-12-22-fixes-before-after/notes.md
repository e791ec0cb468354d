# Cases of the time moves, the full-scale layer sum and the right-link counters, before and after

Three faults of the RTL were found with legal input at the top-level pins: the buffer domain did not follow a marker that moves by other than one symbol forward, a layer term wrapped at full scale, and a carrier change added counts on links 2 and 3. Each fix came with new cases in `tb/make_cases.py` and a new phase of the array unit test. We ran every new case against a copy of the tree at 4a66338 (before the fixes) and against the fixed tree, with the same testbench.

| Case | Before (4a66338) | After |
|---|---|---|
| `tb_time_reload` | FAIL 12 | PASS |
| `tb_time_reload_busy` | FAIL 11 | PASS |
| `tb_time_offset_back` | FAIL 6 | PASS |
| `tb_time_strobe` | FAIL 11 | PASS |
| `tb_time_offset_forward` | FAIL 12 | PASS |
| `tb_time_offset_forward_20` | FAIL 12 | PASS |
| `tb_carrier_counters` | FAIL 14 | PASS |
| `tb_full_scale` | FAIL 16 | PASS |
| array unit test, full-scale phase | FAIL, 1,884 mismatches (20 shown by default) | PASS |

Lines from the runs before the fixes:

```
tb_time_reload       FAIL  link 0 frame 36 slot 1 symbol 4 word 4 is 8000, expected 0000
                     FAIL  counter 1033 reads 00000080 status 00, expected 00000000 status 00
tb_time_offset_back  FAIL  counter 1033 reads 00000030 status 00, expected 00000000 status 00
tb_time_strobe       FAIL  counter 1033 reads 00000380 status 00, expected 00000000 status 00
tb_time_offset_fwd   FAIL  counter 2012 reads 00000003 status 00, expected 00000000 status 00
tb_carrier_counters  FAIL  spi read 2018 reads 00000004 status 00, expected 00000003 status 00
tb_full_scale        FAIL  link 0 frame 37 slot 0 symbol 5 word 11 is 0010, expected 000f
array unit test      ERROR link 0: entry 000400000, expected 0003cf000 (symbol 16 group 2 shift 12 PRB 0 antenna 0 entry 3)
```

Word 4 of a frame is the first group word, and 0x8000 its mute flag. Counter 0x1033 is `PRB_LATE`, 0x2012 `MUTED_FRAMER` of link 0, and 0x2018 `SYMBOLS_SENT` of link 2. In `tb_full_scale` the Q mantissa of antenna 0 on the full-scale subcarrier read -256 where the saturated 255 was due.

The first fix of the counters gave the toggles' destination the framers' data-path reset. It removed the extra count, but a small testbench of `reset_ctl`, `reset_tree` and `cdc_pulse` alone, with a hold asserted 0 to 40 ns after an event, lost the event at 12 of 21 offsets, because the hold then cleared a toggle in flight on both sides. Both sides now take the word domain's register reset, which the hold leaves alone, and that testbench passed at every offset. It was run by hand and is not in the tree.

What the cases leave unchecked:

- The testbench matches frames by their symbol key, so a symbol marked a second time after a backward move is checked only for format and marker offset. `tb_time_strobe` therefore compares only symbols never marked before the strobe.
- Each reload arms 12.45 µs before its 1PPS and the strobe comes 313 µs after the load, one point each of the ranges in which the fault was seen.
- `tb_time_offset_back` lands its write about 1 µs inside the 200 ticks in which the move crosses a marker.
- The expected words of `tb_full_scale` come from `make_cases.py` following the model's rules, not from the C++ model. A program linked with the model compared all 3,584 antenna PRBs of the case with its link files once, by hand, with no difference.
