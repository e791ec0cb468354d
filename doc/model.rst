Bit-exact model and test cases
==============================

The model is a C++17 library in ``model/src`` with two programs on top of it. ``casegen`` writes the top-level test cases, and ``evm`` measures the compression EVM. The library holds the whole data path of the image in integer arithmetic, the section and Ethernet framing, the link frame, and an event model of the time base, the reception window and the scheduler. Given the carrier and the timed frames on the four ports, it predicts every link word of every symbol frame and every counter. The carrier N (1 to 56 PRBs) is an input of the model, of the generator and of the EVM, and it can change in the middle of a case.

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
     - prints the EVM tables below, at 56, 51, 38, 24 and 11 PRBs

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

A carrier of N PRBs has G = ceil(N / 4) groups, and the last holds N − 4(G − 1) PRBs. The model precodes only the PRBs of the carrier. The framer in the model writes zero words for every PRB position of the last group beyond N, whatever the group holds, as the image does after a change from a wider carrier.

Framing
-------

A data section is one Ethernet II frame with EtherType 0x88B5. The section header, the 28-byte PRBs and the 520-byte weight sections are laid out as the Interface note gives them. Frames shorter than the Ethernet minimum are padded to a 46-byte payload, and the receiver accepts exactly that padding. The FCS is the IEEE 802.3 CRC-32, sent least significant byte first, and the wire form adds seven 0x55 bytes and the SFD.

The parser in the model sorts a received frame into FCS error, oversize frame, other EtherType, malformed section, data section or weight section. Frames below 64 bytes count as FCS errors, and frames above 1,518 bytes (from the destination address to the FCS) as oversize frames, whatever their FCS. A malformed section is recognised by version, type, slot, symbol, layer, start PRB (0 to 55), PRB count (1 to 53), the exact length, and by the carrier in force when the frame ends: a data section whose start plus count exceeds N, and a weight section for a group of G or more.

A data section of 53 PRBs fills 1,510 bytes, and one more PRB would take 1,538, so 53 is the largest section at the standard frame limit. A whole 56-PRB layer (1,594 bytes) never fits one frame, and at 54 to 56 PRBs every layer of a symbol travels in at least two sections. Up to 53 PRBs a layer can come whole. A header count of 54 to 56 can only arrive in a frame that the MAC drops first, or with a length that does not match.

The link frame has the two marker words, two header words, G groups of one group word and 224 payload words, the trailer with the mute map (bits G − 1 to 0) and the CRC-16, 4 + 225G + 2 words in all. Header word 3 holds the link in bits 13 to 12, the symbol in bits 11 to 8, N mod 4 in bits 5 to 4 and G in bits 3 to 0, so at 56 PRBs it is the word of release 2.0. The CRC uses polynomial 0x1021 and initial value 0xFFFF over words 2 to the trailer, most significant bit first.

.. list-table:: Link frame by carrier
   :header-rows: 1

   * - N
     - G
     - PRBs in the last group
     - Trailer, CRC
     - Frame words
   * - 1
     - 1
     - 1
     - 229, 230
     - 231
   * - 11
     - 3
     - 3
     - 679, 680
     - 681
   * - 24
     - 6
     - 4
     - 1,354, 1,355
     - 1,356
   * - 38
     - 10
     - 2
     - 2,254, 2,255
     - 2,256
   * - 51
     - 13
     - 3
     - 2,929, 2,930
     - 2,931
   * - 53
     - 14
     - 1
     - 3,154, 3,155
     - 3,156
   * - 56
     - 14
     - 4
     - 3,154, 3,155
     - 3,156

Timing model
------------

The timing model replays the port frames in time order. Times are in ns of the testbench. Air tick 0 is the armed 1PPS edge, a tick is 1 / 30.72 MHz corrected by ``ppm_ref``, and a word clock is a quarter tick. For symbol k the model uses these times.

- The marker is at the symbol's start tick minus ``OUTPUT_OFFSET``.
- Group g leaves at marker + (4 + 225g) word clocks.
- Its deadline is marker + (4 + 225g − 384) word clocks + ``DEADLINE_TRIM`` ticks.
- The first marker is the first symbol whose start tick exceeds ``OUTPUT_OFFSET``.

A frame's end is its start plus 8 ns per byte, corrected by the port's ppm. The MAC result is counted there, and the section is checked against the window a little later. Each PRB is then claimed, dropped as late or dropped as a duplicate, with late taking precedence. The scheduler walks symbols and groups in order. It issues a group once all 8 × 4 PRBs and the slot's weights are complete, or mutes it at its deadline. Weight sections are accepted while their page is free of the slot four earlier and at least one symbol of the slot is still open for the group. Early sections, the slot release of k − 16 and the rejoin of a lost port at the next slot boundary of the marker time follow the fixed rules.

A carrier change is given to the model as the span in which the hold of both data-path domains starts and ends, and the new N. The scheduler stops at the earliest start of the hold. At its latest end the model drops every claim, every buffered PRB, every weight group and every scheduler decision, which is the data-path state that the hold clears, and the scheduler starts again at the first symbol whose group-0 deadline is still ahead. Registers and counters keep their values. Acceptance (``BUF_CONTROL`` bit 0) and the links (``WORD_CONTROL`` bit 0) are given as the spans in which their clearing and setting writes land. A section checked while acceptance is closed is dropped and counted only where the MAC and the parser count it (``FRAMES_OK``, ``MALFORMED``), as the image's section lanes ignore it. A symbol whose frame lies between the links stopping and starting again is not sent. The model predicts no frame whose marker falls within 10 µs after the links start again, and no counter that runs across a change. After a hold the buffer domain takes no section for 2,048 buffer clocks and until its time copy has arrived (specification, Carrier change). The model does not time that restart, so it refuses a case in which a section is checked, with acceptance open, between a hold and the next slot boundary of the marker time.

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
   * - frame end to each PRB complete, last sections of a four-port burst
     - 50 ns + 65 ns per PRB
     - 683 ns + 86.8 ns per PRB, so group 0 at 943 ns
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
- No section is checked within 2 µs of the time in which a ``BUF_CONTROL`` write can take effect.
- No frame ends later than 6 µs before the earliest start of a carrier hold, and none starts sooner than 2 µs after its latest end.

``casegen`` also spaces frames on a port by at least 300 ns beyond the end of the previous one, so the testbench never has to move a frame. It places frames greedily in the order of their earliest start. When a frame would end after its latest time, it is moved ahead of the frames that may start with it or before it, and the placement starts over.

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
   * - Frame over 1,518 bytes
     - one ``OVERSIZE_FRAMES`` (port counter 7) on the port at the frame end, and no ``FCS_ERRORS`` or ``FRAMES_OK``
   * - Section while acceptance is closed
     - dropped whole, counted in ``FRAMES_OK`` and, when malformed, in ``MALFORMED``, and nowhere else (no ``DATA_SECTIONS``, ``PRB_EARLY`` or claim)
   * - Length of a carrier hold
     - ends within 8 µs of the ``CARRIER_PRBS`` write taking effect, so at most 19 µs after the write is issued

Case format
-----------

A case is a folder under ``tests/cases`` in the fixed format. Every file starts with one comment line that names the generator, scenario and seed, and ``config.txt`` also holds the seed. A few details are our own choices.

- A port line holds the start time and the wire bytes as one run of hex digits, two per byte, without spaces.
- Link words and register values are lower-case hex.
- ``expect.txt`` lists the muted groups of every compared symbol, the counters that are not zero and every section that is not simply written. A line under the description counts the layers of a symbol that came in two or more sections, and how many of them used more than one port, sent higher PRBs first or were cut inside a group.

Every case starts the same way. Configuration writes and read-backs run from 20 µs, and the 1PPS and the 10 ms strobe rise together at 100 µs. ``OUTPUT_OFFSET`` is chosen so that the first marker comes 150 ticks (4.9 µs) after the 1PPS. The first four symbols carry no data and go out fully muted, which checks the first marker and the header words without depending on how the scheduler starts.

Counters are compared through the shadow copies (0x3000 and 0x3100 onwards). The case writes ``COUNTER_CLEAR`` of the word domain after the first marker and of the buffer domain after the second, so the start-up symbols are not counted. It writes ``SNAPSHOT`` after the last data symbol, and ``check_counters`` follows 40 µs later. Each of these writes lands in the quiet gap of a symbol, between its CRC (word 3,156) and the next group-0 deadline (word 4,384 − 380 = 4,004). That gap is 848 word clocks, or 6.9 µs, and 6.64 µs with ``DEADLINE_TRIM`` at −8. The write is issued 5 µs before the gap, so it takes effect inside the gap if the SPI write needs between 5.4 µs and 11 µs. At 10 MHz it needs 5.6 µs. At 51 PRBs the gap was 1,073 word clocks and the cases allowed up to 13 µs. A narrower carrier ends its frame sooner, so its gap contains the 56-PRB gap, and every case places its writes at the 56-PRB position whatever the carrier.

A case at another carrier than 56 PRBs writes ``CARRIER_PRBS`` at 84 µs, after the other configuration writes, and polls ``STATUS`` with the ``carrier_wait`` event. ``config.txt`` gives that carrier as ``nprb``. At the end, after the counter reads, the case reads ``CARRIER_PRBS`` (N in bits 5 to 0 and 13 to 8), ``BUF_CARRIER`` and ``WORD_CARRIER``.

A carrier change follows the host procedure, with one SPI write in the quiet gap of each symbol from the gap after symbol c on.

.. list-table:: Writes of a carrier change
   :header-rows: 1

   * - Gap after
     - Write
     - Effect
   * - c
     - ``BUF_CONTROL`` 0x000000F0
     - acceptance closes, the port enables stay
   * - c + 1
     - ``WORD_CONTROL`` 0
     - the links stop after the frame of symbol c + 1, the last at the old carrier
   * - c + 2
     - ``SNAPSHOT`` (``change_56_53`` only)
     - counters of the old carrier, read at the end
   * - c + 2, or c + 3 after a snapshot
     - ``CARRIER_PRBS`` N, then ``carrier_wait``
     - the hold, a few µs
   * - one symbol later
     - ``WORD_CONTROL`` 1
     - the links start at the next marker, at least 22 µs after the hold has ended
   * - one symbol later, the first symbol of a slot
     - ``BUF_CONTROL`` 0x000000F1
     - acceptance opens, at least 50 µs after the hold has ended and after the ports may rejoin
   * - the next two
     - both ``COUNTER_CLEAR`` (not in ``change_56_53``)
     - the counters start again at the new carrier

The ports are quiet from 0.6 µs before each ``BUF_CONTROL`` write is issued to 13 µs after it, and from 0.6 µs before the ``CARRIER_PRBS`` write to 2.5 µs after the latest end of the hold. No new key is needed in ``config.txt``: ``nprb`` gives the carrier at configuration, and the carrier in force after each accepted ``CARRIER_PRBS`` write follows from ``events.txt``. The link files list the frames up to symbol c + 1 and from the second marker after the links start again. The frames in between are either not sent or sent within 10 µs of the links starting, which the model does not predict. The compare window covers the last run of consecutive listed symbols, which are the symbols after the change. Listed frames before the window are compared as well. In ``change_56_53`` the link files list symbols c and c + 1, the first three symbols after the change and the sixteen symbols 256 after the first 56-PRB data symbol, and the compare window covers those sixteen.

Cases
-----

The first fifteen cases run at 56 PRBs, 8 layers and 16 antennas. A whole layer does not fit one frame, so every layer of every symbol travels in two or more sections of at most 53 PRBs. In the random traffic each layer gets two or three sections, half the cuts fall on a group boundary and half inside a group, and the sections are shuffled over the ports. Over the 912 split layers of those CI cases, 86 % use more than one port, 68 % send higher PRBs first and 61 % are cut inside a group. The cases at other carriers send 40 % of their layers whole, in one section, and the rest in two or three sections as above.

Each CI case's file set is below 1.8 MB and each CI case ends by 1.35 ms of simulated time, of which the last 0.49 ms are counter reads. Three cases are larger. ``change_56_53`` needs 512 symbols after the change (2.5 MB, 19.85 ms), and ``long_full_rate`` and ``long_carrier_38`` are for full-length runs outside CI (4.2 MB and 2.9 MB, 2.31 ms each). The counters of note include the two start-up symbols after the clears (28 groups muted at 56 PRBs, 2G at G groups).

.. list-table::
   :header-rows: 1

   * - Case
     - Seed
     - What it shows
     - Counters of note
   * - ``full_rate``
     - 1
     - ten symbols of full-rate data in two or three sections per layer, shuffled over the ports, with the next slot's weights mixed in. One symbol is near full scale, so 104 outputs saturate.
     - 207 data sections, 140 groups issued
   * - ``stalls``
     - 2
     - port 2 stalls and then sends layer 5 of one symbol as one-group sections starting at group 13, so groups 0 to 11 are late. Two symbols come as a burst in quarter sections (cuts at PRBs 14, 28 and 42) with all ports on one layer at once, one symbol is never sent, and three follow back to back. ``PRECODE_SHIFT`` is 14.
     - ``PRB_LATE`` 48, 54 groups muted
   * - ``errors``
     - 3
     - bad FCS, a truncated frame, a runt, eleven malformed data sections (among them start 56 and start plus count 57), two malformed weight sections (group 14 and 516 bytes), EtherType 0x88B6, a VLAN tag and an IPv4 frame. Corrupted copies carry other values than the real section. Layer 3, PRBs 20 to 27 of one symbol exist only with a bad FCS.
     - groups 5 and 6 of that symbol muted, 13 malformed, 4 FCS errors, 3 other type
   * - ``late_early_dup``
     - 4
     - ``WINDOW_DEPTH`` 5. A late piece mutes groups 0 and 1. Two sections six symbols ahead are early and two five ahead are kept. A whole layer arrives twice, cut at other PRBs the second time, and two sections overlap by six PRBs. A PRB resent after its group was issued counts as late. One weight section comes twice and one finds its page held.
     - ``PRB_EARLY`` 56, ``PRB_LATE`` 12, ``PRB_DUPLICATE`` 62, ``WEIGHT_EARLY`` 1, ``WEIGHT_DUPLICATE`` 1
   * - ``lost_port``
     - 5
     - port 1 goes down in mid-symbol with a frame cut short, and returns 31 µs before the next slot boundary. Its sections before that boundary are early. Quarter-band sections make the mutes partial.
     - ``LINK_DOWN`` 1, one FCS error, ``PRB_EARLY`` 42, 57 groups muted
   * - ``late_last_group``
     - 6
     - layer 5, PRBs 52 to 55 arrive 5 µs after the marker and group 13 is still precoded. In a later symbol the same piece starts 2.5 µs after group 13's deadline and group 13 is muted. ``DEADLINE_TRIM`` is −8.
     - ``PRB_LATE`` 4
   * - ``weights_late``
     - 7
     - the weights of slot 1, group 6 arrive 2.5 µs after the deadline of symbol 3. Symbols 0 to 3 mute group 6 and symbols 4 to 13 precode it.
     - ``WEIGHT_LATE`` 4
   * - ``late_group0``
     - 8
     - the largest section of layer 5 (PRBs 0 to 52) ends 0.35 µs after group 0's deadline. Group 0 is muted and groups 1 to 13 are precoded.
     - ``PRB_LATE`` 4
   * - ``long_full_rate``
     - 9
     - three whole slots (42 symbols) of full-rate data in exactly two sections per layer, the port load that the specification derives, shuffled over the ports, with the next slot's weights one group per symbol period. The last slot's weights reuse page 0.
     - 672 data sections, 588 groups issued
   * - ``catch_up``
     - 10
     - in three consecutive symbols all eight layers come in halves of 28 PRBs, four per port back to back, and the last section on every port, which holds group 0, ends at the latest arrival of the specification, 943 ns before group 0's deadline, less at most one byte time. All 14 groups of each symbol are precoded back to back while the link is sending. Ordinary symbols before and after fill the framer buffers.
     - 110 data sections, 84 groups issued
   * - ``split_ports``
     - 11
     - the halves of layer 3 (cut at PRB 28) on ports 1 and 2, high half first, low half first, and both at once. Then the low half comes late on port 0 and mutes groups 0 to 6 only, and in the next symbol the high half comes after group 13's deadline on port 3 and mutes groups 7 to 13 only.
     - ``PRB_LATE`` 56
   * - ``split_points``
     - 12
     - every layer cut at PRB 28, then at PRB 30 (group 7 put together from two ports), then at PRB 3 + 7l (the largest section, four cuts inside a group and two on a boundary), then in three sections. Last, layer 2 is cut at PRB 38 and PRBs 0 to 37 come late, so groups 0 to 9 are muted, group 9 although PRBs 38 and 39 were in time.
     - ``PRB_LATE`` 38
   * - ``group13``
     - 13
     - PRBs 52 to 55 of every layer as sections of their own, 5 µs after the marker, and group 13 is precoded. In the next symbol one layer's group 13 comes late and only group 13 is muted. The weights of slot 1, group 13 come after its deadline in symbol 2, so symbols 0 to 2 of slot 1 mute group 13 and symbol 3 precodes it.
     - ``PRB_LATE`` 4, ``WEIGHT_LATE`` 3
   * - ``beyond_carrier``
     - 14
     - five malformed data sections with other values ahead of the real ones (start 4 and count 53 in a 1,510-byte frame, start 55 and count 2, start 50 and count 7, start 56, a count of 54 over 53 PRBs) and a weight section for group 14. Nothing is muted. In the next symbol every layer sends PRBs 3 to 55 as one section.
     - 6 malformed (2, 2, 1, 1 on ports 0 to 3)
   * - ``oversize_frames``
     - 15
     - a 56-PRB section of 1,594 bytes with other values ahead of the real sections, a 54-PRB section of 1,538 bytes that alone carries PRBs 20 to 27 of one layer, and IPv4 frames of 1,519 and 1,518 bytes.
     - ``OVERSIZE_FRAMES`` 1 on each of ports 1 to 3, groups 5 and 6 of one symbol muted, 1 other type
   * - ``carrier_11``, ``carrier_24``, ``carrier_38``, ``carrier_51``, ``carrier_53``, ``carrier_1``
     - 16, 17, 18, 19, 21, 20
     - eight data symbols at the carrier set during configuration. In the first, sections beyond the carrier (start plus count of N + 1, a start of N and, up to 52 PRBs, a whole layer and one PRB more) and a weight section for group G. Then layer 5, PRBs 0 to 3 start after group 0's deadline, layer 2's last group comes after its own deadline, and the halves of layer 6 arrive high half first on two ports. At 53 PRBs the last group holds PRB 52 alone, and at 1 PRB every layer is one section of one PRB.
     - ``MALFORMED`` 4 (3 at 53 and at 1 PRB), ``PRB_LATE`` 7, 8, 6, 7, 5 and 2
   * - ``change_56_24``, ``change_24_56``, ``change_56_1``
     - 22, 23, 25
     - three data symbols at the old carrier, then the change. Layers 0 and 1 of the next symbol are written before acceptance closes and cleared by the change, and layers 2 and 3 arrive after it and are dropped. Four data symbols follow at the new carrier. In the first of them, layer 4's group 1 (group 0 at 1 PRB) arrives after the slot boundary that follows the hold but before acceptance opens, and is muted. The second carries sections beyond the new carrier. At 1 PRB, PRBs 1 to 3 go out as zero words.
     - counters cleared after the change. ``MALFORMED`` 4, 3 and 3, ``GROUPS_ISSUED`` 23, 55 and 3
   * - ``change_56_53``
     - 24
     - sixteen symbols of full traffic at 56 PRBs, so PRBs 53 to 55 hold data and tags in every buffer slot, then the change. For 512 symbols only group 13 is sent (PRB 52 of all eight layers and the group's weights every slot) and PRBs 53 to 55 must be zero words. The sixteen frames 256 symbols after the 56-PRB ones, where the tags match again, are compared word for word.
     - counters of the 56-PRB part, taken by a ``SNAPSHOT`` before the change: 324 data sections, 224 groups issued
   * - ``long_carrier_38``
     - 26
     - as ``long_full_rate`` at 38 PRBs, set during configuration, for a full-length run at a narrower carrier. Every layer travels whole in one section.
     - 336 data sections, 420 groups issued

The ``late_group0`` case cannot keep the general margins, because consecutive group deadlines are only 1.83 µs apart. It needs the window check to start on the section within 0.35 µs of its end and to write PRB 7 within 1.15 µs, so the model runs it with those bounds. The other ports are kept quiet from 4.5 µs before to 2 µs after the end of that frame.

The last four sections of each burst in ``catch_up`` are exempt from the same margins, and the model times them with the bound for a burst that ends on four ports together (specification, section Catch-up after late sections). In the slow run each of their PRBs is complete exactly as late as that bound allows, so group 0 becomes ready at its deadline. ``latest_burst_end_ns()`` in ``model/src/arrival.h`` gives the latest end of such a burst, and the case ends its bursts there. A burst that ended later would be muted in the slow run only, and the generator would refuse the case.

We ran the new cases with ``tb/run_case.sh`` against the image with the run-time carrier, ten of them side by side, and all passed. ``full_rate`` and ``beyond_carrier``, whose files did not change, passed in the same batch.

.. list-table:: Runs against the image, Verilator
   :header-rows: 1

   * - Case
     - Simulated
     - Wall time
     - Outcome
   * - ``carrier_1``, ``carrier_11``, ``carrier_24``, ``carrier_38``, ``carrier_51``, ``carrier_53``
     - 1.10 ms
     - 29 to 43 s
     - ``PASS``, 13 frames compared per link, 326 checks each
   * - ``change_56_24``, ``change_24_56``, ``change_56_1``
     - 1.31 ms
     - 42 to 50 s
     - ``PASS``, 16 frames compared per link (7 at the old carrier, 9 at the new), all four links start on one marker after the change
   * - ``change_56_53``
     - 19.85 ms
     - 436 s alone, 498 s beside the others
     - ``PASS``, 550 frames received and checked for zero words beyond the carrier, 21 compared per link
   * - ``carrier_53`` with ``CARRIER_PRBS`` and ``nprb`` set to 52
     - 1.10 ms
     - not timed
     - ``FAIL 69``, the frames have 2,931 words where 3,156 are expected
   * - ``change_56_24 +corrupt=2:10:700:3``
     - 1.31 ms
     - not timed
     - ``FAIL 1`` at the flipped word of a 24-PRB frame

The simulator runs at about 40 µs of simulated time per second whatever the traffic, so the length of ``change_56_53`` comes from its 512 symbols and not from its sections. A lighter traffic pattern would not shorten it.

EVM
---

``evm`` drives the bit-exact chain with the same stimulus as the cases and compares it with double-precision arithmetic on the same decompressed inputs. We used these input statistics.

- Layers 0, 3 and 6 carry 64QAM, layers 1, 4 and 7 carry 16QAM, and layers 2 and 5 carry QPSK, with random symbols on every subcarrier.
- Every PRB has one level for all layers, a complex RMS of (64 to 127) × 2^(0 to 7) LSB drawn uniformly in both parts. That spreads the levels over about 48 dB, from −54 dBFS to −6 dBFS, and the input exponents over 0 to 7.
- Each layer of a PRB sits up to 3 dB below that level.
- The samples are rounded to 16 bits and compressed with the image's own rule.
- The weights of each slot and group are a 16 × 8 complex Gaussian matrix with orthonormal columns (modified Gram-Schmidt), rounded to Q15. Each antenna output then has about half the power of one layer.
- ``PRECODE_SHIFT`` is 15.

EVM is taken per block (one PRB of one layer or one antenna) relative to the block's own power. The tables give the RMS over all blocks, the 99th percentile and the worst block, from ``make -C model evm`` (``build/model/evm --seed 1 --symbols 200 --nprb 56``). A second seed moved the RMS figures by at most 0.011 points.

.. list-table::
   :header-rows: 1

   * - Measure
     - Blocks
     - RMS EVM
     - 99th percentile
     - Worst
   * - input BFP, 64QAM layers
     - 33,600
     - 0.232 % (−52.7 dB)
     - 0.506 %
     - 0.751 %
   * - input BFP, 16QAM layers
     - 33,600
     - 0.202 % (−53.9 dB)
     - 0.469 %
     - 0.745 %
   * - input BFP, QPSK layers
     - 22,400
     - 0.146 % (−56.7 dB)
     - 0.372 %
     - 0.389 %
   * - precoder output (16 bits) against double
     - 179,200
     - 0.337 % (−49.4 dB)
     - 1.149 %
     - 2.394 %
   * - output compression (9-bit BFP) against 16 bits
     - 179,200
     - 0.334 % (−49.5 dB)
     - 0.648 %
     - 1.058 %
   * - link output against double
     - 179,200
     - 0.474 % (−46.5 dB)
     - 1.149 %
     - 2.394 %

The same run at the other carriers draws its levels and weights from the same statistics, and the carrier does not change the EVM. Each row below is ``build/model/evm --seed 1 --symbols 200 --nprb N``.

.. list-table:: EVM by carrier
   :header-rows: 1

   * - N
     - Output blocks
     - Input BFP, all layers
     - Precoder against double
     - Compression
     - Link output against double (99th percentile, worst)
   * - 56
     - 179,200
     - 0.202 %
     - 0.337 %
     - 0.334 %
     - 0.474 % (1.149 %, 2.394 %)
   * - 51
     - 163,200
     - 0.202 %
     - 0.336 %
     - 0.334 %
     - 0.474 % (1.147 %, 2.394 %)
   * - 38
     - 121,600
     - 0.202 %
     - 0.336 %
     - 0.334 %
     - 0.473 % (1.139 %, 2.347 %)
   * - 24
     - 76,800
     - 0.201 %
     - 0.334 %
     - 0.333 %
     - 0.472 % (1.128 %, 2.268 %)
   * - 11
     - 35,200
     - 0.199 %
     - 0.339 %
     - 0.331 %
     - 0.474 % (1.125 %, 2.039 %)

The worst block falls as the carrier narrows only because there are fewer blocks to draw it from.

.. list-table:: The same chain by output exponent, 56 PRBs
   :header-rows: 1

   * - Output exponent
     - Blocks
     - Precoder against double
     - Compression
     - Link output against double
   * - 0
     - 48,574
     - 0.631 %
     - 0
     - 0.631 %
   * - 1
     - 22,417
     - 0.185 %
     - 0.452 %
     - 0.488 %
   * - 2
     - 22,062
     - 0.091 %
     - 0.386 %
     - 0.396 %
   * - 3 to 5
     - 65,970
     - 0.013 % to 0.046 %
     - 0.366 % to 0.372 %
     - 0.366 % to 0.375 %
   * - 6
     - 18,366
     - 0.008 %
     - 0.383 %
     - 0.383 %
   * - 7
     - 1,811
     - 0.006 %
     - 0.503 %
     - 0.503 %

The compression error of the 9-bit output stays near 0.37 % wherever the exponent is 2 or more. Below that the 16-bit rounding after the precoder dominates, because a PRB at −54 dBFS leaves the precoder with an RMS of only about 40 LSB at ``PRECODE_SHIFT`` 15. A lower shift for weak carriers would trade that against saturation at the top. No output saturated in this run.

Unit tests
----------

``make -C model test`` ran 49 tests and all passed. With the 1,518-byte check taken out of the parser, the oversize test of the sections and the 53-PRB test of the timing model failed, as they must. With the burst budget cut by 11 buffer clocks, the budget test of the arrival group failed. The carrier tests were seen to fail on five faults planted one at a time in a copy of the library.

.. list-table:: Planted carrier faults
   :header-rows: 1

   * - Fault
     - Tests that failed
   * - the framer sends the buffered PRBs beyond the carrier
     - link frame at every carrier
   * - N mod 4 left out of header word 3
     - link frame at every carrier, narrow carrier bit-exact
   * - weight groups checked against 14 groups at every carrier
     - sections beyond the carrier, narrow carrier bit-exact
   * - the change keeps the claims, buffers and weights of the old carrier
     - carrier change in mid-traffic (the resent sections count as duplicates)
   * - sections checked while acceptance is closed are taken
     - carrier change in mid-traffic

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
     - 11
     - data and weight round trips through Ethernet framing and parsing, PRB bit order, padding and runts, FCS and EtherType errors, every malformed header and length, ignored exponent bits, the 53-PRB section in 1,510 bytes, start plus count of 56 and 57, frames of 1,519 to 1,594 bytes sorted out as oversize, and at 1, 4, 11, 24, 38, 51, 53 and 56 PRBs the last PRB taken, start plus count of N + 1, a start of N and a whole layer plus one PRB malformed, the largest section that fits taken, weight group G − 1 taken and G malformed
   * - Link frame
     - 4
     - PRB word packing, the 3,156-word frame layout, header with group count 14, group words, trailer and CRC, group 13 carrying PRBs 52 to 55 and muted alone, and at the same eight carriers the frame length (231, 231, 681, 1,356, 2,256, 2,931, 3,156 and 3,156 words), header word 3, group words, trailer, CRC and zero words at the positions beyond N although the group holds data
   * - Time base
     - 6
     - symbol starts, the first marker, deadline and send arithmetic with trim and ppm (group 13 and the frame end included), the next-marker change, the symbol count and weight page through the frame-number wrap, header fields to symbols
   * - Arrival and catch-up
     - 4
     - the receive-path budget of a four-port burst (84 buffer clocks and 32 ns, 943 ns in all, 4.04 µs before the marker), the spacing bars (234 from the steady rate, 235 from the burst at 14 groups, 252 and 236 at 13), group 13's slack at 234, 235 and 236 word clocks, a burst at the latest arrival precoded in both runs, and one 20 ns later muted in the slow run only
   * - Timing model
     - 10
     - the addresses and names of the counters, ``OVERSIZE_FRAMES`` included, a complete symbol in two sections per layer precoded bit-exactly, a late PRB muting its group, group 13 arriving after the marker and precoded, and late and muted alone, duplicates and early sections, a 53-PRB section taken while a 54-PRB copy and a 1,519-byte frame are counted as oversize and two sections with start plus count 57 as malformed, the margin check flagging a section that ends 1 µs before its deadline, a symbol at 11 PRBs precoded bit-exactly with three sections beyond the carrier counted as malformed, a change from 56 to 24 PRBs in mid-traffic (no frame while the links are off, 1,356-word frames after, a section written before the change and one dropped while acceptance is closed leaving no trace, the symbol precoded from the sections sent afterwards), and the margin check flagging a section during the hold or at the opening write

What was not run
----------------

- The cases run against the RTL in CI (tests/ci_cases.txt) and, for ``long_full_rate``, in the full-length run of ``make full``. The model does not run them against the RTL itself.
- The model predicts no frame in the first 10 µs after the links start again and no counter across a carrier hold, so the cases compare neither.
- A control-domain reset during a change or at a narrower carrier, refused ``CARRIER_PRBS`` writes and single-domain resets at a narrower carrier are not in the generated cases. The testbench's own cases cover them.
- The cut frame in ``lost_port`` ends 8 ns before ``port_down``. The case does not stop the receive clock while RX_CTL is still high.
- No case covers a domain reset, a lost reference or a strobe away from the 1PPS.
