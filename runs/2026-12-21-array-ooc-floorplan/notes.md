# Precode array out of context with its floorplan

The array with its decompressors and compressors (`precode`) was timed alone against 164 MHz, a third above `word_clk`, with the multiplier zones and zone copies of the image's floorplan. Until now its out-of-context run had no floorplan, so the zone copies, which only make sense beside their multipliers, were placed anywhere (runs/2026-12-21-ooc-zone-copies).

`constraints/floorplan.py` now has a scope. With `FLOORPLAN_SCOPE=array` it fixes the 96 multipliers and the 672 copy flops by the same names as in the image and skips the block RAMs and pins, which the array alone does not have, and it stops if it finds a block RAM. `make -C tb/array pnr` runs it with `--placer static`, as the image does. The netlist is the RTL of the release (23,359 flip-flops, 96 multipliers), synthesized by `make -C tb/array synth`, and nextpnr-ecp5 0.11.1 ran on one thread.

| Placement | Seed | clk (164 MHz aim) | Worst path |
|---|---|---|---|
| no floorplan, default placer (the old `pnr` target) | 1 | 147.23 MHz, fails | compressor drain flag to its link output, 5.47 ns route from (86,42) to (4,2) |
| zones, default placer | 1 | 148.96 MHz, fails | scaling stage of subcarrier 1, 5.42 ns of routing |
| zones, static placer | 1 | 172.83 MHz | scaling stage of subcarrier 2, 5.79 ns, 4.49 ns of it routing |
| zones, static placer | 2 | 178.95 MHz | scaling stage of subcarrier 0, 4.29 ns of routing |
| zones, static placer | 3 | 165.04 MHz | `back_half` to the enable of a zone copy, 2.77 ns from (47,69) to (62,33) |
| zones, static placer (`make -C tb/array pnr SEED=4`) | 4 | 172.89 MHz | the same enable, 2.50 ns from (41,64) to (56,33) |

With its floorplan the array meets 164 MHz on all four seeds, so the aim of the release is met. Seed 3 keeps only 0.04 ns. Its worst path is the one enable that every zone copy reads, which the placer cannot keep near all four zones at once.

Seeds 1 to 3 of the static placer ran through `make full` with `TOP=precode` as part of runs/2026-12-21-flow-seed-timeout (closure.txt there), seed 4 through the `pnr` target.

The head at 56 PRBs, whose multiplier constants arrive as two ports that stay undriven out of context (runs/2026-12-21-pnr-dsp-constants), reached 173.28 MHz on seed 1 and 167.62 MHz on seed 2 with `make -C tb/array pnr`.

## Not checked

- Paths through the array's ports are not timed out of context.
- The scope check was seen to stop a pack of the whole image with `FLOORPLAN_SCOPE=array` (`block RAMs (u_host.u_host.u_snapshot.shadow.0.0)`) and with an unknown scope, and to leave the placement of the whole image unchanged without the variable.
