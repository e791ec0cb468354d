Bit-exact model and test cases
==============================

The model is a C++17 library in ``model/src`` with two programs on top of it. ``casegen`` writes the top-level test cases, and ``evm`` measures the compression EVM. The library holds the whole data path of the image in integer arithmetic, the section and Ethernet framing, the link frame, and an event model of the time base, the reception window and the scheduler. Given the timed frames on the four ports, it predicts every link word of every symbol frame and every counter.

We wrote it from the Interface and Microarchitecture notes and the fixed rules for time base, scheduling and arithmetic, without looking at the RTL.

Building and running
--------------------

Everything builds with ``make -C model`` into ``build/model``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make -C model test``
     - builds and runs the unit tests, exits non-zero on a failure
   * - ``make -C model cases``
     - regenerates every case under ``tests/cases`` from its scenario and seed
   * - ``make -C model check-cases``
     - regenerates every case under ``build/model/cases`` and fails if a committed case differs
   * - ``make -C model evm``
     - prints the EVM tables below

Arithmetic
----------

The data path follows the fixed arithmetic exactly. Every step is an integer operation, so the model and the RTL must agree bit for bit.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - Width
   * - Decompression
     - x = m × 2^e, mantissa m of 9 bits, exponent e of 0 to 7
     - 16 bits signed
   * - Weight store
     - c, d − c and c + d from the weight w = c + jd (Q15)
     - 16, 17, 17 bits
   * - Product
     - k1 = c(a + b), k2 = a(d − c), k3 = b(c + d), re = k1 − k3, im = k1 + k2
     - operands within 18 bits
   * - Layer sum
     - eight products summed per part, no rounding
     - at most 37 bits
   * - Scaling
     - r = (sum + 2^(s−1)) >> s for s > 0, r = sum for s = 0, floor shift
     - then saturated to 16 bits
   * - Exponent
     - smallest e in 0 to 7 with every (v >> e) in −256 to 255, over the PRB's 24 values
     -
   * - Mantissa
     - m = v for e = 0, else (v + 2^(e−1)) >> e, saturated to −256 to 255
     - 9 bits

The three-multiplier product equals the ordinary complex product exactly, and a unit test checks this over random and extreme operands. The library checks every operand width at run time and throws if one is exceeded.

Note that group 12 holds only PRBs 48 to 50. We send the fourth PRB position of that group as 14 zero words per antenna, which is also what a zero input compresses to.

Framing
-------

A data section is one Ethernet II frame with EtherType 0x88B5. The section header, the 28-byte PRBs and the 520-byte weight sections are laid out as the Interface note gives them. Frames shorter than the Ethernet minimum are padded to a 46-byte payload, and the receiver accepts exactly that padding. The FCS is the IEEE 802.3 CRC-32, sent least significant byte first, and the wire form adds seven 0x55 bytes and the SFD.

The parser in the model sorts a received frame into FCS error, other EtherType, malformed section, data section or weight section. Runts below 64 bytes count as FCS errors. A malformed section is recognised by version, type, slot, symbol, layer, group, start PRB, PRB count, start plus count, and the exact length.

The link frame has the two marker words, two header words, 13 groups of one group word and 224 payload words, the trailer with the mute map and the CRC-16. The CRC uses polynomial 0x1021 and initial value 0xFFFF over words 2 to the trailer, most significant bit first.

Timing model
------------

The timing model replays the port frames in time order. Times are in ns of the testbench. Air tick 0 is the armed 1PPS edge, a tick is 1 / 30.72 MHz corrected by ``ppm_ref``, and a word clock is a quarter tick. For symbol k the model uses these times.

- The marker is at the symbol's start tick minus ``OUTPUT_OFFSET``.
- Group g leaves at marker + (4 + 225g) word clocks.
- Its deadline is marker + (4 + 225g − 384) word clocks + ``DEADLINE_TRIM`` ticks.
- The first marker is the first symbol whose start tick exceeds ``OUTPUT_OFFSET``.

A frame's end is its start plus 8 ns per byte, corrected by the port's ppm. The MAC result is counted there, and the section is checked against the window a little later. Each PRB is then claimed, dropped as late or dropped as a duplicate, with late taking precedence. The scheduler walks symbols and groups in order. It issues a group once all 8 × 4 PRBs and the slot's weights are complete, or mutes it at its deadline. Weight sections are accepted while their page is free of the slot four earlier and at least one symbol of the slot is still open for the group. Early sections, the slot release of k − 16 and the rejoin of a lost port at the next slot boundary of the marker time follow the fixed rules.

The rules leave the RTL some latency, so the model runs every case twice and requires the same link words and counters from both runs.

.. list-table:: Latency bounds of the two runs
   :header-rows: 1

   * - Latency
     - Fast run
     - Slow run
   * - frame end to window check
     - 50 ns
     - 4 µs
   * - frame end to each PRB written
     - 50 ns + 65 ns per PRB
     - 4 µs
   * - frame end to weights complete
     - 1.5 µs
     - 4 µs
   * - deadline to mute
     - 0
     - 200 ns
   * - port up to port seen up
     - 0
     - 10 µs

On top of that the model checks these margins on every section and fails the case if one is missed.

- A PRB in time ends at least 6 µs before its group's deadline.
- A late PRB starts at least 2 µs after the deadline.
- A duplicate arrives at least 5 µs before its group can become ready, so its group is surely still open.
- An early or window-edge section is checked at least 2 µs away from a marker that would change the decision.
- A weight section near a deadline is allowed only for groups whose data are incomplete anyway.
- No counted event falls inside the time in which a counter clear or the snapshot can take effect.

``casegen`` also spaces frames on a port by at least 300 ns beyond the end of the previous one, so the testbench never has to move a frame.

Readings we chose
-----------------

The Interface note leaves some counter details open. The model takes the readings below, and the RTL owners should confirm them.

.. list-table::
   :header-rows: 1

   * - Item
     - Reading in the model
   * - ``FRAMES_OK``
     - every frame of 64 bytes or more with a good FCS, including other EtherTypes and malformed sections
   * - ``DATA_SECTIONS``
     - every data section that passes the window check, even if all its PRBs are then late or duplicates
   * - ``PRB_EARLY``
     - every PRB of an early section, and of a data section from a port that has not yet rejoined
   * - ``WEIGHT_LATE``
     - once for each symbol muted while its weights were missing. The cases never count a mute that also lacks data.
   * - ``JOBS_DONE``
     - issued groups only, muted groups do not enter the array
   * - ``MUTED_SCHEDULER``
     - once per link for every muted group that the framer sends
   * - Window behind the marker
     - a section for the symbol just before the next marker is checked per group. The cases send nothing further behind.
   * - Cut frame
     - one ``FCS_ERRORS`` on the port, whether it is counted at once or when the clock returns

Case format
-----------

A case is a folder under ``tests/cases`` in the fixed format. Every file starts with one comment line that names the generator, scenario and seed, and ``config.txt`` also holds the seed. A few details are our own choices.

- A port line holds the start time and the wire bytes as one run of hex digits, two per byte, without spaces.
- Link words and register values are lower-case hex.
- ``expect.txt`` lists the muted groups of every compared symbol, the counters that are not zero and every section that is not simply written.

Every case starts the same way. Configuration writes and read-backs run from 20 µs, and the 1PPS and the 10 ms strobe rise together at 100 µs. ``OUTPUT_OFFSET`` is chosen so that the first marker comes 150 ticks (4.9 µs) after the 1PPS. The first four symbols carry no data and go out fully muted, which checks the first marker and the header words without depending on how the scheduler starts.

Counters are compared through the shadow copies (0x3000 and 0x3100 onwards). The case writes ``COUNTER_CLEAR`` of the word domain after the first marker and of the buffer domain after the second, so the start-up symbols are not counted. It writes ``SNAPSHOT`` after the last data symbol, and ``check_counters`` follows 40 µs later. Each of these writes lands in the quiet gap of a symbol, between its CRC (word 2,931) and the next group-0 deadline (word 4,384 − 380 = 4,004). That gap is 1,073 word clocks, or 8.7 µs. The write is issued 5 µs before the gap, so it takes effect inside the gap if the SPI write needs between 5.4 µs and 13 µs. At 10 MHz it needs 5.6 µs.

Cases
-----

All cases run at 51 PRBs, 8 layers and 16 antennas. Each CI case's file set is below 1.7 MB and each CI case ends by 1.32 ms of simulated time, of which the last 0.45 ms are counter reads. ``long_full_rate`` is for the full-length run of ``make full`` only (3.9 MB, 2.28 ms).

.. list-table::
   :header-rows: 1

   * - Case
     - Seed
     - What it shows
     - Counters of note
   * - ``full_rate``
     - 1
     - ten symbols of full-rate data in one to three sections per layer, shuffled over the ports, with the next slot's weights mixed in. One symbol is near full scale, so 98 outputs saturate.
     - 156 data sections, 130 groups issued
   * - ``stalls``
     - 2
     - port 2 stalls and then sends layer 5 of one symbol as one-group sections starting at group 12, so groups 0 to 8 are late. Two symbols come as a burst with all ports on one layer at once, one symbol is never sent, and three follow back to back. ``PRECODE_SHIFT`` is 14.
     - ``PRB_LATE`` 36, 48 groups muted
   * - ``errors``
     - 3
     - bad FCS, a truncated frame, a runt, eleven malformed data sections, two malformed weight sections, EtherType 0x88B6, a VLAN tag and an IPv4 frame. Corrupted copies carry other values than the real section. Layer 3, PRBs 20 to 27 of one symbol exist only with a bad FCS.
     - groups 5 and 6 of that symbol muted, 13 malformed, 4 FCS errors, 3 other type
   * - ``late_early_dup``
     - 4
     - ``WINDOW_DEPTH`` 5. A late piece mutes groups 0 and 1. A section six symbols ahead is early and one five ahead is kept. A whole layer arrives twice and two sections overlap by six PRBs. A PRB resent after its group was issued counts as late. One weight section comes twice and one finds its page held.
     - ``PRB_EARLY`` 51, ``PRB_LATE`` 12, ``PRB_DUPLICATE`` 57, ``WEIGHT_EARLY`` 1, ``WEIGHT_DUPLICATE`` 1
   * - ``lost_port``
     - 5
     - port 1 goes down in mid-symbol with a frame cut short, and returns 31 µs before the next slot boundary. Its sections before that boundary are early. Quarter-band sections make the mutes partial.
     - ``LINK_DOWN`` 1, one FCS error, ``PRB_EARLY`` 38, 53 groups muted
   * - ``late_last_group``
     - 6
     - layer 5, PRBs 48 to 50 arrive 5 µs after the marker and group 12 is still precoded. In a later symbol the same piece starts 2.5 µs after group 12's deadline and group 12 is muted. ``DEADLINE_TRIM`` is −8.
     - ``PRB_LATE`` 3
   * - ``weights_late``
     - 7
     - the weights of slot 1, group 6 arrive 2.5 µs after the deadline of symbol 3. Symbols 0 to 3 mute group 6 and symbols 4 to 13 precode it.
     - ``WEIGHT_LATE`` 4
   * - ``late_group0``
     - 8
     - a full-band section of layer 5 ends 0.35 µs after group 0's deadline. Group 0 is muted and groups 1 to 12 are precoded.
     - ``PRB_LATE`` 4
   * - ``long_full_rate``
     - 9
     - three whole slots (42 symbols) of full-rate data in one to three sections per layer, shuffled over the ports, with the next slot's weights one group per symbol period. The last slot's weights reuse page 0.
     - 672 data sections, 546 groups issued
   * - ``catch_up``
     - 10
     - in three consecutive symbols all eight layers come as full-band sections, two per port back to back, and the last section on every port ends 1.2 µs before group 0's deadline. All 13 groups of each symbol are precoded back to back while the link is sending. Ordinary symbols before and after fill the framer buffers.
     - 73 data sections, 78 groups issued

The ``late_group0`` case cannot keep the general margins, because consecutive group deadlines are only 1.83 µs apart. It needs the window check to start on the section within 0.35 µs of its end and to write PRB 7 within 1.15 µs, so the model runs it with those bounds. The other ports are kept quiet from 4.5 µs before to 2 µs after the end of that frame.

The last four sections of each burst in ``catch_up`` run with the same tight bounds. Note that with four ports ending together the image takes longer than those bounds (0.92 µs from the end of the sections to the issue of group 0, where the slow run assumes 0.65 µs). The case therefore sets its 1.2 µs margin from the image's own figure, and it holds while group 0 is issued within 1.2 µs.

EVM
---

``evm`` drives the bit-exact chain with the same stimulus as the cases and compares it with double-precision arithmetic on the same decompressed inputs. We used these input statistics.

- Layers 0, 3 and 6 carry 64QAM, layers 1, 4 and 7 carry 16QAM, and layers 2 and 5 carry QPSK, with random symbols on every subcarrier.
- Every PRB has one level for all layers, a complex RMS of (64 to 127) × 2^(0 to 7) LSB drawn uniformly in both parts. That spreads the levels over about 48 dB, from −54 dBFS to −6 dBFS, and the input exponents over 0 to 7.
- Each layer of a PRB sits up to 3 dB below that level.
- The samples are rounded to 16 bits and compressed with the image's own rule.
- The weights of each slot and group are a 16 × 8 complex Gaussian matrix with orthonormal columns (modified Gram-Schmidt), rounded to Q15. Each antenna output then has about half the power of one layer.
- ``PRECODE_SHIFT`` is 15.

EVM is taken per block (one PRB of one layer or one antenna) relative to the block's own power. The tables give the RMS over all blocks, the 99th percentile and the worst block, from ``make -C model evm`` (``build/model/evm --seed 1 --symbols 200``). A second seed moved the RMS figures by at most 0.011 points.

.. list-table::
   :header-rows: 1

   * - Measure
     - Blocks
     - RMS EVM
     - 99th percentile
     - Worst
   * - input BFP, 64QAM layers
     - 30,600
     - 0.232 % (−52.7 dB)
     - 0.508 %
     - 0.751 %
   * - input BFP, 16QAM layers
     - 30,600
     - 0.202 % (−53.9 dB)
     - 0.468 %
     - 0.704 %
   * - input BFP, QPSK layers
     - 20,400
     - 0.145 % (−56.7 dB)
     - 0.372 %
     - 0.389 %
   * - precoder output (16 bits) against double
     - 163,200
     - 0.336 % (−49.5 dB)
     - 1.147 %
     - 2.394 %
   * - output compression (9-bit BFP) against 16 bits
     - 163,200
     - 0.334 % (−49.5 dB)
     - 0.648 %
     - 1.058 %
   * - link output against double
     - 163,200
     - 0.474 % (−46.5 dB)
     - 1.147 %
     - 2.394 %

.. list-table:: The same chain by output exponent
   :header-rows: 1

   * - Output exponent
     - Blocks
     - Precoder against double
     - Compression
     - Link output against double
   * - 0
     - 44,231
     - 0.630 %
     - 0
     - 0.630 %
   * - 1
     - 20,354
     - 0.185 %
     - 0.452 %
     - 0.489 %
   * - 2
     - 20,131
     - 0.091 %
     - 0.386 %
     - 0.397 %
   * - 3 to 5
     - 59,973
     - 0.013 % to 0.046 %
     - 0.366 % to 0.371 %
     - 0.366 % to 0.374 %
   * - 6
     - 16,829
     - 0.008 %
     - 0.382 %
     - 0.382 %
   * - 7
     - 1,682
     - 0.006 %
     - 0.503 %
     - 0.503 %

The compression error of the 9-bit output stays near 0.37 % wherever the exponent is 2 or more. Below that the 16-bit rounding after the precoder dominates, because a PRB at −54 dBFS leaves the precoder with an RMS of only about 40 LSB at ``PRECODE_SHIFT`` 15. A lower shift for weak carriers would trade that against saturation at the top. No output saturated in this run.

Unit tests
----------

``make -C model test`` ran 34 tests and all passed.

.. list-table::
   :header-rows: 1

   * - Group
     - Tests
     - What they check
   * - Arithmetic
     - 10
     - decompression, exponent choice at every boundary (255, 256, −256, −257, 511, 512, 16,383, 16,384, full scale), mantissa rounding and saturation, error within half a step over 20,000 PRBs, the three-multiplier product against the direct product (extremes and 100,000 random), weight term widths, rounding half up for positive and negative sums, saturation, the precoder against a four-multiplier reference, a unit weight
   * - CRC
     - 4
     - CRC-32 of "123456789" is 0xCBF43926, CRC-16 of it is 0x29B1, the word CRC is MSB first, and the CRC-32 residue over a frame and its FCS is 0x2144DF1C
   * - Sections
     - 7
     - data and weight round trips through Ethernet framing and parsing, PRB bit order, padding and runts, FCS and EtherType errors, every malformed header and length, ignored exponent bits
   * - Link frame
     - 3
     - PRB word packing, frame layout, header, group words, trailer and CRC, the empty fourth PRB of group 12
   * - Time base
     - 6
     - symbol starts, the first marker, deadline and send arithmetic with trim and ppm, the next-marker change, the symbol count and weight page through the frame-number wrap, header fields to symbols
   * - Timing model
     - 4
     - a complete symbol precoded bit-exactly, a late PRB muting its group, duplicates and early sections, and the margin check flagging a section that ends 1 µs before its deadline

What was not run
----------------

- The cases run against the RTL in CI (tests/ci_cases.txt) and, for ``long_full_rate``, in the full-length run of ``make full``.
- The cut frame in ``lost_port`` ends 8 ns before ``port_down``. The case does not stop the receive clock while RX_CTL is still high.
- No case covers a domain reset, a lost reference or a strobe away from the 1PPS.
