# Decompressor zone copies without staging registers (not taken)

This attempt gave each subcarrier zone its own copy of a layer's two mantissas and exponent, fixed by the floorplan beside the zone, and fed the shift and pair sum behind the copy straight into the multipliers' B registers, dropping the staging registers so that the array's latency stayed at 236 word clocks. It was timed with the array's own out-of-context flow (`tb/array` synth and pnr, 164 MHz aim, default seed) and once in the whole image.

| Run | Result |
|---|---|
| Array out of context, RTL of 3defebb | 156.91 MHz. Worst path from the word register through the pair sum and shift into a staging register, 6.37 ns, 4.57 ns of it routing |
| Array out of context, zone copies without staging | 119.75 MHz. Worst path from a zone copy (2,33) through the pair sum and shift to the B6 input of a multiplier at (96,34), 8.35 ns, 4.24 ns on the last route |
| Whole image, seed 1 | stopped after 5,959 s of routing with 241 arcs left, placer estimate 90.9 MHz for word_clk |

Without a register between the shift and the multiplier pin, nothing keeps that logic beside its multiplier, and the out-of-context run, which has no floorplan, put it across the die. The change was not committed. Commit a2dc4b4 keeps the zone copies and puts the staging registers back behind the shift, at the cost of one word clock of latency (237), so that every long route ends on a flop.

The unit tests, full_rate and late_last_group passed with this version, and the packed netlist took the 672 copy flops into the floorplan.
