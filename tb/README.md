# Top-level testbench

The testbench drives `dlrp_top` only through its pins. It plays one case folder of `tests/cases`, checks every link word, marker and register read against the case, and ends with a line `PASS` or `FAIL <count>`. A failing run also leaves the simulator with a non-zero exit code. The same sources run under Verilator 5 (`--timing --binary`) and Icarus 13 (`-g2012`).

## Parts

| File | Contents |
|---|---|
| `tb_top.sv` | pins, case reading, event player, SPI queue, verdict |
| `tb_pkg.sv` | check counting, text helpers, CRC-16, clock drift, marker alignment, air time, snapshot relations |
| `tb_clock.sv` | 25 MHz crystal and 30.72 MHz reference with offset and drift |
| `rgmii_tx.sv` | one RGMII-ID PHY per port, playing `port<n>.txt` |
| `link_rx.sv` | one receiver per link, frame checks, word compare and marker timing |
| `mdio_phy.sv` | management side of four PHYs on the MDIO bus, with the board pull-up |
| `fcs_monitor.sv` | one pin monitor per port, timing the frames that `FCS_ERRORS` counts |
| `spi_master.sv` | host SPI, mode 0 at 10 MHz |
| `output_check.sv` | four-state check of the control outputs |
| `stub/dlrp_top.sv` | behavioural stand-in for the image, for the testbench's own tests |
| `make_cases.py` | writes the `tb_*` cases |
| `run_case.sh`, `run_cases.sh` | build and run one case, or a list |
| `run_icarus.sh` | the four-state run of `dut_icarus.list` |

## Stimulus

Every PHY clock, the crystal and the reference run at the case's offset plus a triangle drift of 20 ppm peak with a 600 µs period, clipped to ±100 ppm. The drift phase of each clock follows from the case seed.

Each port sends the bytes of its file as they stand, one byte per RXC cycle. The low nibble goes with the rising edge and the high nibble with the falling edge, and RX_CTL carries DV on both, since ER is never used. The data change a quarter period before each RXC edge, as from an RGMII-ID PHY. Between frames the port sends in-band status 0xD (link up, 1000 Mb/s, full duplex). A frame starts at the first byte boundary at or after its time, or 12 bytes after the frame before. A start more than 1 µs late fails the run, because the case promised spacing that avoids it. `port_down` holds RXC and RX_CTL low. A frame in flight is cut, and frames due while the port is down are dropped and noted.

SPI transactions start at their event time, or 100 ns after the transaction before. `check_counters` queues one read per address of `counters.txt`. `pps` and `strobe` are 1 µs pulses, and `ref_stop` holds the reference low until `ref_start`. `xtal_stop` holds the 25 MHz crystal low until `xtal_start`, so PLL A loses lock and resets the control domain. The PLL model drops lock two input periods after its input stops and locks again 10 µs after it returns.

The PHY model answers at addresses 1 to 4 while `phy_reset_n` is high, and register r of PHY a resets to 0xA000 + 256a + r. A falling `phy_reset_n` returns the registers to those values. The four PHYs change `phy_mdio` 250, 40, 120 and 290 ns after rising MDC. The 40 ns and 120 ns PHYs change it before MDC falls, so a master that samples on the falling edge reads the wrong bits from them.

Four more events check state rather than drive pins.

| Event | Check |
|---|---|
| `mdio_frames G C` | the PHY model has seen exactly G well-formed frames, no malformed one, and C frames cut short |
| `snapshot_check` | reads the shadow `FCS_ERRORS` of every port and `SYMBOLS_SENT` of every link and checks them against the last `SNAPSHOT` write (below) |
| `ports_up M` | reads `BUF_STATUS` and checks that its port-up bits (3 to 0) equal the hex digit M, since the other fields move with time |
| `carrier_wait` | reads `STATUS` back to back, as the host does after a `CARRIER_PRBS` write, until bit 14 (change in progress) is clear. A read with a non-zero status, or bit 14 still set after 200 µs, fails |

A line `spi_read ADDR DATA STATUS MASK` compares only the data bits set in the hex MASK. The cases use it where the interface leaves a bit free, such as `STATUS` bit 15 while one copy of the carrier may or may not have been loaded.

## Checks

| Check | Fails when |
|---|---|
| frame format | link field, group count or PRB field (N mod 4) other than those of the carrier in force, reserved bits of header word 3 set, slot or symbol out of range, a group word with the wrong number, a non-zero word in a muted group or at a PRB position of the last group beyond the carrier, an exponent above 7, a trailer that disagrees with the group words, a wrong CRC |
| frame words | a frame of `link<n>.txt` differs in length or in a word, with the first differing word and its position |
| compare window | a frame whose marker falls in the window is not expected, or an expected frame never arrives. An expected frame is taken only by a frame of its symbol whose marker lies within 15 µs of the model's marker time, so a symbol marked again after a backward time move is told apart from its first frame |
| marker spacing | consecutive markers are not consecutive symbols, or lie more than 2 words off the symbol length |
| between frames | a word other than 0xCCCC appears |
| marker alignment | the four markers of one symbol spread over more than two word clocks (16.28 ns), or a symbol is marked on some links only. A partial set is only noted when its first marker lies inside a reset or reference loss itself, not in the 5 µs after it, because all four links start together when a hold ends |
| first markers | after a hold of the word domain (a word domain reset, a reference loss or a carrier change) or a link disable, the first markers of the four links are not all of one symbol, or some link sends none while another does |
| carrier hold | a marker leaves between an accepted `CARRIER_PRBS` write and the last `STATUS` read that still shows bit 14 or 16 set |
| marker offset | a marker lies outside the tolerance of the specification's output timing around its due time, or comes with no valid time base |
| management frames | a complete MDIO frame breaks the frame format, has MDC high or low for less than 160 ns or a period under 400 ns, or master data with less than 10 ns of setup or hold at rising MDC |
| management bus idle | more than 300 ns after the last rising MDC, with no frame in progress, `phy_mdc` is not low or `phy_mdio` is not high |
| snapshot | the shadow `FCS_ERRORS` of the four ports fit no single capture instant, or the shadow `SYMBOLS_SENT` of links 0 and 1 differ, or those of links 2 and 3 differ from link 0 by more than one |
| SPI read | data or status differ, MISO is X or Z, or status bit 0 comes without 0xDEADDEAD |
| counters | a register of `counters.txt` differs or is not read with status 00 |
| settings | a non-default `config.txt` setting is never written by `events.txt` (`nprb` other than 56 goes to `CARRIER_PRBS`) |
| control outputs | with `+xcheck`, an output is X or Z after 20 µs, or `host_miso` is not Z while `host_cs_n` is high |
| case files | a file is missing, a line cannot be read, or a key is unknown |

Every check prints one line. Frames are checked on every link in every run, in or out of the compare window.

The receiver measures where the data change against `link_clk` and samples half a bit away from that. It therefore works whether the clock pair is centred on the data or sent edge-aligned. It finds the word boundary after 16 idle words, in which every pair carries 1100.

A marker's time in the frame lines is the time at which its first word has been received. Spacing is counted in received words, so it does not depend on the simulator's time resolution.

The marker offset check takes the marker instant as the start of the first bit of word 0 at the pins, found from the last data transition before the sample. Air time follows from the 1PPS edge that loads an armed frame number and from every later strobe, counted in recorded reference edges as the specification defines it. Links 0 and 1 must lie within half a word clock of the due time, and links 2 and 3 between one and a half word clocks early and two word clocks late, each with the 0.1 ns that the specification allows a testbench. The offset in force is the last `OUTPUT_OFFSET` write (bits 15 to 0), or 2,192 after a word domain reset or a reference loss. Within 16 ticks of such a change, and within 12 ticks of a new time base, a marker may follow either the old or the new setting, and the closer one is judged.

The snapshot check takes R0 of every frame with an SFD that has a bad FCS or is shorter than 64 bytes, and not longer than 1,518 bytes, from the pins, and counts those after the last buffer `COUNTER_CLEAR`. The counts of one snapshot must be explained by one capture instant T between 69.7 and 107.4 ns after the last data bit of the `SNAPSHOT` write, with each port's frames counted 72.5 to 94.3 ns after their R0, as the interface note states. Each bound gets 0.1 ns of allowance.

## Reading the case format

The case format leaves a few points open. We settled them as follows.

- `spi_read` with status `x` accepts status 00 with the expected data, or status 01 with 0xDEADDEAD. This is the answer allowed for an access in the first cycles after a reset.
- `sclk_r_phase 1` is passed to the simulation through the `@phase1` line of the file list. The ECP5 divider model reads `+CLKDIVF_LATE=<instance>`, so `tb/dut.f` must name the right divider's instance there. A case that needs phase 1 fails while that line is missing.
- Word domain resets, reference loss, disabled links and carrier changes may cut a frame or drop a marker. Frames, markers and idle words that overlap such an interval (plus 5 µs) are only noted when they break the format, unless their marker lies in the compare window. A symbol marked on some links only is noted only inside the interval itself. Disabled links count from the write that clears `WORD_CONTROL` bit 0 to the one that sets it. A carrier change counts from its `CARRIER_PRBS` write until it is taken as over (below).
- Spacing is not checked across a 1PPS, a strobe, a reference stop or start, a word domain reset, an accepted `CARRIER_PRBS` write, or a write to `WORD_CONTROL`, `OUTPUT_OFFSET` or `FRAME_LOAD`.
- The carrier in force is `nprb` of `config.txt` from the start, and then the value of each accepted `CARRIER_PRBS` write from its last data bit. A frame is checked against the carrier in force at its marker. Its length follows the group count of its own header word 3, or the carrier in force when that field is 0 or above 14.
- A `CARRIER_PRBS` write is taken as accepted when its whole value lies in 1 to 56 and no change is open. A change is open from an accepted write until a `STATUS` read shows bit 14 clear, or until it has had 20 µs with the buffer and word domains out of reset and the reference running. A case that wants a write refused during a change must hold the change open, for example by holding the buffer domain in reset, because a change takes only a few microseconds.
- A crystal stop with a change open is taken as cutting the change short. The data path then stays held, and the carrier change interval stays open, until a later change is over.
- The first markers after a hold are those whose marker comes at least 1 µs after the start of the hold (a `DOMAIN_RESET` write that sets bit 5, a reference stop, an accepted `CARRIER_PRBS` write or a write that clears `WORD_CONTROL` bit 0). A new hold before all four links have sent restarts the check, and fails it if a link sent more than 2 µs before.
- A frame cut short on the management bus (no rising MDC for 1 µs) is only noted, together with any timing fault inside it, because a control domain reset cuts MDC at once. `mdio_frames` counts such frames.
- A case without `frame_load` in `config.txt` never loads time, so its links stay idle.

## Running

```
tb/run_case.sh [-f FILELIST] [-s verilator|icarus] [-t] [-b] CASE [+plusarg ...]
tb/run_cases.sh [-f FILELIST] [-s verilator|icarus] [-j 1|2] LIST
```

`-f` names the file list (default `tb/dut.f`), `-t` builds with tracing and writes an FST file beside the build, and `-b` only builds. Builds go to `build/tb/<list>-<simulator>` and are reused while the sources are unchanged. Logs go to `build/tb/logs`. `TB_BUILD` moves both to another folder in place of `build/tb`. A run longer than `TB_TIMEOUT` seconds (default 3,600) fails.

A line of a case list is a case name or a pattern over `tests/cases`, then plusargs, then `expect=fail` for a run that must fail. Such a run counts as passed only when the testbench reports `FAIL`, never on a crash or a time-out. The words after `expect=fail`, if any, are a message, and the run then passes only when a failing check prints a line that begins with it. A pattern leaves out every case that the list names on a line of its own, so `dut.list` can hold an expected failure beside `*`. The script ends with `N passed, N failed`.

| List | Use |
|---|---|
| `dut.list` | every case against the image, Verilator |
| `dut_icarus.list` | the short four-state run against the image, Icarus |
| `selftest.list` | the `tb_*` cases and planted faults against the stub, Verilator |
| `selftest_icarus.list` | four-state runs against the stub, Icarus |

| Plusarg | Effect |
|---|---|
| `+case=DIR` | case folder (set by `run_case.sh`) |
| `+corrupt=L:E:W:B` | flips bit B of word W of expected frame E on link L, so the run must fail |
| `+end_ns=N` | ends the run early, which fails every frame expected after N |
| `+xcheck`, `+xcheck_from_ns=N` | four-state output check from N ns (default 20,000) |
| `+trace=FILE` | waveform, in a build with `-t` |
| `+stub_fault=NAME` | stub only: `crc`, `mute`, `trailer`, `trailer_high` (a mute bit above the last group), `exponent`, `skew`, `spacing`, `idle`, `id`, `counter`, `xout`, `offset`, `snapshot`, the carrier faults and the management faults below |
| `+stub_edge_aligned` | stub only: clock pairs edge-aligned instead of centred |
| `+array_group_spacing=P` | image only, not in a synthesized netlist: the precode array starts computed groups no sooner than P word clocks apart (192 or more), which stands for a slower array in the catch-up runs |

## Our own cases

`make_cases.py` writes the `tb_*` cases. Run it again after changing it. Their weights are -1.0 from layer (a mod 8) to antenna a and zero elsewhere, and every mantissa lies in -255 to 255 with exponent 0. Antenna a then carries its layer negated, shifted by `PRECODE_SHIFT` and compressed by the rule of the specification, which at the reset shift of 15 gives the layer negated with exponent 0. The expected words therefore follow without the bit-exact model. Sections leave at least 10 µs before their marker, so no group depends on the image's latency. Every layer of a symbol goes out as two sections of at most 53 PRBs on two ports, split at one of eight points from PRB 3 to PRB 53 that moves with the symbol and layer. Below 56 PRBs a split point at or beyond the carrier is taken modulo the carrier, and where that gives 0 the layer goes out whole. A carrier of N PRBs gets G = ceil(N / 4) weight sections per slot and frames of 4 + 225G + 2 words, with zero words at the PRB positions of the last group beyond N.

The carrier cases set their carrier during configuration and wait for the change with `carrier_wait`. Every write that starts or stops the links, or starts a carrier hold, lands at least 1 µs after a frame's CRC word and 3 µs clear of any marker, and a hold is released at least 10 µs before the next marker, so the case knows which symbols are sent and the compare window can span the change. The weights are sent again after every change, because the hold clears the weight readiness.

| Case | What it shows |
|---|---|
| `tb_smoke` | six symbols precoded and compared, time status, section and port counters |
| `tb_reset_word` | word domain reset in mid-traffic: access while held and at once after, then eighteen symbols compared |
| `tb_reset_buf` | buffer domain reset in mid-traffic with `sclk_r_phase 1`: markers go on, access while held and after, weights sent again, later symbols compared |
| `tb_reset_rx` | port 2 receive domain reset about 1 µs after a 53-PRB section ends, the section sent again on port 3, the symbol compared, then ports 0, 1 and 3 reset one at a time with `FRAMES_OK` read at once after each |
| `tb_port_errors` | bad FCS, runt, other EtherType, malformed section, a port lost in mid-frame and back, a strobe with the 1PPS |
| `tb_ref_loss` | reference stopped for 30 µs, `REF_LOST` set and cleared, time loaded again, later symbols compared |
| `tb_xcheck` | 70 µs run for the four-state check |
| `tb_mdio` | PHY management: a read with the PHYs held in reset, writes to PHYs 1 and 3 read back, an absent address (0xFFFF and `NO_RESPONSE`), a command while busy (dropped, `COMMAND_DROPPED` set and cleared by writing 1), and the crystal stopped in the data bits of a write frame. After the control domain reset the registers read 0, the PHYs have been reset, and commands work again once `PHY_CONTROL` is written. Links stay idle. |
| `tb_offset`, `tb_offset_phase1` | `OUTPUT_OFFSET` 0 at the time load, then 30,001 and 65,535 written while the links run, two fully muted symbols compared at each value, with `sclk_r_phase` 0 and 1 |
| `tb_snapshot` | five counter snapshots, four under full-rate sections with bursts of bad frames on every port, two of them with the word capture at a CRC word, a buffer `COUNTER_CLEAR` between the first two, and the last after the traffic with exact shadow and live `FCS_ERRORS` |
| `tb_snapshot_port_stop` | port 2's receive clock stopped without a reset 30 ns after the last data bit of a `SNAPSHOT` write, cutting a bad frame, under full-rate sections and bad frames on every port: the snapshot ends on time with `STATUS` bits 6 and 7 clear and one capture instant for all four ports. Port 2 then shows down in `BUF_STATUS` and `LINK_DOWN`, live and in a snapshot taken while it is down. The clock returns 195 µs after the stop, and a snapshot under traffic and a quiet exact one follow. Last, a snapshot with the buffer domain held in reset sets `STATUS` bit 6 and keeps the buffer shadow, and the one after the release replaces it |
| `tb_unwritten_setting` | `precode_shift` 14 in `config.txt` and no write of `PRECODE_SHIFT`, so the settings check fails and nothing else does. A 30 µs run that only reads the identifier |
| `tb_carrier_settings` | 51 PRBs with `OUTPUT_OFFSET` 3,000, `PRECODE_SHIFT` 14 and port 3 disabled. Acceptance closed, links disabled, change to 38 PRBs, every setting read back unchanged, then acceptance and links enabled again. The first marker after the enable is at offset 3,000 on all four links, and every frame from the first at 51 PRBs to the last at 38 is compared at shift 14 |
| `tb_carrier_refused` | writes of 0, 57 and 0x00010018 at 24 PRBs while the links run, each refused with `ACCESS_ERROR` and nothing changed. A change to 11 held open by a buffer domain reset, a write of 38 during it refused, and the change completing with 11. Every frame from 24 to 11 PRBs compared |
| `tb_carrier_resets` | at 24 PRBs in mid-traffic, word domain, buffer domain and port 2 reset one at a time. While a domain is held its copy answers 0xDEADDEAD, and at once after each release its copy (or `FRAMES_OK` of port 2) is read. `CARRIER_PRBS` and both copies read 24 after each. The first access after the configuration's change reads `BUF_CARRIER`. Symbols after the buffer domain reset compared, the port reset among them |
| `tb_carrier_ctl_reset` | 38 PRBs: a control domain reset in mid-traffic, then a reference loss and a new time load, with 38 PRBs on the links and in both copies afterwards. Then a control domain reset during a change to 24 held open by a buffer domain reset: `STATUS` shows the data path held and no change in progress, the buffer copy reads 38 and no marker leaves, until a new change to 24 completes. Every frame from 38 to 24 PRBs compared |
| `tb_time_reload` | 8 PRBs at `OUTPUT_OFFSET` 14,200: one symbol precoded, then a second armed load at 1PPS with another frame number, and two symbols of the new time's slot 1 precoded with `PRB_LATE`, `PRB_EARLY` and `WEIGHT_EARLY` at 0 |
| `tb_time_reload_busy` | the same reload while the array still has jobs queued, the new symbols on the buffer slots and weight page of the old ones |
| `tb_time_offset_back` | 6 PRBs, `OUTPUT_OFFSET` lowered from 3,400 to 3,200 just after a marker, so the marker steps back one symbol, with the slot's weights sent before the change: two symbols after it precoded |
| `tb_time_strobe` | 56 PRBs, a strobe 313 µs after the load: the weights sent before it are dropped (`WEIGHT_DUPLICATE` 0 when sent again) and two symbols after it precoded |
| `tb_time_offset_forward`, `tb_time_offset_forward_20` | 11 and 20 PRBs, `OUTPUT_OFFSET` raised from 14,200 to 16,920 between frames: the first two symbols of the next slot precoded, no `MUTED_FRAMER` or `STALE` |
| `tb_carrier_counters` | three carrier changes (24, 11, 38, 24 PRBs) after 5, 3 and 5 frames, the sixteen link counters read before and after each and unchanged |
| `tb_time_offset_inside` | 43 PRBs, `OUTPUT_OFFSET` raised by 680 ticks 1.8 µs after a marker, so the next symbol falls 416 ticks into the frame being sent (621 needed): that frame whole, the next symbol left out on every link with its 11 groups `STALE`, the one after it sent at the new offset with its data |
| `tb_time_strobe_inside` | 9 PRBs, a strobe 24 ticks after a marker that moves the time back about six symbols, its first marker 114 ticks into the frame being sent (171 needed): that frame whole, the new time's first symbol left out, groups decided under the old time dropped as `STALE` and never sent under the new one |
| `tb_time_offset_over` | 14 PRBs, `OUTPUT_OFFSET` raised by 1,539 ticks between frames with four symbols issued ahead: the stepped-over symbol's groups dropped as `STALE` before the next marker, which goes out with all its data |
| `tb_reset_word_ahead` | 18 PRBs, a 20 µs word domain reset with six symbols issued ahead: groups issued after it four and five symbols ahead of the first marker wait in the framers and go out with their data |
| `tb_reset_word_repeat` | 18 PRBs at `OUTPUT_OFFSET` 3,281, a word domain reset 10 µs after a marker whose return to 2,192 brings that symbol due again: no link marks it again, and all four start with the next one |
| `tb_time_offset_back_ahead` | 14 PRBs, `OUTPUT_OFFSET` lowered by 587 ticks between frames with four symbols issued ahead: no group decided twice, no mute or `STALE`, every symbol after the move sent with its data |
| `tb_full_scale` | weights of -1 - j1 on samples of -256 - j256 at exponent 7, at `PRECODE_SHIFT` 12 and then 31, with the expected words computed by the model's rules in `make_cases.py` (the one case whose weights are not -1.0) |
| `tb_carrier_marker_k4`, `tb_carrier_marker_k4_phase1` | eleven word domain resets released 20 to 220 ns before a marker, and eleven changes between 24 and 11 PRBs whose buffer domain hold is released 100 to 600 ns before a marker, at the last data bit of the write. After each the four links start on one symbol. No sections, no compare window, `sclk_r_phase` 0 and 1 |

The marker offset is checked in every case, so the reset cases also check it after each single-domain reset.

The stub's management master runs on its own 125 MHz clock and resets when the crystal stops for 100 ns. These planted faults must each fail `tb_mdio`.

| Fault | Master behaviour |
|---|---|
| `mdio_idle` | no master, `MDIO_COMMAND` and `MDIO_STATUS` absent (the pins as before the master existed) |
| `mdio_fall` | read data sampled on the falling MDC |
| `mdio_preamble` | 31 preamble ones |
| `mdio_fast` | MDC 160 ns high and 160 ns low |
| `mdio_setup` | data changed 8 ns before rising MDC |
| `mdio_busy` | a command written while busy replaces the one in progress |
| `mdio_reset` | the frame runs on through a control domain reset |

The `offset` fault sends every marker one word clock late, and the `snapshot` fault copies the buffer counters one every 200 ns.

The stub keeps a carrier register and two copies. A copy loads 300 ns after a change reaches its domain out of reset, and the hold has no reset. These carrier faults must each fail their case.

| Fault | Stub behaviour | Case |
|---|---|---|
| `k4` | the first symbol after a hold of the word domain goes out on links 0 and 1 only | `tb_carrier_marker_k4` |
| `hold` | markers go on while the data path is held for the carrier | `tb_carrier_ctl_reset` |
| `beyond` | one non-zero word at PRB 3 of the last group of one frame, in a short last group with data | `tb_carrier_settings` |
| `nprb_field` | the PRB field (bits 5 and 4 of header word 3) is always 0 | `tb_carrier_settings` |

Counters that depend on the image's latency (aborts, taken-back jobs, mutes around a reset) are read with `x` and only printed. The reset cases therefore show the outcome at the links and the access rules at the registers, not the exact counts.

## Results

We ran the lists against the stub, and the top-level cases against the image as it stood when the management master, the output timing and the counter snapshot had landed. Verilator times are for one run alone, and were up to twice as long with eight runs in parallel on a busy machine.

| Run | Result |
|---|---|
| `run_cases.sh -f tb/stub.f -j 2 tb/selftest.list` | 34 passed, 0 failed (13 lines pass, 20 planted faults and a missing case are caught), last run with the 56-PRB cases |
| `run_cases.sh -f tb/stub.f -s icarus -j 2 tb/selftest_icarus.list` | 4 passed, 0 failed (X on `link_data` and a non-zero muted word are caught) |
| `run_cases.sh -j 8` with the CI list and the four new cases, against the image | 20 passed, 0 failed |
| `run_icarus.sh`, against the image | 1 passed, 0 failed, the management bus idle and known |
| `run_cases.sh -j 2 tests/ci_cases.txt`, against the image with the snapshot's capture tags | 21 passed, 0 failed |
| `run_icarus.sh`, against the same image | 1 passed, 0 failed |
| `tb_snapshot_port_stop` against a copy of the RTL before the capture tags | `FAIL 1`: `STATUS` reads 0000100c where 0000104c is expected, so bit 6 does not name the buffer domain held in reset |
| `tb_snapshot_port_stop` with the port monitor's clock watchdog removed in a copy of the RTL | `FAIL 5`: ports up 1111 where 1011 is expected, and `LINK_DOWN` of port 2 reads 0 live and in three snapshots |

The line `tb_smoke +end_ns=250000` of `selftest.list` came later and was run alone against the stub. The run fails on the compare window, with the last three frames of every link not received (12 failures).

| Case against the image | Simulated | Verilator, alone | Outcome |
|---|---|---|---|
| `tb_mdio` | 760 µs | 18 s | 16 well-formed frames and one cut, every register read as expected |
| `tb_offset` | 327 µs | 8 s | 24 markers, all 1.76 ns late |
| `tb_offset_phase1` | 327 µs | 8 s | left markers 1.48 ns early, right markers 5.55 ns early |
| `tb_snapshot` | 625 µs | 21 s | five snapshots fit one capture instant, `SYMBOLS_SENT` 5 5 4 4 at a CRC word |
| `tb_snapshot_port_stop` | 675 µs | 15 s | 200 checks pass. Port 2 read as down 12 µs after the stop, its cut frame counted when its clock returned (`FCS_ERRORS` 11, `LINK_DOWN` 1), every symbol compared |

Over the 20 cases, 838 marker sets were checked. Links 0 and 1 lay between −2.66 and +3.67 ns of their due time against ±4.07 ns, and links 2 and 3 between −5.55 and +3.67 ns against −12.21 to +16.28 ns.

We then ran the carrier checks, first against the stub and then against the image with `CARRIER_PRBS`, its crossing cells and the hold in place and the data path for the carrier still being changed in the working tree.

| Run | Result |
|---|---|
| `run_cases.sh -f tb/stub.f -j 6 tb/selftest.list` | 45 passed, 0 failed, with the six carrier cases and the four carrier faults |
| `run_cases.sh -f tb/stub.f -s icarus -j 2 tb/selftest_icarus.list` | 4 passed, 0 failed |
| `run_cases.sh -j 6 tests/ci_cases.txt`, against the image | 44 passed, 0 failed in 273 s: the 56-PRB cases, nine carrier cases of the model and the six `tb_carrier_*` cases |
| `run_cases.sh -j 6` over the model's carrier cases and `change_56_53` | 10 passed, 0 failed. `change_56_53` (19.8 ms) took 476 s alone, the others 25 to 34 s |
| a copy of `carrier_24` with a second `CARRIER_PRBS` write of 16 queued right behind the first, before any `STATUS` read | `FAIL`: `group count 4, 6 expected at 24 PRBs` on every frame, because the image had completed the first change and took the second, while the testbench takes a write within an open change as refused |
| `tb/run_icarus.sh` | the image does not build under Icarus at present (`link_framer.sv` line 472, "This assignment requires an explicit cast") |

In the two `tb_carrier_marker_k4` cases we timed the word domain's data-path reset with a monitor bound into `tb_top` in a private file list. It was released 50 to 64 ns after the last data bit of a `DOMAIN_RESET` write that ends a word domain reset, and 210 to 238 ns after the one that releases the buffer domain and so ends a carrier change.

| Releases | Sclk_r phase 0 | Phase 1 |
|---|---|---|
| word domain, from 45 ns after to 160 ns before a marker | 7 of 11 within 16 word clocks before the marker | 7 of 11 |
| carrier change, from 120 ns after to 390 ns before a marker | 3 of 11 (2.4, 10.5 and 15.7 word clocks) | 3 of 11 (4.9, 10.0 and 15.1) |

After every one of these releases the image started all four links on the marker after the one that the release came close to.

## Limits

- From the pins, the earliest access after a host-driven reset ends is one SPI transaction later, about 2.4 µs at 10 MHz. An access in the first clock cycle after a reset can only be shown by a unit test of the host interface.
- `tb_reset_rx` times its reset against the expected parser delay. Whether the reset really lands in mid-section shows only in the printed `SECTION_ABORTS` and `PRB_ABORTED`.
- `tb_snapshot_port_stop` is not in `selftest.list`, because the stub has no `STATUS` bits 6 and 7.
- The stub accepts the `tb_*` cases by construction, since `make_cases.py` and the stub implement the same rules. It proves the stimulus, the receivers and the checks, not the rules themselves.
- The testbench decides from its own rule whether a `CARRIER_PRBS` write was accepted, and never from the image. Two writes within a few microseconds with no `STATUS` read between them therefore give a verdict that depends on how fast the image completes a change, so no case may contain them.
- Whether a release really falls within 16 word clocks of a marker depends on the image's latency, which only the timing above shows. The first-markers check itself sees only which symbol each link starts on.
- The carrier hold check covers a hold up to the last `STATUS` read that showed it, so a marker sent late in a hold after that read goes unseen.
- `change_56_53`, the 512-symbol case of the short last group, is the first line of `tests/ci_cases.txt` and runs about eight minutes, most of a CI run's case time.
