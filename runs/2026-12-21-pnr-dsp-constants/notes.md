# Seed 4's stuck arcs: constant nets into the multiplier control pins

In the release run seed 4's router1 did not finish (76 arcs left after 7,478 s), and a later clean-clone run stopped at the 10,800-s time-out with 69 left. We ran seed 4 of commit a2dc4b4 again with the flow's own nextpnr command, once as it stands and once with `--debug-router` streamed through a filter that keeps the ordinary log and counts the arcs that the router routes in each window, per net and per sink (now `scripts/route_debug.py`). The placement and the router's decisions do not depend on the debug output, and both runs went the same way, with 190 arcs left at 3,352 s of routing. The plain run had 76 left at 3,937 s and 149 at 6,261 s, where we stopped it.

In the last 20,000 arcs before that, one net took a quarter of the work. Its sinks are the control pins of the multipliers:

```
    4948 $PACKER_GND_NET
     549 g_data_path.u_data_path.g_framer[0].framer_rst_n_LUT4_D_Z
     211 $PACKER_VCC_NET
      56 X50/Y58/JRST0_MULT18
      55 X54/Y58/JRST0_MULT18
      50 X22/Y58/JRST0_MULT18
```

`mult18` tied 14 control inputs of every MULT18X18D to constants (CLK1 to CLK3, CE0 and CE2 to CE3, RST0 to RST3, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB). nextpnr's packer leaves the data inputs of a DSP to the block's own tie-offs, but it connects the clock, enable, reset, sign and source inputs to its one constant-0 or constant-1 LUT, so each becomes an arc routed from that LUT across the die: 1,344 arcs, all with no timing weight, so they are routed last and ripped up first. Each of these pins has exactly one wire into it from a CIB control wire of a neighbouring column (`X50/Y58/JRST0_MULT18` only from `X52/Y58/JLSR0`), and that wire is reached from eight short H02 and four V00 wires besides the global branches, the same wires that carry the zone's A and B operands (listed with nextpnr's Python API). The same placement, routed again with a different random sequence, finished in 1,564 s, and its last arcs were again GND and VCC arcs, so the tail is a matter of luck on every seed.

## Fix

- The eight inputs that no register of the block selects (CLK1 to CLK3, CE2, CE3, RST1 to RST3) are left open, as SRIA and SRIB already were.
- The six that must hold a value come from two global buffers, DCCA `u_mult_high` and `u_mult_low` in `dlrp_data_path`, with tied inputs. A global net reaches the CIB control wires through the clock branches, so these arcs use no fabric wire at all. The buffers sit outside `precode`, because nextpnr 0.11.1 asserts in router1 (`router1.cc:445`) on a DCCA out of context, and the array's own out-of-context run leaves the two ports undriven.
- The crossing rules list the 576 pins fed by the buffers as untimed, like the PLL lock.

## Runs

The runs are `make full` with the simulation stream left out (`SIM_STREAM=`), or the flow's nextpnr command for one seed, each in a copy of the tree named. The last four rows are the reports in this folder.

| Tree | Seed | Routing | word_clk | Result |
|---|---|---|---|---|
| a2dc4b4 | 4 | stopped at 6,261 s, 149 arcs left | | never finishes |
| a2dc4b4, unused pins open | 4 | 1,627 s | 124.08 | every clock met |
| 51 PRBs, unused pins open, word reset tree, strobe flops at pins | 1 | stopped at 4,089 s, 165 arcs left | | |
| | 2 | stopped at 3,590 s, 28 arcs left | | |
| | 3 | stopped at 3,975 s, 186 arcs left | | |
| | 4 | 1,586 s | 135.76 | every clock met |
| as above, constants from global buffers | 1 | 1,874 s | 119.29 (−0.249 ns) | misses word_clk |
| | 2 | 1,774 s | 123.62 | every clock met |
| | 3 | 1,489 s | 124.41 | every clock met |
| | 4 | 2,041 s | 132.35 | every clock met |
| 56 PRBs (the head), constants from global buffers | 1 | 1,549 s | 134.90 | every clock met |
| | 2 | 1,911 s | 120.54 (−0.162 ns) | misses word_clk |
| | 3 | 1,505 s | 124.46 | every clock met |
| | 4 | 1,808 s | 140.53 | every clock met |

With the unused pins open, seed 4 routed, and so did the four seeds of the first 56-PRB place and route (runs/2026-12-21-pnr-56-candidate), but seeds 1 to 3 of the 51-PRB tree sat in the same kind of tail, up to 1,143 s per 1,000 arcs. A `--debug-router` run of its seed 3 again had `$PACKER_GND_NET` on top (246 of 2,000 arcs), into JRST0 and JSOURCEB. With the constants on global buffers no seed had a tail, and the longest took 2,041 s of routing, against the flow's 10,800 s.

Seed 1 of the 51-PRB tree with the buffers missed word_clk on the saturation stage of `scale_sat` (subcarrier 2, `fine[32]` to `result[10]`, 8.38 ns with 6.73 ns of routing, from column 13 to 55). Seed 2 of the 56-PRB head misses word_clk on the same kind of path, the saturation stage of subcarrier 3 (seed2-timing.txt). We tried moving the range check of the saturation one stage earlier, which is equal in logic (a SAT proof of the stage and 4 million random vectors against the old module), but synthesis merges the eight lanes' shift registers, and the new mask became one carry chain that fed every lane across the die: word_clk fell to 85.70 and 116.95 MHz on seeds 2 and 3. That change was dropped.

With the global buffers on the 56-PRB head the committed seed and seeds 3 and 4 meet every clock with no hold violation, every crossing is within its bound on all four seeds (the 576 buffer endpoints untimed), and the sign-off rule passes (closure.txt).

## Not checked

- Router2 was not tried again.
- The debug run was made on seed 4 of a2dc4b4 and seed 3 of the 51-PRB tree with open pins only. The tails of the other stopped seeds are taken to be the same.
- Timing of the DCCA outputs themselves is not reported by nextpnr. They carry constants, so only their routability matters.
