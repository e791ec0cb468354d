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

- The weight store testbench checks 10,184 reads under Icarus and 10,191 under Verilator, before and after this change. It draws page and group in one call (`load(below(4), below(NGROUP_MAX))`) and steps its sequence on rising edges. Drawing the group in a statement of its own, in a scratch copy, left the counts as they were, and the difference was not traced further here. It is traced under *Weight store testbench* below.
- While the clocks run free, a falling edge of `buf_clk` can coincide with a rising edge of `word_clk`, where the read driver runs. The sequence sets the read mode on such a falling edge after each list run, so the order is not fixed by construction there. The dumps of this run show no effect.
- The CI step runs the testbenches under Verilator only. `make -C tests/buf icarus` was run by hand.

## Weight store testbench

We traced `tests/buf/weight_store_tb.sv` the same way, with Verilator 5.046 and Icarus Verilog 13.0 and without changing the RTL. A scratch copy wrote the DUT ports, the row write, pick and seen registers and the testbench state on every edge of either clock, and every generator value with its time. The dump uses `$fstrobe` from an `always` block on the two clocks. A first version sampled 1 ps after each edge instead, and that delay changed Verilator's result. It lost a `word_clk` rising edge that came 1 ps after a `buf_clk` edge, because Verilator 5.046 does not wake an `always @(posedge b)` when `b` rises in a time step where another process resumes from a delay. A small test shows the same. The testbench itself has no delay that ends on a clock edge.

### Cause

The first edge whose inputs differ is edge 15 (81,375 ps), where the sequence draws its first section. `load(below(4), below(NGROUP_MAX))` took the same two values in both simulators, but page 3 and group 4 under Icarus and page 0 and group 13 under Verilator. Every section went to a different place, and the random reads of the current section's rows followed:

```
icarus    15 81375 | v0 p0 g0          | en0 row847 | draws 445
verilator 15 81375 | v0 p0 g0          | en0 row223 | draws 445
icarus    17 92225 | v1 p3 g4  a0 l0   | en1 row238 | draws 449
verilator 17 92225 | v1 p0 g13 a0 l0   | en1 row238 | draws 449
```

With the group drawn first in a statement of its own, the dumps matched on the first 15,355 edges, which reach about 2,300 edges into the free-running traffic (it starts at edge 13,065). There the next section was built one `buf_clk` cycle apart:

```
icarus    draw 32078 at 76204975 ps
verilator draw 32078 at 76215825 ps
```

The last beat of the section before it was accepted at 76,161,575 ps. The sequence waits for `beat_next` to reach 128 on the same rising edge at which the driver counts the beat. Under Icarus the driver ran first on that edge, so the sequence left its loop there, while Verilator ran the sequence first and waited one more edge. On the earlier edges of this kind the two simulators had made the same choice. The same race decided where each section started (`beat_next = 0` after `@(posedge buf_clk)`) and when `read_mode` changed, and there the two simulators happened to agree.

### Fix

The fix is in `tests/buf/weight_store_tb.sv` only:

- Page and group are drawn in statements of their own, the group first, which is the order Verilator used. The three `load` calls draw this way.
- The sequence steps on falling edges of `buf_clk` (and of `word_clk` where it counts `word_clk` cycles while the clocks run free). A step at a falling edge acts before the drivers at the next rising edge, as the sequence did under Verilator, so the lockstep stimulus is unchanged. The resets keep their offsets from the rising edge.
- While the clocks run free, `read_mode` is cleared on a falling edge of `word_clk`, because a falling edge of `buf_clk` can meet a rising edge of `word_clk`. The case left open above for the symbol buffers therefore cannot arise in this testbench.

After the fix the dumps of both simulators are the same on all 29,012 clock edges, in the DUT ports and registers and in the testbench state, and the generator values are drawn in the same order at the same times. The RTL therefore plays no part. Against a dump of the old testbench under Verilator, the DUT inputs are the same on the first 13,064 edges, which is the whole lockstep part. The free-running part moved. The old sequence cleared `lockstep` on a falling edge and started the first section on the next rising edge, while the new one waits for the next falling edge, so that section now starts one `buf_clk` cycle later. The read mode there also changes on `word_clk` edges now. The counts with the default seed are unchanged, and with `+seed=2` Verilator checks one read more.

| Figure | Verilator before | Icarus before | Verilator after | Icarus after |
|---|---|---|---|---|
| Sections loaded | 43 | 43 | 43 | 43 |
| Reads checked | 10,191 | 10,184 | 10,191 | 10,191 |
| Reads checked, `+seed=2` | 10,227 | 10,215 | 10,228 | 10,228 |
| Reads checked, `+seed=7` | 10,261 | 10,252 | 10,261 | 10,261 |

With `+seed=2` and `+seed=7` the dumps of the two simulators are also the same on every edge.

### Checks run

| Check | Command | Result |
|---|---|---|
| CI row `unit_buffers` | `tests/unit/buffers.sh` | pass, 56 s (lint, both testbenches under Verilator, slice mux) |
| Both testbenches, Icarus | `make -C tests/buf icarus` | pass, 80 s, 29,407 and 10,191 reads checked |
| d - c swapped in a copy of `weight_store` | both simulators | fails with 4,321 errors in each, the first at 254,975 ps |
| `load_done` one cycle early in a copy of `weight_store` | both simulators | fails with 86 errors in each, the first at 1,491,875 ps |

The CI row was run directly, not through `scripts/faults.py`, and the planted-fault stage of CI was not run. No seeds other than the default, 2 and 7 were compared.
