# Forward move close behind the write: before and after

A forward `OUTPUT_OFFSET` move that steps over a symbol leaves that symbol's groups ahead of the next marker's groups in every framer buffer. Up to 5172f0e the framer dropped them through its head, one data group per about five word clocks, from the cycle in which it saw the move, and links 2 and 3 see it one time copy later. When the first marker under the new value came close behind the write, group 0 of its symbol still found a stale entry at the head at its group word and went out muted, although its complete data waited behind that entry.

In 63fc7f5 and 12e3472 the framer's write side records the first tag of each symbol with its entry and tag count and passes the record to the read side through a small crossing FIFO. The read side jumps its head to the expected symbol's first tag in one step, takes the record as its probe, and counts the passed groups as `STALE` from the tag counts. The expected symbol now also follows the time copy from the decision of a frame's last group on.

## Cases

Both cases were written for this change (`tb/make_cases.py`), put the first new marker 16.05 ticks after the end of the write, and were run on the testbench build of each commit.

| Case | Carrier | Groups held before the move | Stepped over | 5172f0e | 63fc7f5 |
|---|---|---|---|---|---|
| `tb_time_offset_close` | 16 PRBs, 4 groups | 9 (S+1, S+2, one of S+3) | S+1, 4 groups | FAIL 12 | PASS |
| `tb_time_offset_close_full` | 4 PRBs, 1 group | 9, buffer full (S+1 to S+9) | S+1 to S+7, 7 groups | FAIL 12 | PASS |

The last column is 63fc7f5; both cases also pass on 12e3472, in CI on a clean clone.

On 5172f0e each case failed the same way on every link: group 0 of the first new symbol muted, `MUTED_FRAMER` 1, and `STALE` one above the stepped-over groups, because the muted group's entry was dropped afterwards.

```
281609.251 ns  FAIL  link 0 frame 37 slot 1 symbol 5 word 4 is 8000, expected 0000
281609.251 ns  FAIL  link 2 frame 37 slot 1 symbol 5 word 4 is 8000, expected 0000
352339.000 ns  FAIL  spi read 3112 reads 00000001 status 00, expected 00000000 status 00
359689.000 ns  FAIL  spi read 3113 reads 00000005 status 00, expected 00000004 status 00
FAIL 12
```

```
270597.353 ns  FAIL  link 0 frame 37 slot 1 symbol 11 word 4 is 8000, expected 0000
345798.000 ns  FAIL  spi read 3113 reads 00000008 status 00, expected 00000007 status 00
FAIL 12
```

On 63fc7f5 both pass, with `STALE` 4 and 7 and `MUTED_FRAMER` 0 on every link.

## Framer alone

The first form of the change loaded the head registers from the block RAM output or from the jump record, and the read clock fell to 157.23 and 160.10 MHz out of context (seeds 1 and 2, aim 164 MHz). The worst path ran from the EBR's data output (4.26 ns clock to output) through that choice. The probed tag is now registered once before the head registers, which costs one cycle per probe and none on a jump. The test that the record lies between the head and the synchronized write pointer first compared two subtractions, a carry chain into a carry chain (165.78 MHz on seed 2), and now judges the two distances side by side.

| Form | rd_clk, seeds 1 / 2 / 3 (MHz) |
|---|---|
| 5172f0e | 176.40 / 174.06 / - |
| head loaded from EBR or record | 157.23 / 160.10 / - |
| probed tag registered (63fc7f5) | 169.61 / 173.40 / 173.76 |
| table read with the marker's symbol at a frame start, chained compare | 174.73 / 165.78 / 174.00 |
| distances side by side (12e3472) | 173.49 / 173.91 / 174.22 |

The write clock meets 221.0, 212.5 and 207.1 MHz on 12e3472. Its synthesis has 907 LUT4, 146 CCU2C, 651 flip-flops, 18 DPR16X4 and 2 DP16KD per framer, against 448 LUT4, 94 CCU2C and 400 flip-flops on 62baac2 (`tb/link/ooc.sh` flow, nextpnr-ecp5 `--out-of-context --freq 164`).

## Runs that failed on the way

- CI on a clean clone of 6976ab8: 86 passed, 1 failed. The four-state run did not build, because Icarus 13 rejects the named assignment pattern that wrote the run record. 218cece writes it as a concatenation, and the four-state run passes.
- The link unit test's close-move runs (rule 6) on 218cece failed on link 2 at the last four writes that both links mark, where the time copy brings the move with the frame start. The run table was read with the time copy's symbol, which at a frame start names the symbol after the marker's, so the record missed for a cycle and a slow drop went first. 12e3472 reads the table with the marker's own symbol at a frame start, and every rule-6 run passes.
- `make full` was started on 6976ab8 and on 218cece and stopped after synthesis and part of place and route, each for the fault above. The signed-off run is on the commit after them.

## Not checked here

The full image's timing is in the run record of the `make full` that followed. The margin at the specification's limit is in runs/2026-12-23-close-move-sweep.
