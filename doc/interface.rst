Interface
=========

This note defines what is seen at the image's pins and registers. It is written so that a testbench or a downstream device can be built from it alone. The host sets the carrier at run time, from 1 to 56 PRBs, in ``CARRIER_PRBS``. A carrier of N PRBs has G = ⌈N / 4⌉ groups of four PRBs, of which the last holds N − 4(G − 1). Sizes given without N are those of the 56-PRB carrier, which is 14 full groups and the carrier at configuration. The counts at 11, 24, 38, 51 and 56 PRBs are tabled in the specification (section Carrier set at run time).

Top-level ports
---------------

Balls, banks and I/O standards are fixed in the pin plan (doc/pin_plan.rst) and in constraints/dlrp.lpf. Vectors are indexed by port or link number n.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side, VCCIO
     - Function
   * - ``clk_25m``
     - in
     - 1
     - top, 2.5 V
     - 25 MHz crystal oscillator, source of the 125 MHz control clock
   * - ``ref_clk``
     - in
     - 1
     - left, 2.5 V
     - 30.72 MHz radio reference
   * - ``phy_rxc[3:0]``
     - in
     - 4
     - top, 2.5 V
     - RGMII receive clock of port n, 125 MHz, centred on the data by the PHY
   * - ``phy_rx_ctl[3:0]``
     - in
     - 4
     - top, 2.5 V
     - RGMII RX_CTL
   * - ``phy_rxd[15:0]``
     - in
     - 16
     - top, 2.5 V
     - RGMII RXD, port n on bits 4n+3 to 4n
   * - ``phy_txc[3:0]``
     - out
     - 4
     - top, 2.5 V
     - RGMII transmit clock, 125 MHz from the control clock
   * - ``phy_tx_ctl[3:0]``
     - out
     - 4
     - top, 2.5 V
     - RGMII TX_CTL, held low (the image sends nothing)
   * - ``phy_txd[15:0]``
     - out
     - 16
     - top, 2.5 V
     - RGMII TXD, held low
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1, 1
     - top, 2.5 V
     - clause-22 management bus of the four PHYs, MDC at 2.40 MHz from the control clock. MDC is low and MDIO is released (board pull-up) while no command runs
   * - ``phy_reset_n``
     - out
     - 1
     - top, 2.5 V
     - PHY reset, from the control register
   * - ``link_clk[3:0]``
     - out
     - 4 pairs
     - left (links 0, 1), right (links 2, 3), LVDS
     - forwarded 245.76 MHz link clock
   * - ``link_data[15:0]``
     - out
     - 16 pairs
     - as ``link_clk``
     - link n data pairs on bits 4n+3 to 4n, 491.52 Mb/s each
   * - ``host_sclk``, ``host_cs_n``, ``host_mosi``
     - in
     - 3
     - bottom, 3.3 V
     - host SPI, mode 0, at most 10 MHz
   * - ``host_miso``
     - out
     - 1
     - bottom, 3.3 V
     - host SPI data out, high impedance while ``host_cs_n`` is high
   * - ``host_irq_n``
     - out
     - 1
     - bottom, 3.3 V
     - interrupt, low while an enabled status bit is set
   * - ``pps_in``
     - in
     - 1
     - bottom, 3.3 V
     - 1PPS, rising edge
   * - ``strobe_10ms``
     - in
     - 1
     - bottom, 3.3 V
     - radio frame strobe, rising edge starts frame time
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - 3
     - bottom, 3.3 V (configuration bank)
     - configuration flash after configuration; its clock leaves through ``USRMCLK``

Section framing
---------------

Every section travels in one Ethernet II frame. Frames without VLAN tags are expected; any EtherType other than 0x88B5 is dropped and counted as ``OTHER_TYPE``. The destination address is not checked. Multi-byte fields are big-endian.

.. list-table:: Section header (the first eight bytes after the EtherType)
   :header-rows: 1

   * - Byte
     - Data section
     - Weight section
   * - 0
     - version 1 in bits 7 to 4, type 1 in bits 3 to 0
     - version 1, type 2
   * - 1
     - frame number, 0 to 255
     - frame number
   * - 2
     - slot, 0 to 19
     - slot, 0 to 19
   * - 3
     - symbol, 0 to 13
     - 0
   * - 4
     - layer, 0 to 7
     - PRB group, 0 to 13
   * - 5
     - start PRB, 0 to 55
     - 0
   * - 6
     - PRB count, 1 to 53
     - 0
   * - 7
     - sequence number, not checked
     - sequence number, not checked

A data section carries ``count`` PRBs of 28 bytes each, in PRB order, from ``start`` to ``start + count − 1``. The image keeps the standard Ethernet limit of 1,518 bytes per frame and takes no jumbo frames. A section of n PRBs makes a frame of 14 + 8 + 28n + 4 bytes, so it carries at most 53 PRBs (1,510 bytes). A full-band section would be 8 + 56 × 28 = 1,576 bytes after the EtherType, so the distributed unit must send at least two sections for each layer and symbol. They can arrive on different ports and in either order, and each PRB is placed by its own index.

Byte 0 of a PRB holds the exponent in bits 2 to 0 (bits 7 to 3 are ignored). Bytes 1 to 27 hold 216 bits: for subcarriers 0 to 11 in turn, the 9-bit two's-complement I mantissa and then the Q mantissa, most significant bit first. A sample is the mantissa shifted left by the exponent, a 16-bit value.

A weight section carries 512 bytes: for antennas 0 to 15, for layers 0 to 7, the 16-bit real part then the 16-bit imaginary part of the weight, two's complement with 15 fraction bits. The matrix serves the four PRBs of its group in all fourteen symbols of its slot.

A section is malformed, dropped whole and counted as ``MALFORMED`` when the version or type is unknown, a field is out of its range, ``start + count`` exceeds the carrier N, a weight section names a group at or beyond G, or the frame length after the EtherType is not exactly the section length (8 + 28 × count, or 520), except that a frame padded to the Ethernet minimum of 46 bytes is accepted. Frames with a bad FCS or shorter than 64 bytes are dropped by the MAC and counted as ``FCS_ERRORS``. A frame longer than 1,518 bytes (from the destination address to the FCS) is dropped whole and counted as ``OVERSIZE_FRAMES`` only, whatever its FCS. A section header with a count of 54 to 56 therefore never reaches the buffers. In a frame of the right length it is dropped for its size, and in a shorter frame it is malformed.

The absolute symbol count of a section is frame × 280 + slot × 14 + symbol, taken modulo 256. Its low four bits select the buffer slot and its high four bits are the buffer tag. The weight page is (frame × 20 + slot) mod 4.

Reception window and lateness
-----------------------------

A data section for symbol S is accepted when S is no more than ``WINDOW_DEPTH`` symbols (at most 14) ahead of the symbol whose marker is next, and the buffer slot of S has been released by the symbol sixteen earlier. A section beyond the window is dropped and its PRBs are counted as ``PRB_EARLY``.

When the marker moves by other than one symbol forward (a time load, a strobe that restarts the frame, an ``OUTPUT_OFFSET`` change or a word-domain reset), no new section is started until the buffer domain has realigned on the new marker (specification, Time moves). Sections then count against the new marker. Data and weights of the 16 symbols from the next marker on are kept across an offset change and dropped on a load or strobe.

Lateness is judged per PRB group. The scheduler decides each group of each symbol once, by issuing it to the precode array or by muting it at its start deadline. A PRB whose group is already decided is dropped and counted as ``PRB_LATE``, while the section's other PRBs are written. A PRB already claimed or complete for the same symbol and layer is dropped and counted as ``PRB_DUPLICATE``, whichever port sent it first.

A weight section for a slot is accepted while at least one symbol of the slot is still undecided for its group, and serves the symbols whose group is not yet decided. Symbols of the slot whose group deadline passed before the weights arrived are muted and counted as ``WEIGHT_LATE``. A second weight section for the same slot and group is dropped and counted as ``WEIGHT_DUPLICATE``.

The loader takes one weight section at a time, in round-robin order of the ports, for 134 buffer clocks each (1.45 µs). That is 128 beats, one per antenna and layer, and six cycles for the verdict and the last row write. A section waits for those ahead of it, at most one from each other port. With the port and the loader idle, a section's weights are complete about 1.7 µs after the end of its frame at the PHY pins.

A group is ready when all eight layers of all its PRBs are complete and its weights are complete. Its start deadline is its send time on the link (below) less 384 word clocks, adjusted by ``DEADLINE_TRIM``.

Link frame
----------

Each link has four data pairs and a clock pair. The clock pair carries the 245.76 MHz edge clock. Data change on both edges, so each pair carries four bits per word clock (122.88 MHz) and a link carries one 16-bit link word per word clock. Pair i of a link carries bits 4i+3, 4i+2, 4i+1 and 4i of the word, in that order. The idle word 0xCCCC gives every pair the pattern 1100, from which a receiver finds the word boundary.

A symbol frame starts with its marker ``OUTPUT_OFFSET`` ticks of 30.72 MHz before the symbol's air time, within the tolerance of the specification (section Output timing). The marker instant is the start of the first bit of word 0 at the data pads, and air time counts from the rising edge of the 10 ms strobe at its pin. All four links send the same structure for their own four antennas (link n carries antennas 4n to 4n+3).

.. list-table:: Symbol frame, in word order
   :header-rows: 1

   * - Words
     - Content
   * - 0, 1
     - marker 0xF628, 0x9D17
   * - 2
     - frame number in bits 15 to 8, slot in bits 4 to 0
   * - 3
     - link number in bits 13 and 12, symbol in bits 11 to 8, N mod 4 in bits 5 and 4, group count G in bits 3 to 0, other bits zero (0x0E in bits 7 to 0 at 56 PRBs)
   * - 4 + 225g, g = 0 to G − 1
     - group word: mute flag in bit 15, group number in bits 3 to 0
   * - 4 + 225g + 1 to + 224
     - group payload: for each of the group's four PRB positions, for each of the link's four antennas, 14 words
   * - 4 + 225G (3,154 at 56 PRBs)
     - trailer: mute map in bits G − 1 to 0, bit g set when group g was muted, other bits zero
   * - 4 + 225G + 1 (3,155 at 56 PRBs)
     - CRC
   * - then
     - idle words 0xCCCC up to the next marker

The 14 words of one antenna's PRB hold 224 bits, most significant first: the 8-bit exponent (0 to 7), then for subcarriers 0 to 11 the 9-bit I and Q mantissas. A muted group carries zero words, and so does every PRB position of the last group beyond N, whatever the buffers hold. The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final inversion, computed over words 2 to the trailer, most significant bit first. The frame is 4 + 225G + 2 words long, 3,156 at 56 PRBs, and fits in the shortest symbol (4,384 word clocks).

Group g of a symbol leaves at word 4 + 225g after its marker. The framer sends a group's data only when the precode array delivered that exact symbol and group, complete, before its send time. Otherwise the group goes out muted and is counted as ``MUTED_FRAMER``. A framer keeps groups for the 15 symbols after the next marker's. A group of an older symbol, of a symbol that is not sent, of a symbol further ahead, or decided under an earlier air time is discarded and counted as ``STALE``, once per group, and its data is never sent. Groups discarded together are counted one per five word clocks, so their ``STALE`` count can trail the discard by up to 5n word clocks for n groups.

A frame always leaves whole. When a time move brings the next marker fewer than 2 + 56G + ⌈G/4⌉ ticks after the marker of the frame being sent, that symbol is not sent on any link (specification, section Output timing).

Before the time base has been loaded, while the links are disabled, and while the word domain is held in reset, the links send idle words and no markers. While the radio reference is lost there is no edge clock, so the data and clock pairs stop.

Colliding requests
------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two ports send the same PRB of the same layer and symbol
     - The claims pass through one pipeline, so exactly one wins. Which port wins is free when both arrive in the same cycle. The other section's copy of that PRB is dropped and counted as ``PRB_DUPLICATE``.
   * - The sections that carry the two parts of one layer and symbol arrive on two ports, in either order or at once
     - Each PRB is claimed and written on its own, so the order is free and both parts are kept. A group with PRBs in both parts is ready only when both parts are complete.
   * - A section for symbol S arrives while its buffer slot still holds symbol S − 16
     - The slot is released only when every group of S − 16 has returned its release token and no claim on it is in flight. Until then the section's PRBs are dropped as ``PRB_EARLY``.
   * - A PRB arrives in the cycle its group is decided
     - The decision and the claim pass through one pipeline. A decision that comes first makes the PRB late, and a claim that comes first holds the group until its deadline, when it is muted if the PRB is still incomplete. The buffer never sees a write to an issued group.
   * - A weight section for a group whose weights are complete
     - Dropped and counted as ``WEIGHT_DUPLICATE``. When the group has no weights yet, none of its symbols can have been issued, so the load never meets a read by the array.
   * - An SPI access to a domain in reset, or in the first cycles after its reset ends
     - Answered at once with 0xDEADDEAD and status bit 0 (a write is dropped and sets ``ACCESS_ERROR``), or carried out normally. It never returns another access's data.
   * - A ``CARRIER_PRBS`` write while a change is in progress, or of a value outside 1 to 56
     - Refused. It changes nothing, the change in progress completes with its own value, and ``ACCESS_ERROR`` is set.
   * - A reset of the buffer or word domain, or a reference loss, during a carrier change
     - The change waits until the domain is out of reset and then completes. A request that the reset cut short is sent again, and loading the same value twice changes nothing.
   * - A control-domain reset during a carrier change
     - The data path stays held and ``STATUS`` bit 16 stays set until the host completes a new change. Bit 15 tells whether the reset left the two copies different.
   * - A section that arrives during a carrier change or just after it
     - The MACs, frame FIFOs and parsers are held with the rest of the data path, as in a buffer-domain reset, so a frame that arrives during the hold is lost without a count. After the hold the buffer domain takes no section for 2,048 buffer clocks, as after a buffer-domain reset, and later sections are judged against the new carrier. The host closes acceptance before a change, so no section is expected in that time.
   * - A counter event in the cycle of a ``COUNTER_CLEAR``
     - The event may be counted or lost. The order is free.
   * - A ``SNAPSHOT`` while counters move
     - Every counter of a domain is captured at one edge of that domain's clock, as described under "Counter snapshot". An event counted at or before that edge is in the snapshot, a later event is not, and the live counter counts both.
   * - A ``COUNTER_CLEAR`` while a snapshot of its domain is being captured
     - The clear waits until the capture in that domain is complete, at most 50 cycles of the domain's clock, so the snapshot holds the counts from before the clear. Events counted during the wait are cleared.
   * - An ``MDIO_COMMAND`` write while a command is in progress, including the cycle in which busy falls
     - Dropped. ``MDIO_COMMAND`` keeps the command in progress, which runs on unchanged, and ``COMMAND_DROPPED`` is set.
   * - A ``SNAPSHOT`` write while ``STATUS`` bit 5 is set
     - Ignored. The snapshot in progress is not disturbed.
   * - A reset of a far domain, or a far clock that stops, during a snapshot
     - That domain's shadow shows either its previous copy or the new capture, each whole, never a mix. It keeps the previous copy when the reset or stop meets the capture or any read of the copy, and ``STATUS`` bit 6 or 7 then names it. The other domain's shadow is replaced as usual, and the snapshot ends. See "Clocks that stop".
   * - A receive clock that stops during a snapshot
     - The snapshot is not affected. See "Clocks that stop".

Host SPI
--------

SPI runs in mode 0 (data sampled on the rising edge of ``host_sclk``), most significant bit first, at up to 10 MHz. ``host_cs_n`` low frames one transaction. Registers are 32 bits wide at 16-bit word addresses.

.. list-table::
   :header-rows: 1

   * - Transaction
     - MOSI bytes
     - MISO bytes
   * - write
     - 0x02, address (2), data (4)
     - don't care
   * - read
     - 0x03, address (2), one dummy byte
     - after the dummy byte, data (4), then a status byte

The write is carried out after its last data bit. The read is started after the last address bit, and the dummy byte gives the far clock domain time to answer. Status bit 0 is set when the register's domain was in reset, in which case the data are 0xDEADDEAD. Status bit 1 is set when the domain did not answer in time. A write to a domain in reset is dropped and sets ``ACCESS_ERROR``. A write to a read-only register (access RO alone in the register map) is ignored and sets no error. Like any write, it sets ``ACCESS_ERROR`` when its domain is in reset or does not answer. A transaction cut short by ``host_cs_n`` is dropped.

An access never returns another access's data. An access that starts in the first cycles after its domain's reset ends is either carried out or answered with status bit 0, and no request pending at a reset is carried out later.

Counter snapshot
----------------

A write of 1 to ``SNAPSHOT`` sends a capture request to the buffer and word domains in the same control clock cycle. Each domain then takes all of its counters at one edge of its own clock, which we call its capture edge. The snapshot of a domain holds exactly the events counted at or before its capture edge, saturated like the live counters. The live counters never stop, so every event, in the capture cycle or after it, is also counted there.

The captured values are then copied into ``SHADOW_BUF`` and ``SHADOW_WORD``. Until the copy is complete the shadow still shows the previous snapshot, and both ranges change over when ``STATUS`` bit 5 clears. A domain whose copy could not be completed (reset, or no answer) keeps its previous shadow whole, so the words of one shadow range always come from one capture edge.

The capture edges are placed as follows. Here t\ :sub:`s` is the rising edge of ``host_sclk`` that samples the last data bit of the ``SNAPSHOT`` write, T\ :sub:`b` and T\ :sub:`w` are the buffer and word capture edges, and t\ :sub:`0` is the control clock edge on which both requests leave. The upper figures include one extra cycle where a synchronizer goes metastable, and the times are rounded outward for clocks within 100 ppm of their rates.

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
     - Time (ns)
   * - t\ :sub:`s` to t\ :sub:`0`
     - 6 to 8 control clocks (two-flop pin synchronizer, SPI request, sequencer, ``reg_ctl``, snapshot start)
     - 48 to 64
   * - t\ :sub:`0` to T\ :sub:`b`
     - 2 to 4 buffer clocks (two-flop synchronizer, request register)
     - 21.7 to 43.4
   * - t\ :sub:`0` to T\ :sub:`w`
     - 2 to 4 word clocks
     - 16.3 to 32.6
   * - t\ :sub:`s` to T\ :sub:`b`
     -
     - 69.6 to 107.5
   * - t\ :sub:`s` to T\ :sub:`w`
     -
     - 64.2 to 96.6
   * - T\ :sub:`w` to T\ :sub:`b`
     -
     - −10.9 to +27.2

These figures hold when the write finds the access sequencer idle, which is the case when no snapshot is in progress, and both far domains have been out of reset for at least 1 µs with their clocks running. The complete snapshot, capture and copy, takes about 8.4 µs.

When it ends, ``STATUS`` bits 6 and 7 tell which shadow ranges it left as they were. Bit 6 refers to the buffer domain and bit 7 to the word domain. A bit is set when its domain was in reset, did not complete its capture in time, or failed a read of the copy, and it is cleared by the next snapshot that replaces the range.

Clocks that stop
~~~~~~~~~~~~~~~~

A port's receive clock can stop without any reset when its PHY loses the link. The receive clocks have no part in the snapshot, because every port counter is kept on ``buf_clk`` and is captured at T\ :sub:`b` with the rest of the buffer domain. The stopped port's counters hold the events that the port delivered before its clock stopped. An ``FCS_ERRORS`` event whose R\ :sub:`0` came less than five receive clocks before the stop waits in the receive domain until the clock returns. A frame cut by the stop after its SFD ends at the first rising edge of the returning clock, which is its R\ :sub:`0`, and is counted as an ``FCS_ERRORS`` event from there. The loss itself shows about 5.6 µs (512 buffer clocks and the synchronizer) after the last edge of ``phy_rxc[n]``. Bit n of ``BUF_STATUS`` clears, and ``LINK_DOWN`` of port n counts one, live and in the snapshots taken after that.

The buffer and word clocks come from PLL B and normally stop only together with a reset of their domains. If one of them stops without a reset, the snapshot behaves as follows.

- The host never waits on the stopped domain. The snapshot gives up on a capture that does not complete within 255 control clocks (2.04 µs) and on a read of the copy that is not answered within 64 control clocks, so ``STATUS`` bit 5 clears at most about 2.1 µs later than usual, 10.5 µs after the write.
- The other domain is captured and copied as usual, and its ``STATUS`` bit stays clear.
- The stopped domain keeps its previous shadow whole, and its ``STATUS`` bit is set.
- A snapshot written while the clock is stopped, or as it returns, may place its capture edges up to 2.04 µs later than the table above gives, because it first waits for the stopped domain's capture handshake.
- Each capture request carries a tag that its completion returns. A pass that was stopped and ends after the clock returns is therefore never taken for a later capture, and the first snapshot that finds the domain running again is complete and exact.

Checking a snapshot
~~~~~~~~~~~~~~~~~~~

The following relations hold exactly for a snapshot taken at one instant per domain, under any traffic (full rate, stalls, drifting clocks). A copy that took counters of one domain at different moments breaks the first one whenever a counted frame ends between those moments.

- **FCS_ERRORS of all ports against one instant.** Let R\ :sub:`0` be the first rising edge of ``phy_rxc[n]`` at which ``phy_rx_ctl[n]`` is low after a frame. A frame that ``FCS_ERRORS`` counts (it had an SFD, was at most 1,518 bytes long, and ended with a bad FCS, with RX_ER, or short of 64 bytes) is counted 5 receive clocks plus 3 to 5 buffer clocks after R\ :sub:`0`, that is between 72.5 and 94.3 ns. The event does not wait for the frame FIFO or the parser, so back-pressure does not widen this window. Let F\ :sub:`n`\ (x) be the number of such frames on port n with R\ :sub:`0` ≤ x since the last buffer-domain ``COUNTER_CLEAR`` or reset. Then there is one instant T\ :sub:`b` between t\ :sub:`s` + 69.6 ns and t\ :sub:`s` + 107.5 ns for which F\ :sub:`n`\ (T\ :sub:`b` − 94.3 ns) ≤ ``FCS_ERRORS`` of port n ≤ F\ :sub:`n`\ (T\ :sub:`b` − 72.5 ns) holds for all four ports at once. On its own, each port's count therefore lies between F\ :sub:`n`\ (t\ :sub:`s` − 24.7 ns) and F\ :sub:`n`\ (t\ :sub:`s` + 35.0 ns).
- **Every snapshot, not only the first.** The relation holds for each later snapshot with its own t\ :sub:`s`, as long as no clear or reset comes between, so a snapshot taken after another one shows that no event was lost while the first was copied.
- **SYMBOLS_SENT of the left links.** Links 0 and 1 count ``SYMBOLS_SENT`` in the same word clock cycle, at the CRC word of each symbol frame, so the two counts are equal in every snapshot. Links 2 and 3 count through a crossing from ``sclk_r``, and each of their counts equals link 0's or differs from it by one.

To make the first relation sensitive, the traffic must carry bad frames on every port during the snapshot, for example one 64-byte frame with a wrong FCS every 0.7 to 2 µs on each port, with the ports out of phase. A bad frame whose R\ :sub:`0` lies within 1 µs of a ``COUNTER_CLEAR`` write may or may not be counted, so no bad frame should end that close to a clear. Two events less than three buffer clocks apart merge in the crossing, which frames of 64 bytes or more never produce.

Register map
------------

Addresses 0x0000 to 0x0FFF are in the control clock domain, 0x1000 to 0x1FFF in the buffer clock domain and 0x2000 to 0x2FFF in the word clock domain. Unused addresses read as zero. Counters are 32 bits and saturate at 0xFFFFFFFF. Writing 1 to a domain's ``COUNTER_CLEAR`` clears its counters.

.. list-table:: Control domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x444C5250
     - image identifier
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00020100 (0x00020000 in release 2.0, 0x00010000 in release 1.0)
     - 0x00000000 in the fallback image
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0 in the sticky bits 0 and 4, the others show their sources
     - bit 0 ``REF_LOST`` (sticky), bit 1 reference present (set after a whole 1 ms window in range with PLL B locked), bit 2 PLL A lock, bit 3 PLL B lock, bit 4 ``ACCESS_ERROR`` (sticky), bit 5 snapshot busy, bit 6 ``BUF_SHADOW_KEPT`` and bit 7 ``WORD_SHADOW_KEPT`` (the last snapshot left that shadow range as it was, cleared by the next that replaces it), bits 13 to 8 domain in reset (rx 0 to 3, buffer, word), bit 14 carrier change in progress, bit 15 the buffer and word copies of the carrier differ, bit 16 data path held for the carrier (a change in progress, or one that a control-domain reset cut short and no new change has completed)
   * - 0x0003
     - ``DOMAIN_RESET``
     - RW
     - 0
     - bits 3 to 0 hold port n's receive domain in reset, bit 4 the buffer domain, bit 5 the word domain
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``REF_LOST``, bit 4 ``ACCESS_ERROR``
   * - 0x0005
     - ``SNAPSHOT``
     - WO
     -
     - writing 1 captures every buffer-domain counter at one ``buf_clk`` edge and every word-domain counter at one ``word_clk`` edge, then copies 0x1010 to 0x103F and 0x2010 to 0x202F into the shadow. ``STATUS`` bit 5 is set until the copy is complete, about 8.4 µs.
   * - 0x0006
     - ``PHY_CONTROL``
     - RW
     - 0
     - bit 0 drives ``phy_reset_n`` high. A control-domain reset returns it to 0, which resets the PHYs.
   * - 0x0007
     - ``REF_FREQ``
     - RO
     - 0
     - reference edges counted over the last 1 ms of the control clock (30,720 nominal)
   * - 0x0008
     - ``MDIO_COMMAND``
     - RW
     - 0
     - bits 15 to 0 write data, bits 20 to 16 register address, bits 25 to 21 PHY address, bit 28 read (1) or write (0). Other bits read as 0. A write starts a command when ``MDIO_STATUS`` bit 0 is clear and is dropped otherwise. A read returns the last command accepted. See "PHY management".
   * - 0x0009
     - ``MDIO_STATUS``
     - RO, W1C
     - 0
     - bit 0 busy, bit 1 ``NO_RESPONSE``, bit 2 ``COMMAND_DROPPED`` (sticky, cleared by writing 1), bits 31 to 16 read data of the last read command
   * - 0x000A
     - ``CARRIER_PRBS``
     - RW
     - 0x00003838
     - a write of 1 to 56 (the whole 32-bit value) starts a carrier change, any other write is refused and sets ``ACCESS_ERROR``. Reads give the buffer domain's copy in bits 5 to 0, the word domain's copy in bits 13 to 8, and the value being set in bits 21 to 16 while ``STATUS`` bit 14 is set (0 otherwise). The copies are those last returned to the control domain. A control-domain reset keeps them. See the specification, section Carrier set at run time.
   * - 0x0010
     - ``FLASH_CONTROL``
     - RW
     - 0
     - bit 0 asserts ``flash_cs_n``, bit 8 busy (RO)
   * - 0x0011
     - ``FLASH_DATA``
     - RW
     - 0
     - a write shifts bits 7 to 0 out, most significant bit first, and a read returns the last byte shifted in, with the first bit received in bit 7
   * - 0x3000 to 0x30FF
     - ``SHADOW_BUF``
     - RO
     - 0
     - last complete snapshot of 0x1000 to 0x10FF (counter range only, other words read zero)
   * - 0x3100 to 0x31FF
     - ``SHADOW_WORD``
     - RO
     - 0
     - last complete snapshot of 0x2000 to 0x20FF (counter range only, other words read zero)

.. list-table:: Buffer domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x1000
     - ``BUF_CONTROL``
     - RW
     - 0x000000F1
     - bit 0 accept sections, bits 7 to 4 port enable
   * - 0x1001
     - ``WINDOW_DEPTH``
     - RW
     - 14
     - symbols ahead of the next marker that are accepted, values above 14 act as 14
   * - 0x1002
     - ``DEADLINE_TRIM``
     - RW
     - 0
     - signed ticks added to every group start deadline
   * - 0x1003
     - ``BUF_STATUS``
     - RO
     -
     - bits 3 to 0 port up, bit 4 time valid, bits 15 to 8 symbol being scheduled
   * - 0x1004
     - ``COUNTER_CLEAR``
     - WO
     -
     -
   * - 0x1005
     - ``BUF_CARRIER``
     - RO
     - 56 at configuration, kept by every reset
     - the buffer domain's copy of the carrier
   * - 0x1010 + 8n + k
     - port n counters
     - RO
     - 0
     - k = 0 ``FRAMES_OK``, 1 ``FCS_ERRORS`` (bad FCS, RX_ER or shorter than 64 bytes), 2 ``FIFO_OVERFLOW``, 3 ``MALFORMED``, 4 ``OTHER_TYPE``, 5 ``SECTION_ABORTS``, 6 ``LINK_DOWN``, 7 ``OVERSIZE_FRAMES`` (longer than 1,518 bytes)
   * - 0x1030
     - ``DATA_SECTIONS``
     - RO
     - 0
     - data sections accepted into the window
   * - 0x1031
     - ``WEIGHT_SECTIONS``
     - RO
     - 0
     - weight sections accepted
   * - 0x1032
     - ``PRB_EARLY``
     - RO
     - 0
     -
   * - 0x1033
     - ``PRB_LATE``
     - RO
     - 0
     -
   * - 0x1034
     - ``PRB_DUPLICATE``
     - RO
     - 0
     -
   * - 0x1035
     - ``PRB_ABORTED``
     - RO
     - 0
     - claimed PRBs returned to free by a section abort
   * - 0x1036
     - ``WEIGHT_EARLY``
     - RO
     - 0
     -
   * - 0x1037
     - ``WEIGHT_LATE``
     - RO
     - 0
     - symbols muted because their weights came after the deadline
   * - 0x1038
     - ``WEIGHT_DUPLICATE``
     - RO
     - 0
     -
   * - 0x1039
     - ``GROUPS_ISSUED``
     - RO
     - 0
     -
   * - 0x103A
     - ``GROUPS_MUTED``
     - RO
     - 0
     - groups muted at their deadline
   * - 0x103B
     - ``GROUPS_TAKEN_BACK``
     - RO
     - 0
     - outstanding jobs taken back during a word domain reset

.. list-table:: Word domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x2000
     - ``WORD_CONTROL``
     - RW
     - 1
     - bit 0 links enabled
   * - 0x2001
     - ``OUTPUT_OFFSET``
     - RW
     - 2192
     - lead of the marker at the link pads over the symbol's air time, in ticks of 30.72 MHz, 0 to 65,535 (bits 31 to 16 ignored)
   * - 0x2002
     - ``PRECODE_SHIFT``
     - RW
     - 15
     - right shift with rounding applied to the precoded sums, bits 4 to 0, 0 to 31 (bits 31 to 5 ignored)
   * - 0x2003
     - ``FRAME_LOAD``
     - RW
     - 0
     - bits 7 to 0 frame number, bit 8 arm (cleared by hardware when the next 1PPS loads the number)
   * - 0x2004
     - ``TIME_STATUS``
     - RO
     -
     - bit 31 time valid, bits 23 to 16 frame, bits 12 to 8 slot, bits 3 to 0 symbol of the next marker
   * - 0x2005
     - ``COUNTER_CLEAR``
     - WO
     -
     -
   * - 0x2006
     - ``WORD_CARRIER``
     - RO
     - 56 at configuration, kept by every reset
     - the word domain's copy of the carrier
   * - 0x2010 + 4n + k
     - link n counters
     - RO
     - 0
     - k = 0 ``SYMBOLS_SENT``, 1 ``MUTED_SCHEDULER``, 2 ``MUTED_FRAMER``, 3 ``STALE``. After a time load, whether the muted groups of the first two marked symbols count as ``MUTED_SCHEDULER`` or ``MUTED_FRAMER`` is free.
   * - 0x2020
     - ``JOBS_DONE``
     - RO
     - 0
     - groups computed by the precode array

PHY management
--------------

The image is the clause-22 management master of the four PHYs, which share ``phy_mdc`` and ``phy_mdio``. It runs on the control clock (125 MHz). MDC is the control clock divided by 52, 26 cycles high and 26 low (2.40 MHz, 416 ns), so that it stays below the clause-22 limit of 2.5 MHz with the crystal 100 ppm fast. While no command runs, MDC is held low and ``phy_mdio`` is released, so the board pull-up holds it high. The image raises no interrupt for the management bus, so the host polls busy.

A write to ``MDIO_COMMAND`` starts a command if busy is clear when the write is carried out. Busy is set on the control clock edge on which the image starts to drive the first preamble bit, and MDC rises 26 control clocks later. Each command is one frame of 64 MDC periods (26.6 µs, 3,328 control clocks), sent most significant bit first.

.. list-table:: Management frame
   :header-rows: 1

   * - MDC periods
     - Field
     - Write command
     - Read command
   * - 0 to 31
     - preamble
     - 32 ones from the image
     - as write
   * - 32, 33
     - start
     - 0, 1 from the image
     - as write
   * - 34, 35
     - operation
     - 0, 1
     - 1, 0
   * - 36 to 40
     - PHY address
     - ``MDIO_COMMAND`` bits 25 to 21
     - as write
   * - 41 to 45
     - register address
     - ``MDIO_COMMAND`` bits 20 to 16
     - as write
   * - 46, 47
     - turnaround
     - 1, 0 from the image
     - released by the image, the PHY drives 0 in period 47
   * - 48 to 63
     - data
     - ``MDIO_COMMAND`` bits 15 to 0, from the image
     - driven by the PHY, into ``MDIO_STATUS`` bits 31 to 16

The image changes ``phy_mdio`` only on the control clock edge that makes MDC fall, so the value it drives is steady for 208 ns before and after every rising MDC edge. For a read it releases ``phy_mdio`` on the falling edge that begins period 46. The pin passes an input register on the control clock, and the image uses the value that this register took on the edge that raises MDC in periods 47 to 63. The PHY therefore has one MDC period (416 ns) from the rising edge on which it moves a bit, less its output delay and the delay of the board and the pad, before the image takes that bit.

The command ends on the edge that makes MDC fall at the end of period 63. On that edge busy is cleared, a write command releases ``phy_mdio``, and ``MDIO_STATUS`` is updated.

- A read command writes its 16 data bits to ``MDIO_STATUS`` bits 31 to 16 and sets ``NO_RESPONSE`` to the value taken in period 47. ``NO_RESPONSE`` is 1 when no PHY drove the second turnaround bit low. The data of an absent PHY then read 0xFFFF, because of the pull-up.
- A write command clears ``NO_RESPONSE`` and leaves the read data.
- Until the end of a command, the read data and ``NO_RESPONSE`` keep their old values.

Commands are carried out whatever ``PHY_CONTROL`` holds. A PHY held in reset does not answer, so a read then reports ``NO_RESPONSE``.

A write to ``MDIO_COMMAND`` while busy is set, including the cycle in which busy falls, is dropped. The command in progress runs on, ``MDIO_COMMAND`` keeps it, and ``COMMAND_DROPPED`` is set. A new command cannot start until busy is clear, so the host can poll busy, or write the command and then check ``COMMAND_DROPPED``.

A control-domain reset (PLL A losing lock, or power-up) drives MDC low and releases ``phy_mdio`` at once, asynchronously. The command in progress is lost. Once the domain is out of reset, busy reads 0 and both registers read their reset values. ``PHY_CONTROL`` returns to 0 as well, which holds the PHYs in reset, so no PHY acts on the incomplete frame. A PHY would in any case wait for the next 32-bit preamble before it takes another frame.

Carrier-dependent counts
------------------------

Release 2.1 takes the carrier N from ``CARRIER_PRBS``. Release 2.0 was built for 56 PRBs only and release 1.0 for 51 PRBs only, and their frames equal those of release 2.1 set to the same carrier, apart from N mod 4 in header word 3, which release 1.0 did not send. The counts below are the only ones in this note that depend on the carrier.

.. list-table::
   :header-rows: 1

   * - Count
     - Carrier of N PRBs
     - 56 PRBs
   * - PRB groups per symbol, weight sections per slot
     - G = ⌈N / 4⌉
     - 14
   * - Start PRB, PRB count of a data section
     - start + count at most N, count at most 53
     - 0 to 55, 1 to 53
   * - Data sections per layer and symbol
     - one or more up to 53 PRBs, at least two above
     - at least two
   * - PRB group of a weight section
     - 0 to G − 1
     - 0 to 13
   * - Header word 3, bits 5 to 0
     - N mod 4, then G
     - 0 and 14
   * - Send word of the last group
     - 4 + 225(G − 1)
     - 2,929
   * - Trailer, CRC
     - words 4 + 225G and 4 + 225G + 1, mute map in bits G − 1 to 0
     - words 3,154 and 3,155, mute map in bits 13 to 0
   * - Symbol frame
     - 4 + 225G + 2 words
     - 3,156 words
   * - Payload of the last group
     - N − 4(G − 1) PRBs, then 14 zero words for each antenna in place of each missing PRB
     - four PRBs
