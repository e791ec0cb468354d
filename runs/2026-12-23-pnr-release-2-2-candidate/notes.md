# Place and route of a release 2.2 candidate (not landed)

A candidate for release 2.2 was built on a branch from 56f0c99 with two changes: VERSION and USERCODE 0x00020200 (fallback 0x0002F200), and a register in the host unit on the flash window's receive byte before the register read path, which the byte had reached across the die on seed 2 of c230aa2 (6.03 ns on one net, ctl_clk 114.32 MHz). The host unit test passed (38 passed). `make full` ran from a clean clone of the branch until the four seeds had routed, and was then stopped.

| Seed | Router1 | word_clk | buf_clk | ctl_clk | sclk_r | Result |
|---|---|---|---|---|---|---|
| 1 (committed) | 1,029 s | 122.74 | 101.16 | 147.73 | 143.64 | misses word_clk by 0.013 ns |
| 2 | routed | 125.00 | 101.60 | 149.10 | 143.27 | meets every clock |
| 3 | not finished when stopped | | | | | |
| 4 | routed | 137.74 | 100.92 | 145.14 | 141.22 | meets every clock |

The flash window no longer sets ctl_clk on any routed seed (145.14 MHz at the least). The committed seed misses word_clk on framer 1's sequencer, from its group-count flag through the payload read decision (1.84 ns of logic, 6.31 ns of routing), a path that neither change touches. The sign-off rule needs the committed seed, so the candidate was not merged, and main stays at c230aa2's image (runs/2026-12-23-full-c230aa2) with the release 2.1 version values.
