# Run records

We keep one folder here for every run that decided something, failed runs too. The folder is named `<date>-<name>`, with the date as YYYY-MM-DD and a short name for the purpose, and it holds the short reports the run produced and a note written by whoever ran it. Logs, netlists, bitstreams and flash images stay in `build/` and are never committed.

## What the flow writes

`make full` runs every full-size stage and then copies its short reports into `runs/<date>-full`. Set `FULL_NAME` to choose another name, or `RUN_DIR` to choose the folder outright.

| File | Content |
|---|---|
| `summary.txt` | one line per stage with its result and run time |
| `seed<N>-timing.txt` | clocks, utilisation, worst paths and hold for seed N, with the key lines of the nextpnr log |
| `closure.txt` | the four seeds side by side and the sign-off rule's verdict |
| `crossings.txt` | every clock crossing of the committed seed, grouped, with its worst routed delay and bound |
| `placement.png`, `placement.txt` | placement of the committed seed coloured by top-level block, and its colour key |
| `coverage.txt` | line coverage of `rtl/` per file over the CI case list |
| `long.txt` | rates of the full-length run against the specification's, with the testbench verdict |
| `long_38.txt` | the same for the full-length run at 38 PRBs |
| `resources.txt` | LUTs, flip-flops, EBRs and multipliers of the image, `buf_ctl`, the array and the framers against release 2.0 |
| `smoke.txt` | verdict of the testbench on the synthesized netlist |
| `xcheck.txt` | verdict of the four-state run |
| `fallback-timing.txt` | timing of the fallback image |
| `flash.txt` | layout of the dual-boot flash image |
| `flash_content.txt` | each region of the flash image against the unpacked configuration of its bitstream |

A stage that did not run leaves no file, and `summary.txt` says why it failed.

## The note

Add `notes.md` by hand. A few short paragraphs are enough:

- what the run was for, and the commit it was made from;
- the cause of any failure and the fix that followed, with the lines from the reports that show it;
- a before-and-after table when a change was measured (for example Fmax per clock, or LUTs and EBRs);
- what failed, was skipped or was left unchecked, and why.

A later run that confirms a fix gets its own folder and refers to the earlier one by its folder name.
