# A seed that times out in make full

In `make full` a seed whose nextpnr failed, crashed or was stopped at its time-out was started again by every later stage. The stamp of a seed's place and route named `report.json` and `routed.json` as its outputs. A run that ends without them leaves the stamp out of date, and `full-timing`, `full-selftest`, `full-bit` and `full-flash` reach that stamp through `full-pnr` or `pnr.done`, so each of them began the seed from scratch. This is why the release run (runs/2026-12-21-full-a2dc4b4) was finished by hand.

The stamp now names the exit code as its output (`nextpnr.rc`, and `synth.rc` for synthesis). A run that fails still writes it, so the later stages find the seed done and judge it. The checks of a seed without reports run and fail, and the checks of the other seeds go on (`make -k`). `flow/closure.sh` names each unfinished run with its exit code, 124 for the flow's time-out, and with the arcs left in the router's last progress line. `PNR_TIMEOUT_<n>` gives seed n a time-out of its own, and it is part of that seed's stamp.

## Runs

Both runs placed the precode array out of context, which takes about five minutes a seed, with `clk` constrained to 164 MHz. The old flow has no time-out per seed, so its run had seed 4 alone with a 240-s time-out for every seed.

```
make full TOP=precode LPF= FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 164" CLOCK_LIST=<clk 163.84> \
  SEED=4 SEEDS=4 PNR_TIMEOUT=240 SIM_STREAM= BUILD=...                         # flow before the change
FLOORPLAN_SCOPE=array make full TOP=precode LPF= PNR_OPTIONS="--out-of-context --freq 164" \
  CLOCK_LIST=<clk 163.84> SEEDS="1 2 3 4" PNR_JOBS=2 PNR_TIMEOUT_4=240 SIM_STREAM= BUILD=...   # this flow
```

| | Before | After |
|---|---|---|
| nextpnr runs of seed 4 | 5 (full-pnr, full-timing, full-selftest, full-bit, full-flash) | 1 |
| `full-timing` | 241 s, fails on `stamp: input .../seed4/report.json is missing` | 1 s, seed 4 reported as `FAIL(124)` |
| Whole run | 1,250 s for one seed | 645 s for four seeds |

From summary.txt and closure.txt of the second run:

```
PASS full-pnr (590 s)
PASS full-timing (1 s)
FAIL full-selftest (19 s)
4      FAIL(124) FAIL(1)  FAIL(1)    FAIL(1)    -
seed 4: nextpnr stopped at its time-out (exit code 124), 57865 arcs left to route
PASS: the committed seed 1 and 2 of the other seeds meet timing
```

## Not checked

- The simulation stream was left out (`SIM_STREAM` empty), so only the place-and-route stages ran.
- `full-bit`, `full-fallback` and `full-flash` fail on an out-of-context unit, which has no bitstream and no `FALLBACK` parameter. They ran and are listed in summary.txt.
- Two self-test faults are not caught here (`crossing_without_bound`, `garbled_delay_line`), because the array alone has no clock crossing.
- A crash other than the time-out was not tried.
