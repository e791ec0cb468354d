# Buffer testbench rates under Icarus and Verilator

The symbol buffer testbench passed under both simulators but gave different rates for the header and random patterns. These runs traced the difference on the working tree at commit a898e5d, with Verilator 5.046 and Icarus Verilog 13.0. A scratch copy of `tests/buf/sym_buffers_tb.sv` wrote every `buf_clk` edge to a file (the DUT inputs, the 32 bank grants, `source_valid` and `last_port`, and the testbench's own control state), together with every port list as built and every value of the random generator. The RTL was not changed.

## Cause

The first edge whose DUT inputs differ is edge 84 (905,975 ps), the first cycle of the random list with addresses beyond the stored range. All four ports offer different writes there, and the grants follow them:

```
icarus    84 905975 v=1111 l=6a3 a=1aea325ba3e5e be=b8a2 | grant=00000000000000200180004000000000
verilator 84 905975 v=1111 l=ec9 a=31586e2b955c2 be=e2a0 | grant=80000000000000000004000001000000
```

Port 0 offers layer 3, address 7774 under Icarus and layer 1, address 5570 under Verilator. The generator gave the same sequence of values in both simulators, but the builders drew several values inside one call (`add(p, below(NLAYER), low + below(high - low), 4'(random64()), random_word())`, and the tag and exponent of a header lane). Icarus evaluates call arguments left to right and Verilator right to left, so the same values went to different fields. The header pattern has fixed addresses, but it starts from the round-robin state left by the random traffic before it, and that state differed (`last_port` of layer 2 was 0x1e under Icarus and 0xa9 under Verilator). The DUT's grants matched its inputs on every edge, so the RTL plays no part.

With the draws fixed, the inputs still differed from edge 17,757 (192,658,025 ps), the first cycle of the free-running traffic. There Verilator's ports offered writes one edge earlier than Icarus's (`v=1110` against `v=0000`). `run_lists` set `ports_on` after `@(posedge buf_clk)`, the same event that wakes the port driver, and the two simulators ran the two processes in a different order. In lockstep Icarus even ran the sequence in the middle of the driver's activation: at edge 9 the driver read `ports_on` as 0 in its first statement and as 1 in its port loop. This race did not change any rate, but the final read count differed (29,411 against 29,407).

A third fault showed up only in an instrumented Icarus run, which failed with `ERROR 8 ports accepted in the first cycle after reset`. Icarus 13 can return a wrong `$countones` for an expression argument. In a ten-line test, `$countones(a & b)` with both at 4'hF returned 14, and 6 when evaluated again. The check of the first cycle after a buffer reset used `$countones(wr_valid & wr_ready)`, so under Icarus it could fail or pass by chance.

## Fix

The fix is in `tests/buf/sym_buffers_tb.sv` only:

- Every random value is drawn in a statement of its own. The builders draw in the order Verilator used (data, lane enables, address, layer, and the exponent before the tag), so Verilator's port lists and its figures are unchanged.
- The sequence steps on falling edges of `buf_clk` (and of `word_clk` while the clocks run free), so it no longer changes `ports_on`, the counters or the read mode on the edge that wakes their driver, apart from the case under *Not done*. The reset injections keep their offsets from the rising edge. Because the sequence now reaches them half a cycle earlier, the two mid-traffic resets land one `buf_clk` cycle earlier in the traffic than before.
- The ports are counted in a loop instead of with `$countones`.

After the fix the dumps of both simulators are the same on all 27,875 `buf_clk` edges, in the DUT inputs, the grants, the arbiter state and the testbench state, and the port lists and generator values are the same.

| Figure | Verilator before | Icarus before | Verilator after | Icarus after |
|---|---|---|---|---|
| One layer with headers, words per cycle | 3.087 | 3.111 | 3.087 | 3.087 |
| Same, all four ports busy | 3.113 | 3.217 | 3.113 | 3.113 |
| Random layer and address, words per cycle | 3.786 | 3.775 | 3.786 | 3.786 |
| Same, all four ports busy | 3.809 | 3.789 | 3.809 | 3.809 |
| Reads checked in lockstep random traffic | 3,100 | 3,125 | 3,100 | 3,100 |
| Reads checked in all | 29,407 | 29,404 | 29,407 | 29,407 |

The other three patterns gave the same figures before and after (3.862, 1.000 and 4.000). With `+seed=2` and `+seed=7` the two simulators also print the same lines, with the header pattern at 3.111 and 3.187 and random traffic at 3.782 and 3.821. The header figure therefore depends on the seed through the round-robin state that the earlier traffic leaves.

## Checks run

| Check | Command | Result |
|---|---|---|
| CI row `unit_buffers` | `python3 scripts/faults.py record ... tests/unit/buffers.sh` | pass, 60 s (lint, both testbenches under Verilator, slice mux) |
| Both testbenches, Icarus | `make -C tests/buf icarus` | pass, 75 s and 95 s in two runs |
| Reversed round-robin order planted in a copy of `sym_buffers` | both simulators | fails with 1,108 errors in each, the first at 547,925 ps |

## Not done

- The weight store testbench checks 10,184 reads under Icarus and 10,191 under Verilator, before and after this change. It draws page and group in one call (`load(below(4), below(NGROUP_MAX))`) and steps its sequence on rising edges. Drawing the group in a statement of its own, in a scratch copy, left the counts as they were, and the difference was not traced further.
- While the clocks run free, a falling edge of `buf_clk` can coincide with a rising edge of `word_clk`, where the read driver runs. The sequence sets the read mode on such a falling edge after each list run, so the order is not fixed by construction there. The dumps of this run show no effect.
- The CI step runs the testbenches under Verilator only. `make -C tests/buf icarus` was run by hand.
