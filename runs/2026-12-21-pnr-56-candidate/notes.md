# Place and route of the 56-PRB image, four seeds, before the release run

This was the first place and route of the image at 56 PRBs. The tree was commit 95b1ada with the word reset tree, the open multiplier control pins, the array's floorplan scope, the strobe flops at their pins and the new seed handling of `make full` applied as uncommitted changes. All of these were committed in 7e95873, together with the scheduler fix for M4, which this run does not have. It ran `make full` with the simulation stream left out (`SIM_STREAM=`), from 17:21 to 18:16.

| Seed | Routing | word_clk (122.88) | buf_clk (92.16) | ctl_clk (125) | sclk_r (122.88) | Hold | Result |
|---|---|---|---|---|---|---|---|
| 1 | 2,432 s | 120.67 (−0.153 ns) | 113.62 | 140.13 | 154.89 | 0 | misses word_clk |
| 2 | 1,070 s | 130.41 | 103.28 | 146.35 | 156.96 | 0 | met |
| 3 | 1,783 s | 124.70 | 96.17 | 152.44 | 142.19 | 0 | met |
| 4 | 1,545 s | 131.16 | 109.36 | 141.74 | 151.98 | 0 | met |

Every seed routed, against seed 4 of release 1.0, which never did. Seeds 2 to 4 meet every clock with no hold violation and pass the crossing check (closure.txt). The committed seed 1 misses word_clk by 0.153 ns, so the sign-off rule is not met by this run. Its worst path runs inside framer 1 from a `kind_s1` flop through seven LUT levels of the word select to `word_s2` (8.29 ns, 6.45 ns of it routing). The framer placed alone met 171.8 MHz at 51 PRBs, so this is a placement of seed 1, not a change of the framer's depth. The fallback image failed the crossing check on its strobe route (3.70 ns against 1.5 ns), because its place and route did not run the floorplan that puts those flops at their pins. Commit 8e63ef3 places the fallback with the pin flops, and the route is then 0.72 ns.

## Growth from 51 to 56 PRBs

Each unit was synthesized alone with `synth_ecp5 -nowidelut`, at 51 PRBs from commit 68ecbaf and at 56 from 0ecfd93. The whole image is the flattened `make synth` of each.

| Unit | PRBs | LUT4 | CCU2C | Flip-flops | LUT RAM | EBR | Multipliers |
|---|---|---|---|---|---|---|---|
| Symbol buffers and weight store | 51 | 7,556 | 18 | 8,511 | 0 | 120 | 0 |
| | 56 | 7,349 (−2.7%) | 18 | 8,511 | 0 | 120 | 0 |
| Precode array with 8 decompressors and 16 compressors | 51 | 11,602 | 2,490 | 23,359 | 0 | 0 | 96 |
| | 56 | 11,555 (−0.4%) | 2,490 | 23,359 | 0 | 0 | 96 |
| Four framers | 51 | 1,556 | 300 | 1,388 | 0 | 8 | 0 |
| | 56 | 1,552 | 300 | 1,392 (+0.3%) | 0 | 8 | 0 |
| Whole image | 51 | 31,525 | 3,944 | 44,209 | 205 | 147 | 96 |
| | 56 | 31,541 | 3,946 | 44,289 | 205 | 147 | 96 |

Each of the three grows by less than a tenth. The buffers shrink because the write-ready logic was removed in the same change. The framers gain one flop each for the fourteenth mute bit, and most of the 80 flops more in the whole image are the per-port oversize counter path. The placed image (seed 2) uses 42,738 LUT sites (51.1%), 44,310 flip-flops, 147 EBRs and 96 multipliers.

## Not checked

The simulation stream (coverage, netlist smoke test, four-state run, full-length run) was not part of this run.
