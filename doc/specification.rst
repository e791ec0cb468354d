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

The host sets the carrier at run time, from 1 to 56 PRBs of 12 subcarriers (section Carrier set at run time). Every rate, depth and deadline is largest at 56 PRBs, which is 14 full groups of four PRBs, so the figures below are those of 56 PRBs and hold for every narrower carrier. A 0.5 ms slot has 14 symbols, so there are 28,000 symbols/s. We derived every figure below from the carrier and from the section and link formats of the interface note. The last column gives the figure of release 1.0, which was built for 51 PRBs only.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Need at 56 PRBs
     - Offered
     - Margin
     - 51 PRBs, release 1.0
   * - Input payload
     - 8 × 56 × 224 bits × 28,000 = 2.810 Gb/s, plus 14 × 2,000 × 4,096 bits = 0.115 Gb/s of weights
     -
     -
     - 2.559 + 0.107 Gb/s
   * - Input with framing, two sections per layer and symbol (below)
     - 2.975 + 0.125 = 3.100 Gb/s
     - 4 Gb/s
     - 77.5% used
     - 2.757 Gb/s, 69% (one section per layer and symbol)
   * - Frame FIFO drain (one 32-bit word per buffer clock)
     - 125 MB/s per port
     - 368.6 MB/s
     - 2.9×
     - same
   * - Buffer writes into one layer, four ports at line rate (seven writes per 28-byte PRB)
     - 1.36 words per buffer clock
     - 4 banks, 4 words per buffer clock
     - 2.9×
     - same
   * - Precode
     - 56 × 12 × 8 × 16 × 28,000 = 2.408 G complex MAC/s, and 3.211 G/s with a third more
     - 32 complex products per word clock = 3.932 G/s
     - 1.63×, against 1.33× required
     - 2.193 G/s needed, 1.79×
   * - Precode, word clocks per symbol
     - 86,016 / 32 = 2,688, which is 14 groups of 192
     - 4,384 in the shortest symbol
     - 1.63×
     - 2,448 needed, 13 × 192 = 2,496 taken
   * - Array group spacing (below)
     - at most 234 word clocks per group
     - a group every 192 word clocks
     - 42 word clocks, 1.22×
     - at most 236, set by the late burst
   * - Link
     - 4 × 56 × 224 bits × 28,000 = 1.405 Gb/s
     - 4 pairs × 491.52 Mb/s = 1.966 Gb/s
     - 71% used
     - 1.279 Gb/s, 65%
   * - Link words per symbol frame
     - 4 + 14 × 225 + 2 = 3,156 (payload 14 × 224 = 3,136)
     - 4,384 in the shortest symbol
     - 1.39×, 72% used
     - 2,931 (payload 2,856), 1.50×

Symbol lengths follow from the 30 kHz numerology. At the 30.72 MHz tick, a slot is 15,360 ticks, the first symbol of a slot is 1,112 ticks (4,448 word clocks) and the others are 1,096 ticks (4,384 word clocks).

Port load
~~~~~~~~~

A section of n PRBs is 8 + 28n bytes after the EtherType, and a weight section is 520. Every frame adds 38 bytes on the wire:

- preamble and SFD, 8 bytes
- destination and source addresses and the EtherType, 14 bytes
- FCS, 4 bytes
- the minimum interframe gap, 12 bytes

A section carries at most 53 PRBs in a frame of at most 1,518 bytes (Interface note, Section framing), so each layer and symbol takes at least two sections. Together they are 2 × (38 + 8) + 56 × 28 = 1,660 bytes on the wire. Eight layers then need 8 × 1,660 × 8 bits × 28,000 = 2.975 Gb/s, and the 14 weight sections of a slot need 14 × 558 × 8 bits × 2,000 = 0.125 Gb/s. The total of 3.100 Gb/s is 77.5% of the four ports, about 78%, or 0.775 Gb/s on each port when the sections are spread evenly. How the two sections divide the band does not change this, as long as neither is padded (each part of at least two PRBs is 64 bytes or more). Each further section for every layer and symbol would add 8 × 46 × 8 bits × 28,000 = 0.082 Gb/s.

Array group spacing
~~~~~~~~~~~~~~~~~~~

Two bounds limit the word clocks P that the array may take per group, and the smaller one is the bar.

- **Steady rate.** The requirements ask for a third more than the steady rate, so 14 groups of 4/3 × P word clocks each must fit in the shortest symbol. That gives P ≤ 4,384 × 3/4 / 14 = 234.9, so at most 234 word clocks per group.
- **Late burst.** A whole symbol whose sections end just before the deadline of group 0 allows at most 235 word clocks per group (section Catch-up after late sections).

The bar is therefore 234 word clocks per group. At 51 PRBs the order was the other way round, because the steady rate allowed 252 and the burst only 236.

The array starts a group every 192 word clocks while the framers have room. A group restarted at a full framer adds busy time but is not part of a group's cost, so we count restarts as idle time. In the full-length run at 51 PRBs, the 2,649 busy word clocks of a symbol were 153 of restarts and 13 groups of 192. The full-length run measures the group spacing, which must not exceed the bar.

The array's three-multiplier products are what give it the margin. With four multipliers per product, 96 multipliers would form 24 products per word clock, 2.949 G/s, which is 1.22× at 56 PRBs (256 word clocks per group) and fails the bar.

Buffers and window
------------------

The symbol buffers hold sixteen symbols of every layer. The reception window accepts a symbol at most 14 symbols ahead of the symbol whose marker is next. The two further slots hold the symbol being sent and the one before it, whose groups can still be in the array or waiting for their release tokens. A slot is reused only after every group of its old symbol has been released.

.. list-table:: Symbol buffer, per layer
   :header-rows: 1

   * - Carrier
     - Data words
     - Header words
     - Capacity
   * - 56 PRBs, 16 symbols
     - 16 × 56 × 6 = 5,376
     - 16 × 14 = 224
     - 6,144
   * - 51 PRBs (release 1.0), 16 symbols
     - 16 × 51 × 6 = 4,896
     - 16 × 13 = 208
     - 6,144

The address layout was drawn for 56 PRBs from release 1.0 on, so no field moved and no block was added when the carrier grew. A header word serves the four PRBs of exactly one group, so a header word is never written once its group is issued and the two clocks never meet on one address.

The weight store holds four pages of one slot each. Sixteen buffered symbols span at most three slots, and the fourth page lets the next slot's weights load early. A page has 16 rows per group, so the 14 groups use 224 of its 256 rows (208 at 51 PRBs). A page is freed only when the last symbol of its slot has been released for every group. Because 256 × 280 is a multiple of 16 and 256 × 20 is a multiple of 4, the buffer slot and the weight page run on without a jump when the 8-bit frame number wraps.

The frame FIFO of each port holds 2,048 words of 32 bits, and a frame of b bytes without its FCS takes b / 4 words rounded up. The longest frame that the MAC accepts (1,514 bytes without the FCS) takes 379 words, so five fit. A section of n PRBs takes 7n + 6 words, 377 for the largest of 53 PRBs. A port that carries two layers of a symbol, each in two sections, holds 2 × (7 × 56 + 12) = 808 words of it whatever the split, so its share of a symbol fits with room to spare. The length queue beside the FIFO holds 32 frames.

The framer buffer of each link holds 1,024 entries, nine whole groups of 113 entries. The array writes a group in 192 word clocks and the link reads it in 225, so the array gains on the link once it has started.

Deadlines
---------

Group g of a symbol leaves its link at word 4 + 225g after the symbol's marker. Its start deadline is 384 word clocks before that, so group 13 leaves at word 2,929 and its deadline falls 2,545 word clocks after the marker. The 384 word clocks cover the job crossing to the word clock, the array's own 192 cycles, the array pipeline, the compressor's PRB delay and the framer pointer crossing. The precode array must finish a group within that time when it is not busy with earlier jobs. When many groups become ready together just before a deadline, group j of the queue finishes 192j word clocks plus the pipeline latency after the first starts, and its own send time is 225j later than the first one's, so the queue never overtakes the link.

Catch-up after late sections
----------------------------

The hardest burst that the deadlines allow is a whole symbol whose last sections end just in time for group 0, so that all 14 groups wait for the array at once. The array must then compute them back to back while the link is already sending the frame. We derive the latest arrival that the image must still precode, and then the slowest array that still catches up after it.

Latest arrival
~~~~~~~~~~~~~~

A section for the symbol whose marker is next is still accepted, and each of its PRBs is late only once its own group's deadline has passed. The reception window therefore lets a burst run up to the deadline D of group 0, which falls 380 word clocks (3.09 µs) before the symbol's marker. The scheduler issues groups in PRB order, so group 0 holds back every later group.

At 56 PRBs each layer and symbol comes in two sections, and a port that carries two layers of a symbol carries four sections. In halves of 28 PRBs each section is 8 + 28 × 28 = 792 bytes after the EtherType and 830 bytes on the wire with its preamble and gap, so a port needs 4 × 830 bytes, 26.56 µs (3,264 word clocks), for its share. Any other cut gives the same bytes. That is longer than the 13 × 225 = 2,925 word clocks between the deadlines of groups 0 and 13, so the ports cannot hold every group back to its own deadline. The latest burst is therefore the last section of every port ending just in time for group 0, with the other twelve sections ahead of them. The ports can repeat it in every symbol, since 26.56 µs is 74% of the shortest symbol.

When the four last sections end together, their lanes share the claim table. It does one operation per buffer clock and a PRB needs two (its check and its completion), so each of the four lanes writes a PRB every 8 buffer clocks. We take the four last sections to carry four different layers and to start with group 0, which is what makes group 0 wait for all of them. The time from the end of the last byte at the pins to the issue of group 0 is then bounded as follows.

.. list-table:: Receive path of a four-port burst
   :header-rows: 1

   * - Step
     - Clocks
   * - The MAC checks the FCS and commits the frame
     - 4 receive clocks
   * - The frame count crosses to the buffer clock, the parser reads the frame length and the header words, and the lane checks the first PRB and writes its six words and its header lane
     - 37 buffer clocks
   * - The last of the four lanes starts up to three cycles behind the first
     - 3 buffer clocks
   * - PRBs 1 to 3 of group 0, at 8 buffer clocks each
     - 24 buffer clocks
   * - The completion of PRB 3 passes the claim table and sets the ready bit
     - 11 buffer clocks
   * - The scheduler reads the ready bit (3 cycles) and can be held 6 more after a release
     - 9 buffer clocks
   * - Total
     - 32 ns + 84 × 10.85 ns = 943 ns

The image must therefore precode every group of a burst whose last sections end at least 943 ns before D, that is 4.04 µs before the symbol's marker. The model keeps this bound in ``latest_burst_end_ns()``, and its slow run completes each PRB of such a section exactly as late as the table allows. A case whose burst ends later than the bound is rejected by the model, because its two runs then disagree on group 0.

Slowest array
~~~~~~~~~~~~~

Let group 0 of the burst be issued δ word clocks before D, and let the array start a group every P word clocks. Groups become ready 32 buffer clocks (43 word clocks) apart, much faster than the array takes them, so group j starts Pj word clocks after group 0. Its last framer entry is in place 240 word clocks after its job is pushed (the job crossing, the holding register, the group's 192 cycles and the pipeline), and its group word reaches the pins at D + 384 + 225j. The slack from its last entry to that instant is therefore

  s(j) = δ + 144 + (225 − P) j word clocks.

The framer needs part of that slack. It decides on a group about 5 word clocks before the group word reaches the pins, and it sees the group complete only when the write pointer has passed its synchronizer, its binary register and the completeness register. That takes 4 word clocks on links 0 and 1 and 4.5 to 5 on links 2 and 3, whose framers run on ``sclk_r``. The last entry goes to link 3, and with ``sclk_r`` at either phase its framer takes a group whose last entry is in place 9.8 word clocks before the group word and mutes one at 8.8. We therefore require s(j) ≥ F with F = 10 word clocks.

- With P = 192 the slack grows by 33 word clocks a group, from δ + 144 for group 0 to δ + 573 for group 13.
- An array slower than the link (P above 225) loses slack with every group, and group 13 binds. It stays in time while P ≤ 225 + (δ + 144 − F) / 13. At the latest arrival δ = 0, which gives 235.3, so the burst allows at most 235 word clocks per group. Any F from 2 to 14 gives the same whole number. Counting the slack alone, without F, would give 236.1, so about 236.
- A third more than the steady rate allows at most 4,384 × 3/4 / 14 = 234.9, so 234 word clocks per group.

The bar is the smaller of the two, 234 word clocks per group (1.338 times the steady rate). At the bar group 13 keeps s(13) = δ + 27, which is 17 word clocks more than the framer needs. Our 192 word clocks meet the bar with 42 to spare per group.

At 51 PRBs the burst bound was the smaller one. The same arithmetic over 13 groups gives 225 + (144 − 10) / 12 = 236.2, so 236 word clocks. Release 1.0 stated 237, because it left out the framer's share, and its slowed runs (pass at 239, fail at 240 with δ = 34) could not tell the two apart. The steady rate allowed 252.

Framer room
~~~~~~~~~~~

Framer room limits how far the array can run ahead, not how it catches up:

- A framer buffer holds 1,024 entries, nine groups of 113. The array takes a group only while every link has room for a whole group (fewer than 911 entries in use), so it never runs more than nine groups (about 2,000 word clocks of link time) ahead of the links, and spare array time cannot be stored up beyond that.
- A burst starts with the framer buffers empty, because the previous frame has left by the deadline of group 0. The array then gains 33 word clocks a group on the link and holds at most four groups that the link has not sent, so room never holds it back.
- In ordinary traffic the sections are complete well before their deadlines (by tens of microseconds in the full-rate cases), so the array fills the framer buffers and then follows the link at one group per 225 word clocks. A group taken back to back behind the previous one can find at its commit that the previous group's last entries have used up the room, and it is restarted at a cost of 55 cycles (Precode array note, section Framer room). That check fails only while more than 911 entries wait, which take the link at least 8 × 225 = 1,800 word clocks to send, so a restarted group is always at least that far from its send time and a restart cannot make it late.

Results
~~~~~~~

``catch_up`` holds three burst symbols. In each, layers l and l + 4 come on port l in halves of 28 PRBs, and the lower half of layer l + 4 ends last, at the latest arrival less at most one byte time (the testbench starts a frame on the next byte boundary). The group spacing is set in simulation with ``+array_group_spacing=P``. We ran the case under Verilator at 56 PRBs with ``sclk_r`` at phase 0.

.. list-table:: Catch-up and framer room under Verilator
   :header-rows: 1

   * - Run
     - Result
   * - ``catch_up``, P = 192
     - passes. Group 0 is issued 0.86 to 0.88 µs after the last section ends, against the bound of 943 ns, so δ is 8.5 to 9.9 word clocks. All 14 groups go back to back with no restart, at most 382 entries are in a framer buffer when a burst group starts writing, and group 13's last entry on link 3 is in place 582 to 584 word clocks before its group word.
   * - P = 234, the bar
     - passes, group 13's last entry on link 3 in place 36 to 38 word clocks before its group word
   * - P = 235
     - passes, 23 to 25 word clocks
   * - P = 236
     - passes, 9.8 to 11.7 word clocks. The image issues group 0 8.5 word clocks ahead of the bound, which is just enough for group 13 of the first burst symbol.
   * - P = 237
     - fails. Group 13 is muted by the framers in all three burst symbols, and so is group 12 on link 3 in the first, whose last entry came 8.8 word clocks before its group word.
   * - P = 236 and 237 with ``sclk_r`` at phase 1 (a copy of the case)
     - the same outcomes, and the right framers decide half a word clock earlier
   * - ``catch_up`` timed from a bound 119 ns shorter, run once
     - fails, group 0 muted in all three burst symbols. An image that issued group 0 more than about 100 ns later than now would fail the case at P = 192.
   * - ``long_full_rate`` at 51 PRBs (release 1.0)
     - buffers fill to 1,017 entries (nine groups), 119 restarts in 42 symbols (2.8 a symbol), each at least 1,809 word clocks before its send time and taken up again 2 word clocks after the failed check, array busy 2,649 word clocks a symbol of which 153 are restarts

CI runs the case at P = 192 and at the bar, and at P = 237 where it must fail. The first spacing beyond the burst bound, 236, passes only by a fraction of a word clock, so CI does not run it.

Carrier set at run time
-----------------------

Operators deploy 5, 10, 15 and 20 MHz channels as well as the 56-PRB carrier, so one image serves every carrier of N = 1 to 56 PRBs and the host sets N in ``CARRIER_PRBS``. A carrier of N PRBs has G = ⌈N / 4⌉ groups, and the last group holds N − 4(G − 1) PRBs. The buffer and weight-store layouts stay those of 56 PRBs, and a narrower carrier leaves the rest of them unused. Group g still leaves its link at word 4 + 225g after the marker, so the send times, the deadlines and the marker timing do not depend on N.

.. list-table::
   :header-rows: 1

   * - Count at N PRBs
     - Formula
     - 11 (5 MHz)
     - 24 (10 MHz)
     - 38 (15 MHz)
     - 51 (20 MHz)
     - 56
   * - Groups G
     - ⌈N / 4⌉
     - 3
     - 6
     - 10
     - 13
     - 14
   * - PRBs of the last group
     - N − 4(G − 1)
     - 3
     - 4
     - 2
     - 3
     - 4
   * - Link frame words
     - 4 + 225G + 2
     - 681
     - 1,356
     - 2,256
     - 2,931
     - 3,156
   * - Header word 3, bits 7 to 0 (N mod 4 in bits 5 and 4, G in bits 3 to 0)
     - 16 (N mod 4) + G
     - 0x33
     - 0x06
     - 0x2A
     - 0x3D
     - 0x0E
   * - Mute map bits of the trailer
     - G − 1 to 0
     - 2 to 0
     - 5 to 0
     - 9 to 0
     - 12 to 0
     - 13 to 0
   * - Weight sections per slot
     - G
     - 3
     - 6
     - 10
     - 13
     - 14
   * - Array word clocks per symbol (192 per group)
     - 192G
     - 576
     - 1,152
     - 1,920
     - 2,496
     - 2,688
   * - Link payload, four antennas
     - 4 × N × 224 bits × 28,000
     - 0.276 Gb/s
     - 0.602 Gb/s
     - 0.953 Gb/s
     - 1.279 Gb/s
     - 1.405 Gb/s

The header's group count gives G, and N mod 4 gives the rest, so a downstream device set for another carrier sees the mismatch. At 56 PRBs N mod 4 is zero and the frame is exactly that of release 2.0. A short last group is sent as at 51 PRBs. The array computes its missing PRB positions from zero samples and the framer sends them as zero words, so every group payload keeps its 224 words. Both take the positions from their own copy of the carrier, never from the buffers, because after a change from a wider carrier those positions still hold old samples whose tags match again every 256 symbols.

A data section whose start + count exceeds N, and a weight section for a group at or beyond G, is malformed, dropped whole and counted as ``MALFORMED``. Up to 53 PRBs a whole layer and symbol fits one section, and at N of 1 to 4 group 0 is also the last group.

Carrier change
~~~~~~~~~~~~~~

The buffer domain (parsers, window check, scoreboard, scheduler, weight readiness) and the word domain (array, framers, both time copies) each keep their own copy of the carrier, and the two must always be equal, because the scheduler and the framers both count groups. Each domain registers its tables from its copy: the last group, the mask of PRBs that exist in it, and the valid-PRB compare of the parser. The readiness loop and the write arbitration read these registered tables, so no feedback path in the buffer controller gains a step. The right framers run on ``sclk_r`` and take the carrier from the word domain's copy with every right time copy.

A write of 1 to 56 to ``CARRIER_PRBS`` starts a change. The control domain holds the data path of both domains, that is the state that a domain reset clears (claims, scoreboard, scheduler, weight readiness, the job and release FIFOs, the array, the framer buffers and the right time copy). The registers of both domains keep their values, so ``OUTPUT_OFFSET``, ``PRECODE_SHIFT``, the port enables, the acceptance bit and the link enable survive the change. The value then goes to each domain by request and acknowledge with the data held, through a crossing cell of its own (clock and reset plan). Each domain loads its copy while held and answers with it, and the answers give the control domain the copies that ``CARRIER_PRBS`` and ``STATUS`` show. The hold ends when both domains have answered with the new value, and ``STATUS`` bit 14 shows the change until then. The hold lasts about 0.1 µs when both domains are up (80 ns in the host unit testbench), and the data path leaves it a few clocks later. A change waits for a domain that is in reset and completes when it comes out.

The hold clears what a buffer-domain reset clears, so the buffer domain resumes as after such a reset. It takes no section for 2,048 buffer clocks (22.2 µs) and until a time copy has arrived, and the weights of every slot still to be sent must come again. Frames that arrive during the hold are lost without a count.

A write of any value other than 1 to 56, or any write while a change is in progress, is refused. It changes nothing and sets ``ACCESS_ERROR``. Sections that arrive after a change are judged against the new carrier.

The host's procedure is as follows.

1. Clear ``BUF_CONTROL`` bit 0, so that no section is taken, and ``WORD_CONTROL`` bit 0, so that the links send idle words.
2. Write ``CARRIER_PRBS`` and wait until ``STATUS`` bit 14 is clear.
3. Set both bits again once the distributed unit sends the new carrier.

The links start again with the first marker after they are enabled, at the offset in ``OUTPUT_OFFSET``.

After any hold of the word domain (a carrier change, a word-domain reset or a reference loss), and whenever the links are enabled, all four framers start on the same marker, so no symbol leaves on the left links alone. A start gate on the word clock holds the left framers and the link enable that the time copies carry to the right side. It opens in the first word clock in which a time copy has reached ``sclk_r`` since the hold and the marker time is more than 16 ticks before the next symbol start, with no time conversion due. A copy is loaded on ``sclk_r`` within 17 word clocks and the window leaves at least 61, so the copy that enables the right framers lands before the first marker that the left framers send. A hold or a link enable that ends less than about 90 word clocks before a marker therefore loses that marker on every link.

Resets and the carrier
~~~~~~~~~~~~~~~~~~~~~~

The copies change only in a carrier change. A reset of a receive port, of the buffer domain or of the word domain, a loss of PLL lock and a loss of the reference leave them as they are, so a carrier that the host set survives every recovery. The copies have no reset, and configuration sets them to 56.

A control-domain reset does not change the carrier either. After it, the control domain reads both copies back, and ``CARRIER_PRBS`` shows them. The hold itself has no reset. A control-domain reset that cuts a change short therefore leaves the data path held, with ``STATUS`` bit 16 set and bit 15 set if the copies now differ, until the host completes a new change. The data path never runs with two different copies.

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
- The simulation models take the strobe's input path, the clock trees and the output buffers as zero. In the device these add fixed delays that are not compensated. They are bounded in the timing budget (Timing budget of the external interfaces, Marker timing in the device), partly from assumed clock-network figures. There a marker leaves 0.49 ns earlier to 4.91 ns later than above on links 0 and 1, and up to 2.0 ns later again on links 2 and 3, whose edge clock passes the bridge. The four markers then lie within 14.71 ns of each other, inside the two word clocks.

The tolerance holds for every marker while the strobes keep to the tick count, that is, every strobe falls exactly 307,200 reference periods after the previous one. These rules cover the other cases:

- After a load the first marker is that of the first symbol with S − ``OUTPUT_OFFSET`` ≥ 12 ticks, counted from the 1PPS edge.
- A strobe that moves the time takes effect for the markers with S − ``OUTPUT_OFFSET`` ≥ 12 ticks after it. Earlier markers follow the old time or are not sent. A symbol whose start the marker time steps over is not sent, and a symbol is never marked twice in a row.
- A new ``OUTPUT_OFFSET`` value is taken at the end of the tick in which it reaches the word domain, or of the next one when it arrives in the last word clock of a tick, and moves marker time 8 ticks later. Every marker due at least 16 ticks (0.52 µs) after the end of the SPI write follows the new value.
- A reset of the word domain returns ``OUTPUT_OFFSET`` to 2,192, which acts as a new value when it differs. The other single-domain resets leave the marker times alone.
- A symbol frame always leaves whole. A marker that would leave fewer than M = 2 + 56G + ⌈G/4⌉ ticks after the marker before it, while that frame is still being sent, is left out on all four links, and its symbol is not sent, as for a symbol that the marker time steps over. Only a time move can bring two markers that close. M is 790 ticks (25.7 µs) at 56 PRBs, 621 at 43 PRBs and 59 at 4 PRBs. It is the frame's 4 + 225G + 2 words rounded up to whole ticks with at least one word clock to spare. A framer counts it as 4M − 1 word clocks from its own frame start, one short of a whole tick, so the right links, whose markers lie within a word clock either side of the left ones, leave out the same symbols.

Every register value from 0 to 65,535 ticks (0 to 2.133 ms) is allowed. The marker then leaves from exactly at air time to 2.133 ms (about 4.3 slots) ahead of it. The reception window, the deadlines and the buffers all count from the marker, so the value changes none of their figures, and the distributed unit must send its sections earlier by the same lead. The register holds 16 bits, so bits 31 to 16 of a write are ignored and no value can fall outside the range.

Time moves
----------

The buffer domain keeps its own copy of the marker time (Time base). In normal running its marker moves one symbol forward at a time. A load at 1PPS, a strobe that restarts the frame, a new ``OUTPUT_OFFSET`` value or a word-domain reset that returns it to 2,192 can move the marker by any number of symbols, forward or backward. The window check, the deadlines, the slot releases and the weight pages all count from the marker symbol, so after any other move the scheduler realigns on the new marker:

1. A section not yet started waits, its first beat in the port's lane and the rest in its frame FIFO. Sections already under way are written to the end and judged against the old pointers.
2. No group is decided. Every job already issued is answered by the array and released as usual, or taken back while the word domain is in reset.
3. When no section, job or weight load is left, the claim table is swept again and the weight groups are checked one by one. A move from an offset change keeps the PRBs of the symbol whose marker is next and of the 15 after it, and the weight groups of slots from that symbol's slot on, up to 42 symbols ahead. A move that came with a new air time (a load or a strobe) keeps nothing, because the symbol numbers held then name other air times.
4. Scheduling starts again at the symbol whose marker was next when the sweep began, as after a reset, and the waiting sections are judged against the marker. A kept group whose deadline has passed by then is muted, not issued.

Step 3 takes 281 buffer clocks (3.05 µs). Step 2 takes as long as the array needs for the jobs in its FIFO, at most 16 groups of 192 word clocks (25 µs), and longer when a framer buffer is full of groups that wait for their markers. A move seen again before the restart runs the realign once more. The buffer domain tells the two kinds of move apart by a bit of the time copy that toggles with the position that a load or strobe brings when it moves the time. A move counts as new air time when the copy that brings it also toggles the bit. A load in step with the count toggles nothing.

After a move from an offset change, groups that were decided before the move are not decided again. When the first group not yet decided lies at or after the symbol of step 4, the scheduler steps over the groups before it without a decision (one a buffer clock, at most 1,050 buffer clocks for 75 symbols of 14 groups, a move back over the whole offset range with 15 symbols decided ahead) and resumes there, so the data that the framers hold for those groups goes out at their markers. After a forward move past it, scheduling resumes at the symbol of step 4.

Groups of symbols that a forward move steps over are never decided. Between frames, and once the last group of a frame is decided, a framer expects group 0 of the next marker's symbol, so it drops what it holds for symbols before that one as ``STALE`` ahead of the marker. It records where each symbol's groups begin in its buffer and passes all the groups of older symbols in one step, however many it holds. The first group of the next marker's symbol is then ready four word clocks after the framer sees the move, and one word clock before its group word when the move reaches the framer with the marker itself, so every marker that follows the new value goes out with the data its framer holds. Each group carries the epoch bit of its decision to the framers, which drop groups of the other epoch as ``STALE``, so no group decided under an old air time is sent under a new one. The frame being sent when a move lands leaves whole under the old time (Output timing). After a backward move from an offset change, the symbols between the new marker and the old one were decided before the move and are not decided again. Their markers leave once more, apart from the last symbol marked, and their groups go out muted by the framers (``MUTED_FRAMER``), because their data left with their first frames. Sections sent again for them count as late. Groups that the framers hold for symbols more than 15 after the next marker's are dropped as ``STALE``, so a backward move of more than 15 symbols also mutes the symbols decided ahead beyond that. After a backward load or strobe the symbol numbers name a new air time, and those symbols are scheduled like any other, muted unless the distributed unit sends their sections. A realign counts no event of its own.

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
     - The array and all four framers stop, and the job, release and framer FIFOs are emptied, so the links send idle words without markers. While the reset is held, the scheduler takes back every outstanding job, releases its PRBs, and mutes and counts the groups whose deadlines pass. The take-back needs the reset to be held until the buffer clock's two-flop synchronizer has seen it, which every source of the reset (a host register write, a lost reference) does by a wide margin. The time base and the link clocks run on, so markers resume with the right frame numbers when the reset ends. The scheduler goes on from the symbol it had reached, and the framers keep groups for up to 15 symbols after the next marker's, so groups issued after the reset are sent at their markers and the symbols between go out muted. The right links take the last symbol marked from the time base with their first time copy after the reset, so no link marks that symbol again. The word-domain registers return to their reset values.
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
- **Fallback image.** The flash holds a fallback image and an update image in the device's dual-boot layout, built with ecppack and ecpmulti. The fallback image is this top level with the data path left out, so the host keeps its registers and flash access and the links stay idle. The buffer- and word-domain registers read and write as in the update image. Only the time base still uses their settings (``WORD_CONTROL``, ``OUTPUT_OFFSET`` and ``FRAME_LOAD``), so ``TIME_STATUS`` reads as in the update image, but no marker leaves on the links. The counters of both domains stay at zero and ``BUF_STATUS`` reads 0.

Frame FIFO commit
-----------------

A frame is released to the parser only after its FCS is good, so the write side commits whole frames. A pointer that jumps by a frame changes many Gray bits at once and can be sampled half-changed, so the write side instead passes a Gray-coded count of committed frames, with each frame's length in a small FIFO beside the data. The parser learns the length with the first word and checks the header and length before it forwards anything.

Release 1.0 carrier
-------------------

Release 1.0 was built for 51 PRBs. It had 13 groups, of which the last held PRBs 48 to 50 only, and the distributed unit could send each layer and symbol in one full-band section. The array spent a full 192 word clocks on the short group, and the link carried 14 zero words for each antenna in place of its fourth PRB. At 56 PRBs every group holds four PRBs, so no group is short. The change of carrier moved no pin, bank, clock or PLL setting, and it added no block RAM or multiplier.
