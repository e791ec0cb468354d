Microarchitecture
=================

This note fixes the interfaces between the image's units, so that each unit can be built and tested on its own. Field layouts that several units share are defined once, in ``rtl/pkg/dl_pkg.sv``. Reusable crossing cells are in ``rtl/common`` (``cdc_sync``, ``reset_sync``, ``cdc_pulse``, ``cdc_handshake``, ``cdc_fifo``).

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Folder
     - Clocks
   * - RGMII receive, MAC, frame FIFO, section parser, port monitor
     - ``rx_port``
     - rtl/rx
     - ``phy_rxc[n]``, ``buf_clk``
   * - Window check, claim, scoreboard, scheduler, release
     - ``buf_ctl``
     - rtl/sched
     - ``buf_clk``
   * - Write arbiter and symbol buffers
     - ``sym_buffers``
     - rtl/buf
     - ``buf_clk`` write, ``word_clk`` read
   * - Weight loader and weight store
     - ``weight_store``
     - rtl/buf
     - ``buf_clk`` write, ``word_clk`` read
   * - Decompressors, precode array, compressors
     - ``precode``
     - rtl/array
     - ``word_clk``
   * - Link framer and serializer
     - ``link_framer``, ``link_tx``
     - rtl/link
     - ``word_clk`` write, link ``sclk`` read, ``edge_clk``
   * - Symbol timing
     - ``symbol_timing``, ``time_copy``
     - rtl/link
     - ``word_clk``, ``sclk_r``, ``buf_clk``
   * - Host SPI, registers, counters, resets, reference monitor, flash window
     - ``host_if``, ``reg_*``, ``reset_ctl``, ``ref_monitor``
     - rtl/host
     - ``ctl_clk`` and each far domain
   * - Clocking and top level
     - ``dlrp_top``, ``clocking``
     - rtl/top
     - all

Every unit's counters are kept in its own clock domain. A unit gives one-cycle event pulses, and the domain's register block counts them.

Section beats
-------------

``rx_port`` hands each accepted frame to ``buf_ctl`` as a stream of ``sec_beat_t`` beats on ``buf_clk`` with valid and ready. The parser checks the whole header and the frame length before the first beat, because the frame FIFO gives the frame length with its first word, so a malformed section produces no beat at all.

.. list-table:: ``sec_beat_t``
   :header-rows: 1

   * - Field
     - Bits
     - Data section
     - Weight section
   * - ``kind``
     - 1
     - 0
     - 1
   * - ``first``, ``last``
     - 1, 1
     - first and last beat of the section
     - same
   * - ``frame``, ``slot``, ``symbol``
     - 8, 5, 4
     - from the header
     - symbol is 0
   * - ``layer``
     - 3
     - layer
     - layer of this weight
   * - ``prb``
     - 6
     - absolute PRB of this beat
     - PRB group
   * - ``index``
     - 4
     - word 0 to 5 within the PRB
     - antenna
   * - ``exponent``
     - 3
     - PRB exponent, on every word
     - 0
   * - ``data``
     - 36
     - two samples (below)
     - real part in bits 31 to 16, imaginary part in 15 to 0

A data word holds subcarriers 2k and 2k+1 of its PRB as I(2k), Q(2k), I(2k+1), Q(2k+1), 9 bits each, from bit 35 down. A data section is 6 × count beats in PRB order, and a weight section is 128 beats, antenna-major.

``sec_abort`` is a one-cycle pulse on ``buf_clk``. It means that the section in flight on that port ends without its last beat, because a reset of the port's receive domain flushed the frame FIFO. ``buf_ctl`` then returns that section's claimed, incomplete PRBs to free. A buffer-domain reset raises no abort, because it clears ``buf_ctl`` as well. A section whose first beat has not been taken is withdrawn without an abort, and in the flush cycle ``sec_valid`` can fall without a transfer.

Symbol buffer words
-------------------

Each layer has 6,144 words of 36 bits in four banks of 1,536 rows, 12 EBRs. A word address ``a`` is in bank ``a mod 4``, row ``a / 4``.

.. list-table::
   :header-rows: 1

   * - Region
     - Address
     - Content
   * - data
     - (slot × 56 + PRB) × 6 + word
     - two samples, as in the section beat
   * - header
     - 5,376 + slot × 14 + group
     - four 9-bit lanes, lane j (bits 9j+8 to 9j) for PRB 4 × group + j: tag in bits 8 to 5, exponent in bits 2 to 0

At 56 PRBs the data region takes 16 × 56 × 6 = 5,376 words and the header region 16 × 14 = 224, so 5,600 of the 6,144 words are used. The layout was drawn for 56 PRBs from release 1.0 on, which left the words of PRBs 51 to 55 and of group 13 unused at 51 PRBs.

The header lanes are written with byte enables, one lane per write, together with the PRB's last data word. The tag is the high nibble of the absolute symbol count. The reader treats a lane whose tag does not match as a muted PRB.

``buf_ctl`` drives one write port per receive port into the symbol buffers on ``buf_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``wr_valid``
     - a write in this cycle, driven by the lane's grant register
   * - ``wr_layer[2:0]``, ``wr_addr[12:0]``
     - layer and word address
   * - ``wr_be[3:0]``, ``wr_data[35:0]``
     - lane enables and data

There is no ready. Every write raised with ``wr_valid`` is in the EBR at the end of the second following cycle, and the writes of one port are applied in order. A bank takes one write per cycle. ``buf_ctl`` grants its four lanes a cycle ahead and never raises ``wr_valid`` on two ports for one layer and bank in the same cycle.

The symbol buffers keep a round-robin state per bank, but it only settles collisions that ``buf_ctl`` never makes. In such a collision the bank writes the word of the first port in round-robin order after the one it wrote last, and the others are lost. Nothing flags or counts them, and their PRBs are still marked complete. The read guard, a simulation monitor inside ``buf_ctl``, therefore stops any run in which two granted writes hit one layer and bank in one cycle.

The read port runs on ``word_clk``. One address ``rd_addr[12:0]`` serves all eight layers, and ``rd_data[8][35:0]`` follows two cycles after ``rd_en``.

Weight store rows
-----------------

The weight store has 1,024 rows, addressed by ``{page[1:0], group[3:0], antenna[3:0]}``. Layer l takes bits 50l+49 to 50l of a row as ``{c[15:0], (d - c)[16:0], (c + d)[16:0]}``, where c and d are the real and imaginary parts of the weight. ``weight_store`` takes the weight beats with their page on ``buf_clk`` and pulses ``load_done`` once the section's last row is written. Its read port runs on ``word_clk``: ``wrd_en``, ``wrd_row[9:0]``, and ``wrd_data[399:0]`` two cycles later.

A page has 256 rows, 16 for each group. The 14 groups use 224 of them (208 at 51 PRBs), and rows of groups 14 and 15 are never written.

Jobs and release tokens
-----------------------

``buf_ctl`` pushes one ``job_t`` per group and symbol into a 16-entry ``cdc_fifo`` to ``word_clk``: the epoch bit of its time copy, the mute flag, the absolute symbol count modulo 256, the group and the weight page. The array writes the epoch bit, mute flag, symbol and group into the framers' tag entry (bits 21, 34, 33 to 26 and 25 to 22, with bit 35 set). Jobs leave in air-time order, groups in PRB order. For every job, issued or muted, the precode array returns a ``release_t`` token through a second 16-entry ``cdc_fifo``, after it has read the last buffer word of that group (at once for a mute).

``buf_ctl`` synchronizes the word domain's reset into ``buf_clk`` itself. While it is asserted, the scheduler takes back every job that has no token yet. The two FIFOs sit inside ``buf_ctl``.

Every group field is four bits wide (``job_t``, ``release_t``, the section beat, weight rows and framer tags), so it holds group 13. The state kept per group has 14 entries in use:

- the claim table's rows and ready bits, 16 slots of 16 groups, of which 14 per slot are used
- the weight group states, 4 pages of 16 groups
- the start deadline, computed from the group number as 225g − 380 word clocks after the marker, in ticks rounded down
- the framer's mute map, 14 bits, which goes into the trailer

Claim pipeline stalls and bypasses
----------------------------------

Claims, completions, aborts and releases share one claim table in ``buf_ctl``, which does one read-modify-write per ``buf_clk`` cycle in four stages (address, block RAM output register, decide, write). These are its only stalls and bypasses, and the cycle model of doc/ownership.rst has these and no others:

- Stage C takes the table word from the youngest of the three writes in flight to the same word (W, H1, H2), chosen a stage earlier, and from the block RAM only when none of them holds it. A read that meets a write on the same edge is never used.
- A lane posts at most one request at a time. The lane grant is chosen a cycle ahead, round robin over the lanes, and a new request can be posted in the cycle of the grant.
- A release is decided a cycle ahead and waits for a cycle without a lane grant. Releases are at least three cycles apart. A release waits while any lane names the group in its posted check, its current PRB or its pending completion.
- A lane's queued write waits while a lane ahead of it in the write grant's rotation wants the same bank. The cycle model lets a queued write wait any number of cycles.
- A lane's check of the next PRB is posted while the current PRB is written. Its beats wait in the word FIFO behind those of the current PRB, and the next PRB moves up when the current one has queued its header write or dropped its last word. A header write waits until the lane's previous completion has been granted.
- The scheduler holds its decision in a cycle in which stage C decides a claim of the group it is about to decide.
- After a decision or a marker move the scheduler waits 4 cycles, and after a release 6 cycles, before it decides again, because its ready, slot and deadline flags are read through two registers. The last of these events sets the counter, so a marker move in the cycle after a release lets the scheduler decide one cycle early, before the release has cleared the ready bit it reads (doc/ownership.rst, M3).
- While the synchronized word-domain reset is asserted, nothing is issued and jobs are taken back one per cycle. A job pushed in the cycles before the reset is seen is lost in the emptied FIFO and taken back with the others.

Framer buffer words
-------------------

Each framer buffer is 1,024 entries of 36 bits, written on ``word_clk`` and read on the link's own ``sclk``. An entry holds two 18-bit halves, bits 35 to 18 first. In a half, bit 17 marks a tag and bit 16 a mute.

.. list-table::
   :header-rows: 1

   * - Entry
     - Upper half
     - Lower half
   * - tag
     - 1, mute, absolute symbol[7:0], group[3:0], 0000
     - zero
   * - payload
     - 0, 0, link word
     - 0, 0, next link word

A computed group is one tag entry and 112 payload entries, in the order of the link frame. A symbol frame of 3,156 link words takes 14 groups from the buffer. A muted group is a tag entry alone. The array writes into a framer buffer only when it has room for a whole group (113 entries), and the write pointer crosses to the read side one entry at a time. Because a group is taken while the last entries of the group before it are still on their way, ``fb_room`` is checked again at the group's commit, and the group is restarted if a buffer has run out of room. That check can fail only when the buffer holds eight groups or more, so the array is then far ahead of the link.

The framer's write side also records the first tag of each symbol (its symbol, epoch, group, mute bit, entry and count of tags before it) and passes the record to the read side through a small crossing FIFO. The read side keeps the latest record of each symbol number modulo 16, so after a forward time move it can move the head past every group of the stepped-over symbols in one step instead of one group at a time.

Time base
---------

``symbol_timing`` runs on ``word_clk`` and counts air time in ticks of 30.72 MHz (one tick every four word clocks). It keeps a marker time, which runs ``OUTPUT_OFFSET`` plus two ticks ahead of air time. A marker is due when the marker time crosses a symbol boundary. The two extra ticks, with the tick count starting at phase 2 after a strobe or load, take back the 10 word clocks from the strobe pin to the link pads, so ``OUTPUT_OFFSET`` is the lead at the pins (specification, section Output timing).

A strobe, a load or a new ``OUTPUT_OFFSET`` starts a conversion of air time plus offset into frame, slot, symbol and tick. It is a restoring division with constant divisors, run only at those events. Each of its eleven steps takes two cycles, one to subtract two registers and one to keep or drop the difference, so no cycle holds more than one carry chain. The conversion starts in the first cycle of a tick and its result replaces the counted marker time exactly 8 ticks (32 word clocks) later. Its outputs are ``time_valid``, ``marker`` (one cycle), the frame, slot, symbol and absolute count of the marker's symbol, and the tick within it.

The counters of ``symbol_timing`` are reset only by the loss of PLL B lock or of the reference, never by the host's word domain reset, so the time base survives that reset.

Other domains get a held copy by request and acknowledge (``cdc_handshake``), sent at every marker: ``time_valid``, frame, slot, symbol and tick. The receiver adds a fixed latency correction and counts on by itself (three ``buf_clk`` cycles per tick, one ``sclk_r`` cycle per link word). The right framers fire their markers from their ``sclk_r`` copy.

Register bus
------------

``host_if`` reaches each far domain through one ``cdc_handshake`` each way. In the domain, a register block sees ``req`` (one cycle), ``write``, ``addr[11:0]`` and ``wdata[31:0]``, and answers with ``rdata[31:0]`` in the next cycle. Counters are read in the same way.
