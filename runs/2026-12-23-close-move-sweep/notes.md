# Close forward moves at the limit of the output timing

The specification binds every marker due at least 16 ticks after the end of an `OUTPUT_OFFSET` write to the new value. We ran the two close-move cases of the top-level testbench again with the gap from the end of the write to the first new marker set between 16.02 and 16.90 ticks, so the write falls at every phase of the tick in which it reaches the word domain, and measured how early each framer had its group 0 ready.

`sweep.py` writes the 16 cases (`python3 runs/2026-12-23-close-move-sweep/sweep.py DIR`) with the functions of `tb/make_cases.py`: eight at 16 PRBs with four groups stepped over (as `tb_time_offset_close`), four at 4 PRBs with the buffers full and seven groups stepped over (as `tb_time_offset_close_full`), and four of them again with `sclk_r` at 180°. They ran on the top-level testbench with a copy of the framer of 12e3472 that adds `$display` lines for the retarget, the jump, the frame start, the first cycle of a matching head and the decision of group 0. The RTL is otherwise unchanged.

## Results

All 16 cases pass, with group 0 taken with its data on all four links. Times are in word clocks.

| Gap (ticks) | Cases | Conversion to frame start | Link 0: move seen before start | Link 0: group ready before decision | Link 2: move seen before start | Link 2: group ready before decision |
|---|---|---|---|---|---|---|
| 16.02 to 16.27 | `sw_g4_0`, `sw_g4_1`, `sw_full_0`, `sw_full_1`, `sw_g4_p1_0`, `sw_full_p1_0` | 14 | 11 | 12 | 6 | 7 |
| 16.27 to 16.90 | `sw_g4_2` to `sw_g4_7`, `sw_full_2`, `sw_full_3`, `sw_g4_p1_1`, `sw_full_p1_1` | 18 | 15 | 16 | 10 | 11 |

Landing and marker both sit on the tick grid, so the margin moves in steps of one tick (four word clocks). Within the bound the worst case found is link 2 seeing the move six word clocks before its frame start, which leaves seven word clocks between a ready group 0 and its decision. In every case the jump came two word clocks after the framer saw the move and the group was ready two word clocks after the jump.

## Not covered

The ppm offsets and the SPI phase were those of the two cases, so a write that reaches the word domain a cycle later through synchronizer metastability was not tried. That would cost at most one tick of margin, leaving three word clocks on link 2, and the link unit test's close-move runs (rule 6) show that a move landing with the marker itself still gets its group 0 out.
