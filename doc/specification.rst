Specification
=============

The image takes downlink sections from the distributed unit on four 1 Gb/s RGMII ports, reorders them into banked symbol buffers, precodes eight layers onto sixteen antennas, recompresses the antenna streams and sends them to four downstream devices over LVDS links. It runs on an LFE5U-85F, speed grade 8, CABGA756. What is seen at the pins and registers is defined in the interface note (doc/interface.rst). This note gives the function, derives the main sizes and margins, and states what each reset and each failure does.

Data path
---------

Each port has its own RGMII receive MAC. The MAC checks the preamble and FCS and writes whole frames into a store-and-forward frame FIFO, so the parser sees only frames with a good FCS. The parser runs on the buffer clock, checks the section header and the frame length, and hands the section on as 36-bit words (two complex samples of 9 + 9 bits) with the PRB's exponent.

The window check decides for each PRB whether it is inside the reception window, whether its group is still undecided, and whether the same PRB of the same layer and symbol is already held. An accepted PRB is claimed, written through the write arbiter into its layer's four banks, and marked complete by the readiness scoreboard after its last word. The scheduler walks symbols in air-time order and groups in PRB order. It issues a group to the precode array when all eight layers of its four PRBs and the group's weights are complete, and mutes it when its start deadline passes first.

The precode array reads the eight layers' samples for four subcarriers, decompresses them, and computes one antenna's four subcarriers per word clock with 96 multipliers. Each antenna has its own compressor, and four antennas feed each link framer. A framer sends a symbol's frame at its marker time and each group at a fixed word offset after the marker. It sends a group's data only on an exact match of symbol and group, so nothing stale can reach a link.

Rates and margins
-----------------

We derived every figure below from the carrier (51 PRBs of 12 subcarriers, 14 symbols per 0.5 ms slot, so 28,000 symbols/s) and from the section and link formats of the interface note.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Need
     - Offered
     - Margin
   * - Input payload
     - 8 × 51 × 224 bits × 28,000 = 2.559 Gb/s, plus 13 × 2,000 × 4,096 bits = 0.107 Gb/s of weights
     -
     -
   * - Input with framing (1,474 wire bytes per full-band data section, 558 per weight section)
     - 2.641 + 0.116 = 2.757 Gb/s
     - 4 Gb/s
     - 69% used
   * - Frame FIFO drain (one 32-bit word per buffer clock)
     - 125 MB/s per port
     - 368.6 MB/s
     - 2.9×
   * - Buffer writes into one layer, four ports at line rate (seven writes per 28-byte PRB)
     - 1.36 words per buffer clock
     - 4 banks, 4 words per buffer clock
     - 2.9×
   * - Precode
     - 51 × 12 × 8 × 16 × 28,000 = 2.193 G complex MAC/s
     - 32 complex products per word clock = 3.932 G/s
     - 1.79×, against 1.33× required
   * - Precode, word clocks per symbol
     - 78,336 / 32 = 2,448
     - 4,384 in the shortest symbol
     - 1.79×
   * - Precode, catch-up after a whole symbol at the deadline of group 0
     - at most 237 word clocks per group
     - 192 word clocks per group
     - 1.23×
   * - Link
     - 4 × 51 × 224 bits × 28,000 = 1.279 Gb/s
     - 4 pairs × 491.52 Mb/s = 1.966 Gb/s
     - 65% used
   * - Link words per symbol frame
     - 2,931 (payload 2,856)
     - 4,384 in the shortest symbol
     - 1.50×

The array's three-multiplier products are what give it a third more than the steady rate. With four multipliers per product, 96 multipliers would form 24 products per word clock, 2.949 G/s, which is only 1.345× at 51 PRBs and fails the later carrier outright.

Symbol lengths follow from the 30 kHz numerology. At the 30.72 MHz tick, a slot is 15,360 ticks, the first symbol of a slot is 1,112 ticks (4,448 word clocks) and the others are 1,096 ticks (4,384 word clocks).

Buffers and window
------------------

The symbol buffers hold sixteen symbols of every layer. The reception window accepts a symbol at most 14 symbols ahead of the symbol whose marker is next. The two further slots hold the symbol being sent and the one before it, whose groups can still be in the array or waiting for their release tokens. A slot is reused only after every group of its old symbol has been released.

.. list-table:: Symbol buffer, per layer
   :header-rows: 1

   * - Carrier
     - Data words
     - Header words
     - Capacity
   * - 51 PRBs, 16 symbols
     - 16 × 51 × 6 = 4,896
     - 16 × 13 = 208
     - 6,144
   * - 56 PRBs, 16 symbols
     - 16 × 56 × 6 = 5,376
     - 16 × 14 = 224
     - 6,144

The address layout is that of the 56-PRB carrier from the start, so the later change moves no field. A header word serves the four PRBs of exactly one group, so a header word is never written once its group is issued and the two clocks never meet on one address.

The weight store holds four pages of one slot each. Sixteen buffered symbols span at most three slots, and the fourth page lets the next slot's weights load early. A page is freed only when the last symbol of its slot has been released for every group. Because 256 × 280 is a multiple of 16 and 256 × 20 is a multiple of 4, the buffer slot and the weight page run on without a jump when the 8-bit frame number wraps.

The framer buffer of each link holds 1,024 entries, nine whole groups of 113 entries. The array writes a group in 192 word clocks and the link reads it in 225, so the array gains on the link once it has started.

Deadlines
---------

Group g of a symbol leaves its link at word 4 + 225g after the symbol's marker. Its start deadline is 384 word clocks before that. The 384 word clocks cover the job crossing to the word clock, the array's own 192 cycles, the array pipeline, the compressor's PRB delay and the framer pointer crossing. The precode array must finish a group within that time when it is not busy with earlier jobs. When many groups become ready together just before a deadline, group j of the queue finishes 192j word clocks plus the pipeline latency after the first starts, and its own send time is 225j later than the first one's, so the queue never overtakes the link.

Catch-up after late sections
----------------------------

The hardest burst that the deadlines allow is a whole symbol whose last sections end just before the start deadline of group 0, so that all 13 groups wait for the array at once. The array must then compute them back to back while the link is already sending the frame.

On the input side a symbol is eight full-band sections of 1,462 wire bytes, two on each port. With the inter-frame gap that takes the ports 23.5 µs (2,886 word clocks), which is longer than the 2,700 word clocks between the deadlines of groups 0 and 12, and smaller sections only add overhead. The ports therefore cannot hold every group back to its own deadline, and the latest burst is the last section of every port ending just before the deadline of group 0, with the other four sections ahead of them. The frame FIFO holds about five maximum-length frames, so both sections of a port fit. When the four last sections end together, the four lanes share the claim table and each writes a PRB every 8 buffer clocks (87 ns). Groups then become ready 347 ns (43 word clocks) apart, much faster than the array takes them, and the first is ready about 0.92 µs after the sections end.

On the array side, let group 0 of the burst be issued δ word clocks before its deadline D, and let the array take P word clocks per group. Because P is larger than 43, group j starts Pj word clocks after group 0. Its last framer entry is in place 240 word clocks after its job is pushed (the job crossing, the holding register, the group's 192 cycles and the pipeline), and it is sent at D + 384 + 225j. The slack from its last entry to its send time is therefore

  s(j) = δ + 144 + (225 − P) j word clocks.

- With P = 192 the slack grows by 33 word clocks a group, from δ + 144 for group 0 to δ + 540 for group 12.
- An array slower than the link (P above 225) loses slack with every group. Group 12 of the burst is late once P exceeds 225 + (δ + 144) / 12, which is 237 word clocks for δ = 0.
- A third more than the steady rate would allow 4,384 × 3/4 / 13 = 253 word clocks per group, and such an array could not catch up after this burst. The burst is therefore the tighter bound (1.42 times the steady rate), and our 192 word clocks meet it with 45 to spare per group.

Framer room limits how far the array can run ahead, not how it catches up:

- A framer buffer holds 1,024 entries, nine groups of 113. The array takes a group only while every link has room for a whole group (fewer than 911 entries in use), so it never runs more than nine groups (about 2,000 word clocks of link time) ahead of the links, and spare array time cannot be stored up beyond that.
- In a burst the array is behind the link. When group j of the burst commits, the link has already sent all but the last three or four groups before it, so a buffer holds fewer than about 450 entries and room never holds the array back.
- In ordinary traffic the sections are complete well before their deadlines (by tens of microseconds in the full-rate cases), so the array fills the framer buffers and then follows the link at one group per 225 word clocks. A group taken back to back behind the previous one can find at its commit that the previous group's last entries have used up the room, and it is restarted at a cost of 55 cycles (Precode array note, section Framer room). That check fails only while more than 911 entries wait, which take the link at least 8 × 225 = 1,800 word clocks to send, so a restarted group is always at least that far from its send time and a restart cannot make it late.

.. list-table:: Catch-up and framer room under Verilator, measured with the array one word clock shorter than now (push to last entry 239), so each slack is now one word clock less
   :header-rows: 1

   * - Run
     - Result
   * - ``catch_up``, three burst symbols
     - 13 groups back to back in each, group 0 issued 34 word clocks before its deadline, slack 179 word clocks for group 0 and 575 for group 12, no restart, at most 445 entries in a framer buffer at any send time, every group precoded
   * - ``catch_up``, array stalled 47 cycles per group (P = 239)
     - passes, slack of group 12 is 11 word clocks
   * - ``catch_up``, array stalled 48 cycles per group (P = 240)
     - group 12 muted by the framers in all three burst symbols, the case fails
   * - ``long_full_rate``
     - buffers fill to 1,017 entries (nine groups), 119 restarts in 42 symbols (2.8 a symbol), each at least 1,809 word clocks before its send time and taken up again 2 word clocks after the failed check, array busy 2,649 word clocks a symbol of which 153 are restarts

Precode arithmetic
------------------

Every complex product uses three multipliers. For data a + jb and weight c + jd the array forms k1 = c(a + b), k2 = a(d − c) and k3 = b(c + d), and takes k1 − k3 as the real part and k1 + k2 as the imaginary part. The weight loader stores c, d − c and c + d (16, 17 and 17 bits) when the weight section arrives. The sum a + b is formed once per sample and shared by all sixteen antennas.

The received samples are 16 bits after decompression (9-bit mantissa shifted left by an exponent of 0 to 7). The weights are 16-bit two's complement with 15 fraction bits. The eight layers are summed at full width, shifted right by ``PRECODE_SHIFT`` with rounding half up, and saturated to 16 bits. The compressor picks, per antenna and PRB, the smallest exponent from 0 to 7 for which every one of the 24 values fits a 9-bit mantissa after a floor shift, and then rounds each mantissa half up and saturates it. The bit-exact model (doc/model.rst) defines every step and gives the compression EVM.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``phy_rxc[n]``
     - 125 MHz
     - PHY receive clock on a top PCLK pin
     - receive MAC, frame FIFO write
   * - ``ctl_clk``
     - 125 MHz
     - PLL A from the 25 MHz crystal
     - RGMII transmit clock, host SPI and registers, reference monitor
   * - ``buf_clk``
     - 92.16 MHz
     - PLL B CLKOS
     - parser, window check, arbiter, buffer writes, scoreboard, scheduler, weight loader
   * - ``edge_clk``
     - 245.76 MHz
     - PLL B CLKOP, ECLKSYNCB, then the edge-clock bridge to all four link banks
     - ODDRX2F of every link pair
   * - ``word_clk``
     - 122.88 MHz
     - CLKDIVF on the left side
     - precode array, compressors, symbol timing, left framers
   * - ``sclk_r``
     - 122.88 MHz
     - CLKDIVF on the right side
     - right framers and their serializers

PLL B runs its VCO at 737.28 MHz (30.72 × 24) from the radio reference on the lower-left PLL's dedicated input. The two dividers can start on adjacent edge-clock cycles, so ``sclk_r`` is treated as asynchronous to ``word_clk``.

Time base
---------

The symbol timing unit counts air time in ticks of 30.72 MHz on the word clock. The host writes a frame number and arms the load, and the next 1PPS loads the number at the start of that frame and makes time valid. The frame number then counts on by itself, and a later 1PPS changes nothing unless the host arms it again. The 10 ms strobe restarts the frame count at tick 0 and, when it arrives in the second half of a frame, also starts the next frame. Each symbol's marker leaves every link at air time less ``OUTPUT_OFFSET``.

Other clock domains need the time as well. They never sample the counters directly, because a Gray code does not help a count of 307,200 ticks that wraps to 0 and changes many bits at once. The word clock instead sends a held copy at every marker by request and acknowledge, and the receiving domain corrects the copy for the handshake's fixed latency and counts on by itself. The buffer clock runs exactly three cycles per tick and the right link clock exactly four per tick, so the copies do not drift.

The time base counters are reset only when PLL B loses lock or the reference is lost. The host's reset of the word domain leaves them running, so a word domain reset does not cost the frame number.

Output timing
-------------

``OUTPUT_OFFSET`` is the lead of a symbol's marker at the link pads over the symbol's air time. Both instants are taken at pins.

- **Air time.** The rising edge of the 10 ms strobe at its pin, at time t\ :sub:`s`, is tick 0 of its frame. The armed 1PPS that loads the frame number counts the same way. Tick n lies n periods of the radio reference later, A(n) = t\ :sub:`s` + (R\ :sub:`j+n` − R\ :sub:`j`), where R\ :sub:`j` is the last rising edge of the reference at or before t\ :sub:`s`. Ticks count on through frame ends from the last strobe or load that moved the time.
- **Symbol start.** Symbol s of slot l starts at tick S = 15,360 l for s = 0 and S = 15,360 l + 1,112 + 1,096 (s − 1) otherwise, counted in the frame whose tick 0 is t\ :sub:`s`. Each later frame adds 307,200 ticks.
- **Marker.** The marker instant M is the start of the first bit of marker word 0 (0xF628) at the data pads, which is the bit boundary where pairs 0 and 3 rise from the last bit of the idle word.
- **Due time.** The marker of the symbol that starts at tick S is due at E = A(S − ``OUTPUT_OFFSET``), and it leaves at M = E + ε.

.. list-table:: Marker tolerance
   :header-rows: 1

   * - Links
     - Clock
     - ε
   * - 0 and 1
     - ``word_clk``
     - −4.07 ns < ε ≤ +4.07 ns (half a word clock)
   * - 2 and 3
     - ``sclk_r``
     - −12.21 ns < ε ≤ +16.28 ns (one and a half word clocks before to two after)

A testbench allows 0.1 ns beyond these bounds for the picosecond rounding of its clock models. The markers of one symbol on the four links must also lie within two word clocks (16.28 ns) of each other. The bounds are derived as follows:

- The synchronizer catches the strobe on the first word-clock edge after it, so the image sees it 0 to 1 word clock (8.14 ns) late.
- From that edge to the first bit at the pads the left path is fixed at 9.5 word clocks. These are two synchronizer and edge-detect cycles, the framer's own input register, the framer's four cycles, the serializer's retiming register, its load into the ODDRX2F, and one edge-clock period before the first bit.
- The image removes 10 word clocks of this. The tick count starts at phase 2 of its tick, and marker time runs two ticks further ahead than ``OUTPUT_OFFSET``. That leaves the left markers within half a word clock of E.
- The right links run on ``sclk_r``, which sits at 0° or 180° to the word clock. A right marker leaves on the last ``sclk_r`` edge at or before the left marker's word-clock edge when the time copy makes the first ``sclk_r`` edge, and one ``sclk_r`` cycle later when it does not. A marker that falls in the very cycle in which a copy is loaded leaves one ``sclk_r`` cycle later again. That needs a copy sent at a conversion or a change of the link enable, naming the last tick of a symbol. So a right marker lies between one word clock before and one and a half word clocks after the left marker, which keeps the four links within two word clocks.
- The simulation models take the strobe's input path and the output buffers as zero. In the device they add a fixed delay that is not compensated and has not been measured.

The tolerance holds for every marker while the strobes keep to the tick count, that is, every strobe falls exactly 307,200 reference periods after the previous one. These rules cover the other cases:

- After a load the first marker is that of the first symbol with S − ``OUTPUT_OFFSET`` ≥ 12 ticks, counted from the 1PPS edge.
- A strobe that moves the time takes effect for the markers with S − ``OUTPUT_OFFSET`` ≥ 12 ticks after it. Earlier markers follow the old time or are not sent. A symbol whose start the marker time steps over is not sent, and a symbol is never marked twice in a row.
- A new ``OUTPUT_OFFSET`` value is taken at the end of the tick in which it reaches the word domain and moves marker time 8 ticks later. Every marker due at least 16 ticks (0.52 µs) after the end of the SPI write follows the new value.
- A reset of the word domain returns ``OUTPUT_OFFSET`` to 2,192, which acts as a new value when it differs. The other single-domain resets leave the marker times alone.

Every register value from 0 to 65,535 ticks (0 to 2.133 ms) is allowed. The marker then leaves from exactly at air time to 2.133 ms (about 4.3 slots) ahead of it. The reception window, the deadlines and the buffers all count from the marker, so the value changes none of their figures, and the distributed unit must send its sections earlier by the same lead. The register holds 16 bits, so bits 31 to 16 of a write are ignored and no value can fall outside the range.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own clock. Each domain's reset is also synchronized into every domain it talks to. A crossing FIFO is held empty while either side is in reset, and its write side is not ready until both sides are out of reset, so no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - What happens
   * - ``phy_rxc[n]``
     - The port's frame FIFO is emptied. A section in flight in the parser ends with an abort, its claimed and incomplete PRBs return to free, and the abort is counted. The other ports go on.
   * - ``buf_clk``
     - Claims, scoreboard and scheduler state are cleared, and the job and release FIFOs are emptied. The framers keep sending markers and mute what has no data. The precode array keeps the job it holds and must answer it within 2,048 buffer clocks (22.2 µs) of the end of the reset, because no section is taken and nothing is decided for that long. When the reset ends, the buffer clock loads its time copy at the next marker and resumes scheduling, within two symbols.
   * - ``word_clk``
     - The array and all four framers stop, and the job, release and framer FIFOs are emptied, so the links send idle words without markers. While the reset is held, the scheduler takes back every outstanding job, releases its PRBs, and mutes and counts the groups whose deadlines pass. The take-back needs the reset to be held until the buffer clock's two-flop synchronizer has seen it, which every source of the reset (a host register write, a lost reference) does by a wide margin. The time base and the link clocks run on, so markers resume with the right frame numbers when the reset ends. The word-domain registers return to their reset values.
   * - ``ctl_clk``
     - Control-domain registers return to their reset values. This releases any domain the host was holding in reset and drives the PHY reset low until the host writes ``PHY_CONTROL`` again, so the ports drop. The data path runs on with the settings it holds.
   * - time base (PLL B lock or reference lost)
     - The buffer, word and link domains are held in reset as well. The edge clock stops, so the link pairs stop. Time becomes invalid, and the host must arm a new frame number load.

Host access
-----------

A register access to a domain in reset is answered at once with 0xDEADDEAD and an error status, and a write is dropped. Both handshake toggles are cleared when either side resets, so a request pending at a reset is never carried out late and a read never returns the data of another access. A ``SNAPSHOT`` captures every counter of the buffer domain at one ``buf_clk`` edge and every counter of the word domain at one ``word_clk`` edge, without stopping them, and copies the captured values into the control domain, where they stay readable while the reference is lost.

Recovery
--------

- **Lost port.** A monitor on the buffer clock sees the receive clock stop or the RGMII in-band link status drop. The port's frames stop at a frame boundary because the FIFO releases only whole frames with a good FCS. Its PRBs miss their deadlines and go out muted and counted, never stale. When the port comes back, its sections are accepted again from the next slot boundary.
- **Lost reference.** The reference monitor counts reference edges on the control clock and watches PLL B lock. On a loss it sets the sticky ``REF_LOST`` flag, raises the interrupt if enabled, and holds the reference domains in reset. The edge clock stops with the reference, so the link pairs stop. When the reference returns, the links send idle words until the host arms a frame number load and a 1PPS loads it.
- **Fallback image.** The flash holds a fallback image and an update image in the device's dual-boot layout, built with ecppack and ecpmulti. The fallback image is this top level with the data path left out, so the host keeps its registers and flash access and the links stay idle.

Frame FIFO commit
-----------------

A frame is released to the parser only after its FCS is good, so the write side commits whole frames. A pointer that jumps by a frame changes many Gray bits at once and can be sampled half-changed, so the write side instead passes a Gray-coded count of committed frames, with each frame's length in a small FIFO beside the data. The parser learns the length with the first word and checks the header and length before it forwards anything.

Later carrier
-------------

At 56 PRBs there are 14 groups. The buffer and weight-store layouts already have room for them, the array keeps its 96 multipliers at 1.63× the required rate (2.408 G complex MAC/s needed, 3.932 offered), and a symbol frame grows to 4 + 14 × 225 + 2 = 3,156 words, 72% of the shortest symbol. No pin or clock changes.
