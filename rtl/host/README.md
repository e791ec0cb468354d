# Host block

The host block gives the host processor its SPI registers in three clock domains, keeps the event counters of the buffer and word domains, watches the radio reference, and holds the DOMAIN_RESET bits that reset_ctl turns into resets. The top level instantiates `host_unit`, `reset_ctl` and `clock_tree` side by side. What the host sees (the SPI protocol and the register map) is defined in the interface note, sections "Host SPI" and "Register map". This note covers what that leaves open.

| Module | Clock | Content |
|---|---|---|
| `host_unit` | all | wrapper of the modules below |
| `host_if` | ctl_clk, far clocks | SPI slave, access sequencer, one `far_port` per far domain, `snapshot` |
| `host_spi` | ctl_clk | pin sampling, framing, MISO |
| `far_port` | ctl_clk and one far clock | a `cdc_handshake` each way for register accesses and for counter captures, the far-side answer hold |
| `snapshot` | ctl_clk | capture requests, counter copy into the 512-word shadow EBR |
| `reg_ctl` | ctl_clk | control-domain registers, STATUS, interrupt |
| `reg_buf`, `reg_word` | buf_clk, word_clk | far registers, `event_counters` |
| `ref_monitor` | ctl_clk, reference pad | REF_FREQ, present and lost |
| `flash_window` | ctl_clk | FLASH_CONTROL and FLASH_DATA shifter, USRMCLK |
| `reset_ctl` | every clock | all domain resets |
| `clock_tree` (rtl/top/clocking.sv) | | PLLs, edge clocks, dividers |

## Register access

The SPI pins are sampled on ctl_clk through two-flop synchronizers, because the bottom banks have no clock pins. A read is handed to the sequencer after its last address bit, and its answer must be ready at the last dummy bit, eight SPI clocks later. MISO moves after each rising edge that we detect, not on the falling edge, so the host has most of an SPI period of setup. MISO is driven only while the `host_cs_n` pin is low, taken straight from the pin.

The sequencer serves one access at a time, SPI ahead of the snapshot.

- Control registers answer three control clocks after the sequencer takes the access, and the shadow four.
- A far access goes through its domain's `far_port`. We measured 78 ns on average and 88 ns at most in simulation, against 800 ns between the last address bit and the last dummy bit at 10 MHz.
- A far access to a domain that is in reset, as seen on ctl_clk, is answered at once with 0xDEADDEAD and status bit 0. A far reset that arrives while the access is open ends it the same way.
- A far access that is not answered within 64 control clocks (`ANSWER_CYCLES`) ends with 0xDEADDEAD and status bit 1. If its request had already crossed, the domain is marked stale, and the next access there waits until the late answer has come back and been dropped. This is what keeps a late answer from being taken as the next read's.
- A write that is not carried out, in reset or unanswered, sets ACCESS_ERROR. A write that times out after its request crossed can still land when the domain's clock returns.
- A read that the host gives up (CS rises, or the deadline passes) still runs to its end in the sequencer, and its answer is dropped by the SPI side. Every access ends within 64 control clocks, long before the next transaction can send a read.

`far_port` watches the far reset through a `reset_sync` and a `cdc_sync` on ctl_clk, so a far reset of any length is seen, and its end is seen five control clocks late. Both handshakes and the far-side answer hold are cleared by either side's reset. An access in the first cycles after a far reset ends either finds the domain still in reset and is refused, or waits for the handshake to come up and is carried out.

## Registers that the interface leaves open

- WINDOW_DEPTH saturates at 14 when written, so it reads back as the depth in use.
- DEADLINE_TRIM keeps 16 bits, and bits 31 to 16 read as copies of bit 15.
- A host write to FRAME_LOAD in the same cycle as the load wins over the hardware clearing the arm bit.
- A write to FLASH_DATA while the shifter is busy is dropped.
- STATUS bits 13 to 8 come from the domain resets synchronized into ctl_clk.
- Register bits that the map does not define read as zero and ignore writes.

## Counters

Each domain keeps its counters in distributed RAM (44 words in the buffer domain, 17 in the word domain). Every counter also has a few flops (6 bits and 5 bits) that count its events and wrap. A scan visits one counter per cycle, adds the events since its last visit to the RAM word, and saturates at 0xFFFFFFFF. A read therefore lags the events by at most one scan and three cycles, about 50 buffer clocks or 20 word clocks. Every register request takes the RAM port for a cycle. A counter can take one event in every cycle without loss as long as requests are at least four cycles apart, which the handshake guarantees. COUNTER_CLEAR and a domain reset mark every word as zero until the scan next writes it. A clear takes effect one cycle after its request, or after a capture pass that is in progress.

## Snapshot

A write of 1 to SNAPSHOT runs in three steps, and STATUS bit 5 stays set until the last one ends.

1. **Capture.** `snapshot` raises the capture request of both `far_port`s in the same control clock cycle. Each goes through a `cdc_handshake` of its own (`u_capture`), so an open register access does not hold it up. The request carries a two-bit tag, one more than the last one sent to that domain. On the far side the pulse reaches `event_counters`, which copies every low count into a frozen set of flops on that edge, and `far_port` keeps the tag from the same edge.
2. **Pass.** The next N takes of the scan visit every RAM word once. Beside the normal update, each computes the RAM count plus the frozen low count less the low count of the last visit, which is the count at the capture edge, and writes it into a snapshot bank of N × 32 bits in distributed RAM. The live words go on being updated, so no event is lost. The pass ends N + 4 cycles after the capture, plus one cycle for each register request in between, and its end goes back to ctl_clk with the kept tag through a second handshake (`u_captured`). The sequencer counts it only when the tag is the one it sent last.
3. **Walk.** The sequencer reads 0x010 to 0x03F of the buffer domain and 0x010 to 0x02F of the word domain with the snapshot flag set in the request, so `reg_buf` and `reg_word` answer from the snapshot bank. Each domain has two halves in the shadow EBR. The walk fills the hidden half, and the halves swap when the walk ends, only for a domain whose every read succeeded.

The whole snapshot takes about 8.4 µs, nearly all of it in the 80 reads of the walk. In `tb_snapshot` the capture edges fell 73.8 to 85.5 ns (buffer) and 69.0 to 76.9 ns (word) after the last data edge of the SNAPSHOT write, inside the bounds of the interface note.

- A domain in reset when the snapshot starts is left out. If a domain is up but its capture handshake does not come ready within 255 control clocks, the other domain is captured alone.
- A domain whose pass does not end within 255 control clocks, which goes into reset before its pass ends, or which answers a read of the walk with an error, keeps its previous shadow half. We chose to keep a whole old copy rather than mix two captures in one range. STATUS bit 6 (buffer) or 7 (word) is then set when the snapshot ends, and the next snapshot that replaces the half clears it. They come from `kept` in `snapshot`, which a control reset clears.
- A COUNTER_CLEAR that arrives during a pass waits until the pass has written the snapshot bank, because it would zero RAM words that the pass still has to read. With 44 counters that is at most 50 buffer clocks. SPI at 10 MHz cannot deliver a clear that early, but a far-side test can.
- The snapshot bank has no reset, and the walk never reads it without a new capture. The selection of the shown halves has no reset either, so a control reset keeps the shown copy, as it keeps the EBR contents.
- A capture that arrives during a pass starts the pass again and drops the end marker of the old one. A far clock that stops in mid-pass without a reset can still end the old pass in the first cycles after it returns, while the next snapshot's request is crossing. Without the tag that end would be taken for the new capture's, and the walk would read a bank whose pass is still running. The end of the pass before last can arrive in the same few cycles, because the request that the returning clock delivers first is the one that the stopped clock never took, so the tag needs two bits.
- The port counters are kept on buf_clk, so a receive clock that stops takes no part in a snapshot. The port monitor shows the loss in BUF_STATUS and LINK_DOWN 512 buffer clocks after the clock's last activity toggle.

## Reference monitor

The reference pad clocks a single toggle flop, which is counted on ctl_clk over windows of 125,000 control clocks (1 ms). REF_FREQ is the count of the last window, 30,720 nominal.

- The reference is declared lost at once when PLL B drops lock or when no reference edge is seen for 64 control clocks. It is also declared lost when a window count is outside 30,720 ± 480.
- A loss ends once PLL B lock and reference edges have held for 4,096 control clocks (32.8 µs), and the reference domains then leave reset. Present (STATUS bit 1) sets after the first whole clean window, that is a window in range with lock and edges held throughout, and a window out of range declares a loss again.
- REF_LOST is set on every entry into lost. After a control reset the monitor is neither present nor lost, so it does not hold the reference domains until it has seen a loss.

## Resets

| Reset | Asserted by | Released on |
|---|---|---|
| `ctl_rst_n` | PLL A lock low | ctl_clk |
| `rx_rst_n[n]` | configuration, DOMAIN_RESET bit n | phy_rxc[n] |
| `buf_rst_n` | configuration, PLL B lock low, reference lost, DOMAIN_RESET bit 4 | buf_clk |
| `word_rst_n`, `sclk_r_rst_n` | the same, with DOMAIN_RESET bit 5 | word_clk, sclk_r |
| `timebase_rst_n` | configuration, PLL B lock low, reference lost | word_clk |
| `divider_reset` | the same | ctl_clk |

A flop set once after configuration stands for "configuration" in this table, so a control reset alone reaches no other domain, as the specification asks. No fabric flop can run on the edge clock, so the dividers' reset is released on ctl_clk. The dividers stop while it is held, and the word and sclk_r resets end only once they run again.

## Flash window

The shifter runs the configuration flash in mode 0 at 15.6 MHz (ctl_clk / 8), with its clock leaving through USRMCLK. MOSI moves on the falling edge and MISO is taken when the clock rises. A byte takes 64 control clocks. FLASH_CONTROL bit 0 drives `flash_cs_n` low.

## Clock tree

The clock tree run on the device is recorded in the run record "Clock tree on the LFE5U-85F". The edge clock reaches the left banks through their own ECLKSYNCB and the right banks through ECLKBRIDGECS and its ECLKSYNCB, because nextpnr places two dividers on one bridged net on the same site. The simulation models in sim/ecp5 behave as follows.

- EHXPLLL measures its input period, puts every output edge on a grid anchored at the latest input edge, raises LOCK after 10 µs of steady input, and drops it when the input stops for two periods. The outputs then run on at their last rate.
- CLKDIVF changes its output only on a CLKI rising edge. An edge at the moment RST falls does not count, so dividers released together start together. The plusarg `CLKDIVF_LATE=<instance path>` makes one divider start an edge clock late.
- ECLKSYNCB, ECLKBRIDGECS and USRMCLK pass the clock through without delay. USRMCLK shows the pin as the wire `MCLK` inside the instance.

## Verification

`tests/unit/host.sh` builds `tests/host/tb_host.sv` with Verilator and runs it twice, with `sclk_r` at 0° and at 180° to `word_clk`, then runs a short four-state pass under Icarus. The testbench drives the real clock tree models, `reset_ctl` and `host_unit`, talks to it as an SPI master at 10 MHz, and checks every read against a register model.

| Test | What it checks |
|---|---|
| clocks | lock times, the five clock frequencies, word_clk on the edge clock, sclk_r phase, no unknown output after reset |
| registers | every RW register in three domains, read-only and unused addresses, WINDOW_DEPTH and DEADLINE_TRIM rules, FRAME_LOAD arm, cut-short transactions, MISO setup of 20 ns |
| counters | random events, every counter on every cycle for 150 cycles, COUNTER_CLEAR, saturation from a planted count |
| domain reset by register | DOMAIN_RESET for each domain, refused read, dropped write, ACCESS_ERROR and its interrupt, reset values after release |
| no answer | buffer clock stopped without reset, status bit 1, a late answer crossing the next read |
| release sweeps | a read and a write at 70 offsets around a far reset's end, in each far domain |
| reset sweeps | a far reset at 70 offsets around a read and a write, and no write landing afterwards |
| snapshot and reference loss | shadow contents, reference stopped and restarted, REF_LOST, interrupt, REF_FREQ, divider restart |
| flash window | three bytes to a flash model and back |
| control reset alone | control registers back to reset values, buffer domain untouched |

All 27 test runs pass (12 in each Verilator run, 3 in the Icarus run). The testbench was seen to fail on each of these faults, planted in copies of the RTL or, for the last, in the run options:

| Fault | Failing tests |
|---|---|
| no wait for a stale domain before a new request | no answer |
| no refusal of an access to a domain in reset | six tests, 101 checks |
| low counts two bits too narrow | counters |
| shadow written by failed snapshot reads | snapshot and reference loss |
| wrong CLKDIVF_LATE instance path | clocks |

`tests/unit/snapshot.sh` builds the two testbenches in `tests/host/tb_snapshot.sv` and runs each with two seeds. `SNAPSHOT_RTL` points it at another copy of `rtl`, which is how the faults below were planted.

| Testbench | What it checks |
|---|---|
| `tb_capture` | `event_counters` with 12 counters, four of them counting on every cycle. 400 captures at random distances, each snapshot word against the model's count at the capture edge, every 50 captures each live count against every event. Live reads stall the scan during a third of the passes, and a clear lands in the pass of every seventh capture. The length of every pass and clear wait, saturation from planted counts, and a reset that keeps the snapshot bank. |
| `tb_snapshot` | `host_unit` through SPI at 10 MHz with events on every counter, frame and symbol counters on every cycle. Four snapshots under traffic, each shadow against the model's counts after every edge that the interface note allows (69.6 to 107.5 ns after the write for the buffer domain, 64.2 to 96.6 ns for the word domain), and the distance between the two edges. Live counters and a last snapshot against every event once traffic stops. Shadow words outside the counters. A buffer reset in the middle of the walk, after which the buffer shadow still holds the previous copy and the word shadow the new one, and the same with the roles of the domains swapped. The buffer clock stopped without a reset at eleven points, 40 to 50 buffer clocks after the capture (around the end of the pass), then a snapshot while it is stopped and one during whose capture wait it returns: STATUS bits 6 and 7 after each, the kept buffer shadow, the new word shadow, and after the return both shadows against the counts at their capture edges, then a snapshot on time. The word clock stopped after its capture, the same way. A guard in every test fails any walk read of a snapshot bank while its pass runs. |

All 14 tests pass, one in each `tb_capture` run and six in each `tb_snapshot` run. With a far clock stopped, STATUS bit 5 cleared at most 9.35 µs after the write. The testbenches were seen to fail on these faults, planted in copies of the RTL:

| Fault | Failing checks |
|---|---|
| the earlier one-by-one walk (the RTL before this scheme) | `tb_snapshot`: 8 of 8 capture checks, 27 of 41 and 18 of 18 in the two reset tests. `tb_capture` does not build. |
| a failed read does not stop the halves from swapping | `tb_snapshot`: 40 of 41 and 17 of 18 in the two reset tests |
| the pass takes the live low count instead of the frozen one | `tb_capture`: 2,694 of 5,415 |
| a clear applied during a pass | `tb_capture`: 276 of 5,359 |
| the RTL before the capture tags and STATUS bits 6 and 7 | `tb_snapshot`, buffer clock stopped: 28 of 3,973 (seed 1) and 29 of 3,973 (seed 2), 22 of them on STATUS and the rest from the guard. Word clock stopped: 1 of 235, on STATUS |
| a completion taken without its tag | `tb_snapshot`, buffer clock stopped: 6 (seed 1) and 7 (seed 2) of 3,973, all from the guard, at the stops 45 and 46 buffer clocks after the capture |
| a one-bit tag | the same checks as without the tag, since with one bit the end of the pass before last carries the same tag as the new request |

Not covered: the stall path of the reference monitor separately from the lock loss (the PLL model drops lock within two reference periods, before the stall detector fires), a reference that runs at a wrong frequency, and a COUNTER_CLEAR during a pass through SPI (only `tb_capture` reaches it). The top-level case `tb_snapshot_port_stop` stops a receive clock during a snapshot (tb/README.md). A buffer or word clock cannot be stopped without a reset from the pins, so only `tb_snapshot` stops one.

## Resources and timing

Yosys synth_ecp5 with `-nowidelut`, and nextpnr-ecp5 out of context with each clock a third above its rate (`tests/host/ooc_timing.sh`, seed 1). LUT sites are nextpnr's TRELLIS_COMB count, which includes carry cells and distributed RAM.

| Block | LUT sites | FFs | LUT RAM write ports | EBR |
|---|---|---|---|---|
| `host_unit`, with the MDIO master | 3,871 | 2,399 | 90 | 1 |
| of which `reg_buf` | 1,907 | 813 | 54 | 0 |
| of which `reg_word` | 1,079 | 478 | 36 | 0 |
| of which `host_if` | 533 | 817 | 0 | 1 |
| `reset_ctl` | 9 | 31 | 0 | 0 |

The counter capture costs about 960 LUT sites and 470 FFs, a little over 1% of the device. Most of it is in the far domains.

| Block | Before | With capture | Added | Where |
|---|---|---|---|---|
| `reg_buf` | 1,355 | 1,907 | 552 | frozen low counts and their 44-to-1 multiplexer (about 240, from a synthesis without it), snapshot bank of 24 RAM blocks and its read multiplexer, second saturating adder |
| `reg_word` | 751 | 1,079 | 328 | the same for 17 counters |
| `host_if` | 455 | 533 | 78 | capture sequence, shadow halves, two handshakes per far port |

The multiplexer of the frozen counts costs one LUT per input bit, because `-nowidelut` leaves no wide multiplexer cells. A shift register in their place would cost the same, since every flop would then need a load multiplexer.

| Clock | Needed | Aim | `host_unit` | alone |
|---|---|---|---|---|
| ctl_clk | 125 MHz | 166.7 MHz | 172.7 MHz | 172.8 MHz (`host_if`) |
| buf_clk | 92.16 MHz | 122.9 MHz | 147.8 MHz | 167.4 MHz (`reg_buf`) |
| word_clk | 122.88 MHz | 163.8 MHz | 176.9 MHz | 203.1 MHz (`reg_word`) |

The control clock has the least margin. Its worst path starts at the shadow EBR, whose clock-to-output time is 4.26 ns because Yosys does not map the EBR output register, and the rest is routing, so the margin depends on placement. `host_if` alone reached 166.6 MHz with the RTL before the capture scheme, and an earlier run of `host_unit` with this RTL and an earlier MDIO master missed the aim at 162.5 MHz on the MDIO command path. In the buffer domain the worst path is now the host read of the snapshot bank, from the request address through the LUT RAM and the read multiplexer. The capture first cost the far clocks about 10% of their margin, because the clear of the low counts waited on the pass state in front of the synchronous reset of every low count. The clear request is now registered and the pass state is one flop, which brought `reg_word` back from 183.7 to 203.1 MHz. The crossings inside `far_port` are the request and answer data of `cdc_handshake` and are not timed here.
