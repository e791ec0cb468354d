Clock and reset plan
====================

The image runs on two PLLs and four PHY receive clocks. PLL A turns the 25 MHz crystal into the 125 MHz control clock. PLL B locks to the 30.72 MHz radio reference and gives the buffer clock and the link edge clock, and one divider on each side of the die turns the edge clock into the word clock (left) and ``sclk_r`` (right). Each domain has an active-low reset of its own, asserted asynchronously and released by a three-flop ``reset_sync`` on its clock. A signal leaves its domain only through one of the crossing cells in ``rtl/common`` (``cdc_sync``, ``reset_sync``, ``cdc_pulse``, ``cdc_handshake``, ``cdc_fifo``) or through a block RAM whose use one of them guards. The clocks, crossings and resets do not depend on the carrier, and release 2.0 at 56 PRBs has the same ones as release 1.0 at 51 PRBs, apart from the word-domain reset tree and the two global buffers that carry the multipliers' constants.

Clock tree
----------

PLLs
~~~~

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Input
     - Settings
     - VCO
     - Outputs
   * - A, ``u_clocks.u_pll_a``
     - EHXPLL_UL (X1/Y4)
     - ``clk_25m``, ball B3, ULC_GPLL1T_IN, bank 0
     - CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 5, feedback CLKOP
     - 625 MHz
     - CLKOP 125 MHz (``ctl_clk``)
   * - B, ``u_clocks.u_pll_b``
     - EHXPLL_LL (X2/Y94)
     - ``ref_clk``, ball AD1, LLC_GPLL0T_IN, bank 6
     - CLKI_DIV 1, CLKFB_DIV 8, CLKOP_DIV 3, CLKOS_DIV 8, feedback CLKOP
     - 737.28 MHz
     - CLKOP 245.76 MHz (edge clock), CLKOS 92.16 MHz (``buf_clk``)

Both PLLs feed back from CLKOP, so the VCO runs at the input times CLKFB_DIV times CLKOP_DIV (25 × 5 × 5 and 30.72 × 8 × 3). Each CPHASE is its DIV less one and each FPHASE is 0, so no output is phase shifted. The loop settings (ICP_CURRENT 12, LPF_RESISTOR 8) and the pin frequencies ride on the instances as attributes. The sites are the ones nextpnr chose in the run record "Clock tree on the LFE5U-85F".

Edge clocks and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

The edge clock reaches the two sides by different routes, because a left PLL cannot drive a right ECLKSYNCB and the bridge output reaches the banks only through its own ECLKSYNCB.

- **Left.** CLKOP drives ``u_sync_left`` (ECLKSYNCB), which puts ``edge_clk_left`` on ECLK0 of banks 6 and 7. ``u_div_left`` (CLKDIVF, DIV 2.0, site CLKDIV_L0) divides it into ``word_clk``.
- **Right.** CLKOP drives ``u_bridge`` (ECLKBRIDGECS, SEL low, CLK1 left open) and the bridge's ECLKSYNCB ``u_sync_right`` (BRGECLKSYNC1), which puts ``edge_clk_right`` on ECLK1 of banks 2 and 3. ``u_div_right`` (CLKDIVF, site CLKDIV_R1) divides it into ``sclk_r``.

We keep two edge-clock nets because nextpnr puts two dividers hanging on one net onto the same CLKDIVF site. Both dividers leave ``divider_reset`` on one control-clock register, but that release is asynchronous to the edge clock and reaches the two sides by different routes, so they can start on adjacent edge-clock cycles. ``sclk_r`` therefore sits at 0° or 180° to ``word_clk``, and we treat it as asynchronous. No fabric flop runs on an edge clock. The edge clock reaches only the ECLK pins of the ODDRX2F cells, whose SCLK is the divider output of the same side.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Drives
   * - ``phy_rxc[n]``
     - 125 MHz
     - 8.000 ns
     - PHY, on PCLKT0_0 (C17) and PCLKT0_1 (A17) in bank 0, PCLKT1_0 (A18) and PCLKT1_1 (E17) in bank 1
     - IDDRX1F capture, ``rx_mac``, write sides of the frame FIFO and its length FIFO
   * - ``ctl_clk``
     - 125 MHz
     - 8.000 ns
     - PLL A CLKOP
     - host SPI, access sequencer, ``reg_ctl``, snapshot, flash window, MDIO master and ``phy_mdc``, reference monitor, ``reset_ctl``, ``phy_txc[3:0]`` through ODDRX1F in banks 0 and 1
   * - ``ref_clk``
     - 30.72 MHz
     - 32.552 ns
     - pad AD1
     - PLL B by its dedicated path, and the toggle flop of the reference monitor through the pad net
   * - ``buf_clk``
     - 92.16 MHz
     - 10.851 ns
     - PLL B CLKOS
     - frame FIFO read side, parser, port monitor, ``buf_ctl``, write sides of ``sym_buffers`` and ``weight_store``, ``reg_buf``
   * - edge clock
     - 245.76 MHz
     - 4.069 ns
     - PLL B CLKOP
     - ECLK of the 20 link ODDRX2F cells
   * - ``word_clk``
     - 122.88 MHz
     - 8.138 ns
     - ``u_div_left``
     - precode array, compressors, ``symbol_timing``, framer write sides, framer read sides of links 0 and 1, read sides of the buffers and weights, ``reg_word``, SCLK of links 0 and 1
   * - ``sclk_r``
     - 122.88 MHz
     - 8.138 ns
     - ``u_div_right``
     - framer read sides of links 2 and 3, the right time copy, SCLK of links 2 and 3

The LPF gives FREQUENCY for ``clk_25m``, ``ref_clk`` and the four ``phy_rxc``, and nextpnr derives the PLL and divider outputs from them. ``flow/clocks.txt`` lists the frequency that the timing report requires of each clock.

- ``buf_clk`` and ``word_clk`` come from one VCO and run exactly 3 to 4, but the divider start phase is unknown. The design uses no phase relation between them. It uses only the frequency lock, in that a time copy on ``buf_clk`` counts three cycles per tick between copies without drift.
- The flash clock is a ``ctl_clk`` register at 15.6 MHz that leaves through USRMCLK. It clocks nothing inside the device.
- nextpnr does not report the insertion delay of the bridge, and we have not measured it. It delays the right markers against the left ones by that amount, which the timing budget assumes to be at most 2.0 ns (Timing budget of the external interfaces, Marker timing in the device).
- Two global buffers in ``dlrp_data_path`` (DCCA ``u_mult_high`` and ``u_mult_low``, inputs tied) carry the constants 1 and 0 to the control inputs of the 96 multipliers (CE0, RST0, SIGNEDA and SIGNEDB, SOURCEA and SOURCEB). They clock nothing, and nextpnr lists them among its global nets. Tied in fabric, those inputs were arcs from one constant driver into the few wires that reach a DSP control pin, and router1 spent hours on them (runs/2026-12-21-pnr-dsp-constants).

Clock crossings
---------------

We took the list from the RTL itself. The whole design, ``rtl/sched`` included, was elaborated and flattened with Yosys (``read_slang``, ``proc``, ``flatten``), and each flop, memory port and primitive input was traced back through its logic to the flops, memories and pins that launch it. The tables below hold every input whose cone starts on another clock, and each one was then read in its unit. As a check of the trace, a copy of ``buf_ctl`` with its word-reset synchronizer replaced by a wire was traced the same way, and the unsynchronized path showed up as new crossings into 19 scheduler registers of ``buf_ctl``.

Instance paths start at ``dlrp_top``, with ``u_data_path`` standing for ``g_data_path.u_data_path``. The bound is the routed arrival at the capturing pin that ``scripts/crossings.py`` checks against the first matching rule of ``flow/crossings.rules``, in ns.

.. list-table::
   :header-rows: 1

   * - Rule kind
     - Bound
   * - sync
     - the shorter of the launch and capture periods
   * - reset, held
     - one period of the capturing clock
   * - io
     - a fixed figure from the external timing budget
   * - untimed
     - none

Each ``cdc_fifo`` and ``cdc_handshake`` also passes the other side's reset state through a ``cdc_sync`` (``u_rup``, ``u_up``) and resets both sides through a ``reset_sync`` pair (``u_wrst`` and ``u_rrst``, ``u_src_rst`` and ``u_dst_rst``). These carry the sync and reset bounds of their clocks and are not repeated below.

Receive port n
~~~~~~~~~~~~~~

Instances are under ``u_data_path.g_rx[n].u_rx``.

.. list-table::
   :header-rows: 1
   :widths: 3 10 14 12 14 35 12

   * - Row
     - From, to
     - Signal
     - Mechanism
     - Module, instance
     - Why it is safe
     - Bound (ns)
   * - 1
     - ``phy_rxc[n]`` to ``buf_clk``
     - frame words, 2,048 × 32
     - EBR guarded by the length FIFO
     - ``frame_fifo``, ``u_fifo.mem`` (four DP16KD, 2,048 × 9)
     - The MAC pushes a frame's length only after its last word is written, and the reader fetches a frame only after popping its length, at least two ``buf_clk`` cycles later. The writer checks room against ``rd_gray`` (row 3), so it never overwrites a word that has not been fetched.
     - none, inside the EBR
   * - 2
     - ``phy_rxc[n]`` to ``buf_clk``
     - frame lengths, 11 bits, one per committed frame
     - Gray pointer FIFO, 32 entries of LUT RAM
     - ``cdc_fifo``, ``u_fifo.u_len``
     - The pointer moves one step per committed frame, so one bit changes per step. An entry is written on the edge that moves the pointer and is read only when the synchronized pointer shows it.
     - pointer sync 8.00, entry held 10.85
   * - 3
     - ``buf_clk`` to ``phy_rxc[n]``
     - reader word pointer ``rd_gray``, 12 bits
     - two-flop synchronizer of a Gray pointer
     - ``cdc_sync``, ``u_mac.u_rd_sync``
     - It moves one word per fetch. It returns to zero only in a flush, while the write state and this synchronizer are held in reset.
     - sync 8.00
   * - 4
     - ``phy_rxc[n]`` to ``buf_clk``
     - FCS error and overflow events
     - toggle pulse
     - ``cdc_pulse``, ``u_fifo.u_fcs_event``, ``u_fifo.u_ovf_event``
     - Events closer than three ``buf_clk`` cycles merge, which only carrier bursts under four bytes produce. The pulse from a toggle cleared by a receive reset falls inside the flush and is masked.
     - sync 8.00
   * - 5
     - ``phy_rxc[n]`` to ``buf_clk``
     - activity (``phy_rxc`` / 8) and in-band link status
     - two-flop synchronizer
     - ``cdc_sync``, ``u_monitor.u_activity``, ``u_monitor.u_link``
     - Single bits. Activity is watched only for a change, and link status is a level.
     - sync 8.00
   * - 6
     - ``phy_rxc[n]`` to ``buf_clk``
     - receive reset state
     - two-flop synchronizer of a level
     - ``cdc_sync``, ``u_fifo.u_rx_live``
     - It starts the flush, which aborts a section in flight.
     - sync 8.00
   * - 7
     - ``buf_clk`` to ``phy_rxc[n]``
     - FIFO clear and buffer reset
     - reset synchronizer
     - ``reset_sync``, ``u_fifo.u_fifo_rst``, ``u_rx_rst``
     - The write state is cleared only after the flush has started on the read side, and the flush outlasts it by six cycles, so the reader never acts on a count falling back to zero.
     - reset 8.00

Buffer clock and word clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 10 14 12 14 35 12

   * - Row
     - From, to
     - Signal
     - Mechanism
     - Module, instance
     - Why it is safe
     - Bound (ns)
   * - 8
     - ``buf_clk`` to ``word_clk``
     - jobs (``job_t``, 16 bits)
     - Gray pointer FIFO, 16 entries of LUT RAM, first word fall-through
     - ``cdc_fifo``, ``u_data_path.u_buf_ctl.u_jobs``
     - One bit changes per pointer step. The precode array uses the head entry only while ``rvalid`` is high, two word clocks or more after the write.
     - pointer sync 8.14, entry held 8.14
   * - 9
     - ``word_clk`` to ``buf_clk``
     - release tokens (``release_t``, 12 bits)
     - as row 8
     - ``cdc_fifo``, ``u_data_path.u_buf_ctl.u_tokens``
     - As row 8. Each use of the head entry in ``buf_ctl`` is qualified by ``token_valid``.
     - pointer sync 8.14, entry held 10.85
   * - 10
     - ``buf_clk`` to ``word_clk``
     - symbol buffer words
     - EBR guarded by the job FIFO
     - ``ebr_512x36`` (DP16KD in 512 × 36 mode), ``u_data_path.u_buffers.g_layer[l].g_block[i].u_ebr``, 96 blocks
     - A job is pushed at least four ``buf_clk`` cycles after the header write of its last PRB has landed, and then crosses the job FIFO. A header word holds one group, and no write reaches an issued group before its release, which the assertion in ``buf_ctl`` checks in simulation. The array's last read of a group is clocked on the edge that raises its token (tick 180 of 192), and the token enters the FIFO a word clock later, so a slot is written again only after its last read.
     - none, inside the EBR
   * - 11
     - ``buf_clk`` to ``word_clk``
     - weight rows
     - EBR guarded by ``load_done`` and the job FIFO
     - ``ebr_512x36``, ``u_data_path.u_weights.g_depth[d].g_column[c].u_ebr``, 24 blocks
     - ``load_done`` rises on the edge that writes a section's last row, and a job needs the group Complete, which follows a cycle later. A page is freed with the token of its slot's last symbol, while the array still reads that group's rows up to tick 194. A new section refills rows in antenna order at eight ``buf_clk`` cycles per row, so each row is overwritten at least 80 ns after its last read (below).
     - none, inside the EBR
   * - 12
     - ``word_clk`` to ``buf_clk``
     - word domain reset state
     - two-flop synchronizer of a level
     - ``cdc_sync``, ``u_data_path.u_buf_ctl.u_word_up``
     - It starts the take-back of outstanding jobs.
     - sync 8.14
   * - 13
     - ``word_clk`` to ``buf_clk``
     - time copy (``time_copy_t``, 38 bits)
     - handshake with held data
     - ``cdc_handshake`` in ``time_copy``, ``u_data_path.u_buf_ctl.u_time.u_copy``
     - The copy is held from the request toggle until the acknowledge returns, and the destination takes it two edges after the first edge that could catch the toggle.
     - toggles sync 8.14, data held 10.85

The overwrite margin of row 11 comes from the array's schedule. Quad 11 of a group reads antenna a at tick 179 + 4(a mod 4) + (a div 4), and the token is raised at tick 180. A refill writes antenna a's row no sooner than 8(a + 1) ``buf_clk`` cycles after its first beat. The tightest case is antenna 0, read a word clock before the token and written 86.8 ns after the first beat at the earliest, before the token's crossing and the loader's decision are counted. No assertion checks this margin.

Links 2 and 3
~~~~~~~~~~~~~

Instances are under ``u_data_path.g_framer[n].u_framer`` unless given in full. The framers of links 0 and 1 read on ``word_clk`` as well, so their pointers pass ``cdc_sync`` cells without crossing a clock.

.. list-table::
   :header-rows: 1
   :widths: 3 10 14 12 14 35 12

   * - Row
     - From, to
     - Signal
     - Mechanism
     - Module, instance
     - Why it is safe
     - Bound (ns)
   * - 14
     - ``word_clk`` to ``sclk_r``
     - framer buffer entries
     - EBR guarded by the Gray pointers
     - ``link_framer``, ``mem`` (two DP16KD, 1,024 × 18)
     - An entry is read only after the write pointer covering it has crossed, and overwritten only after the release pointer freeing it has crossed back.
     - none, inside the EBR
   * - 15
     - ``word_clk`` to ``sclk_r``
     - write pointer, 11 bits
     - two-flop synchronizer of a Gray pointer
     - ``cdc_sync``, ``u_wptr``
     - It moves one entry per accepted write.
     - sync 8.14
   * - 16
     - ``sclk_r`` to ``word_clk``
     - release pointer, 11 bits
     - two-flop synchronizer of a Gray pointer
     - ``cdc_sync``, ``u_rptr``
     - The read side releases one entry per cycle at most, so one bit changes per step.
     - sync 8.14
   * - 17
     - ``sclk_r`` to ``word_clk``
     - read side out of reset
     - two-flop synchronizer of a level
     - ``cdc_sync``, ``u_rup``
     - ``fb_room`` and the write space stay low until the read side runs.
     - sync 8.14
   * - 18
     - ``word_clk`` to ``sclk_r``
     - time copy for the right markers
     - handshake with held data
     - ``cdc_handshake`` in ``time_copy``, ``u_time_right.u_copy``
     - As row 13. The copy is loaded as phase 4 of the tick it names (the first cycle of the next tick), which puts a right marker on the last ``sclk_r`` edge at or before the left one, or one ``sclk_r`` cycle later if the request misses its first edge. The sync bound keeps it to that one edge. A marker due in the load cycle itself comes one cycle later again, so a right marker lies from one word clock before to one and a half after the left one.
     - toggles sync 8.14, data held 8.14
   * - 19
     - ``sclk_r`` to ``word_clk``
     - SYMBOLS_SENT, MUTED_SCHEDULER, MUTED_FRAMER and STALE events
     - toggle pulse
     - ``cdc_pulse``, ``g_right_events[n].u_sent``, ``u_msched``, ``u_mframe``, ``u_stale``
     - A framer raises each event at most once in five cycles. Both sides take the word domain's register reset, the source side through row 41, so a carrier hold, which holds the framers, leaves the toggles alone. No toggle is cleared on one side only and no event in flight is lost at a hold.
     - sync 8.14
   * - 20
     - ``word_clk`` to ``sclk_r``
     - time-base reset of the right serializers
     - reset synchronizer
     - ``reset_sync``, ``u_right_tx_rst``
     - Asserted at once, released by three flops on ``sclk_r``.
     - reset 8.14

Host and reference
~~~~~~~~~~~~~~~~~~

Host instances are under ``u_host.u_host`` unless given in full.

.. list-table::
   :header-rows: 1
   :widths: 3 10 14 12 14 35 12

   * - Row
     - From, to
     - Signal
     - Mechanism
     - Module, instance
     - Why it is safe
     - Bound (ns)
   * - 21
     - ``ctl_clk`` to ``buf_clk`` and ``word_clk``
     - register request (write, snapshot flag, ``addr[11:0]``, ``wdata[31:0]``), and the counter capture request
     - handshake with held data
     - ``cdc_handshake`` in ``far_port``, ``u_buf.u_request``, ``u_word.u_request``, ``u_buf.u_capture``, ``u_word.u_capture``
     - As row 13. Either side's reset clears both toggles, so a request pending at a reset is never carried out later. Both capture requests toggle on the same control clock edge.
     - toggles sync 8.00, data held 10.85 (buffer) and 8.14 (word)
   * - 22
     - ``buf_clk`` and ``word_clk`` to ``ctl_clk``
     - register answer, 32 bits, and the end of a counter capture
     - handshake with held data
     - ``cdc_handshake`` in ``far_port``, ``u_buf.u_response``, ``u_word.u_response``, ``u_buf.u_captured``, ``u_word.u_captured``
     - As row 13. An answer waits in the far-side hold while the handshake is busy. The end of a capture that finds its handshake busy is dropped, and the snapshot gives that domain up after 255 control clocks.
     - toggles sync 8.00, data held 8.00
   * - 23
     - ``buf_clk`` and ``word_clk`` to ``ctl_clk``
     - far domain reset state
     - reset synchronizer, then a two-flop synchronizer
     - ``far_port``, ``u_buf.u_far_live`` and ``u_buf.u_domain_up``, and the same in ``u_word``
     - A far reset of any length is caught, and its end is seen five control clocks late.
     - reset 8.00
   * - 24
     - ``ctl_clk`` to ``buf_clk`` and ``word_clk``
     - control reset into the far-side answer hold
     - reset synchronizer
     - ``far_port``, ``u_buf.u_shim_rst``, ``u_word.u_shim_rst``
     - Asserted at once, released on the far clock.
     - reset 10.85 and 8.14
   * - 25
     - ``phy_rxc[n]``, ``buf_clk``, ``word_clk`` to ``ctl_clk``
     - domain reset states for STATUS bits 13 to 8
     - two-flop synchronizer of six independent levels
     - ``cdc_sync``, ``u_host.u_reg_ctl.u_domains``
     - Status only, and each bit stands alone.
     - sync 8.00
   * - 26
     - ``ref_clk`` to ``ctl_clk``
     - reference edge toggle
     - toggle into a two-flop synchronizer
     - ``ref_monitor``, ``u_host.u_ref.u_toggle``
     - Each level lasts one reference period, about four control clocks, so each edge is counted.
     - sync 8.00
   * - 27
     - ``ctl_clk`` to ``ref_clk``
     - control reset of the toggle
     - reset synchronizer
     - ``reset_sync``, ``u_host.u_ref.u_ref_rst``
     - Asserted at once, released on ``ref_clk``.
     - reset 32.55
   * - 28
     - ``ctl_clk`` to ``word_clk``
     - reference present
     - two-flop synchronizer of a level
     - ``cdc_sync``, ``u_ref_sync``
     - A single level that gates the markers.
     - sync 8.00
   * - 29
     - PLL A and PLL B LOCK to ``ctl_clk``
     - lock status and lock loss
     - two-flop synchronizer
     - ``cdc_sync``, ``u_host.u_reg_ctl.u_pll_a``, ``u_host.u_reg_ctl.u_pll_b``, ``u_host.u_ref.u_lock``
     - Changes only at power-up and on loss of lock.
     - untimed
   * - 38
     - ``ctl_clk`` to ``buf_clk`` and ``word_clk``
     - carrier request (load flag and 6-bit value)
     - handshake with held data
     - ``carrier_cell``, ``u_host.u_carrier.u_buf``, ``u_host.u_carrier.u_word`` (``req_held`` into ``request``)
     - The value is held from the toggle edge until the answer, and taken two far clocks after the toggle moved. Either side's reset clears both toggles. The far copy it loads has no reset and changes only while the far data path is held.
     - toggle sync 8.00, data held 10.85 (buffer) and 8.14 (word)
   * - 39
     - ``buf_clk`` and ``word_clk`` to ``ctl_clk``
     - carrier answer (the copy after the request)
     - handshake with held data
     - ``carrier_cell`` (``answer_held`` into ``answer_copy``)
     - As row 38. The control side sends no new request before it has taken the answer.
     - toggle sync 8.00, data held 8.00
   * - 40
     - ``word_clk`` to ``sclk_r``
     - word-domain carrier for the right framers
     - part of the right time copy, row 18
     - ``time_copy``, ``u_time_right``
     - Sent with every time copy, and changes only while ``sclk_r`` is held.
     - as row 18
   * - 41
     - ``word_clk`` to ``sclk_r``
     - register reset of the word domain, for the toggles of row 19
     - reset synchronizer
     - ``reset_sync``, ``u_right_event_rst``
     - Asserted at once, released by three flops on ``sclk_r``.
     - reset 8.14
   * - 42
     - ``word_clk`` to ``sclk_r``
     - last symbol marked, for the right markers
     - part of the right time copy, row 18
     - ``time_copy``, ``u_time_right``
     - Sent with every time copy and taken only from the first copy after a reset of ``sclk_r``. The source holds it with the position it goes with.
     - as row 18
   * - 43
     - ``word_clk`` to ``sclk_r``
     - framer run records (first tag of each symbol, its entry and tag count, 36 bits)
     - dual-clock FIFO, Gray pointers, held data
     - ``cdc_fifo``, ``u_runs`` in ``link_framer``
     - A record is written into the LUT RAM before its write pointer crosses and read only after that, and its slot is not written again before the read pointer has crossed back. The read side pops every record as it arrives, and a record lost while the read side starts only costs the framer one jump. On links 0 and 1 both sides run on ``word_clk``.
     - sync 8.14, data held 8.14

Resets and pins
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 10 14 12 14 35 12

   * - Row
     - From, to
     - Signal
     - Mechanism
     - Module, instance
     - Why it is safe
     - Bound (ns)
   * - 30
     - ``ctl_clk`` and PLL B LOCK to ``phy_rxc[n]``, ``buf_clk``, ``word_clk``, ``sclk_r``
     - domain resets and the carrier hold
     - reset synchronizer
     - ``reset_ctl``, ``u_resets.g_rx[n].u_rx``, ``u_buf``, ``u_buf_path``, ``u_word``, ``u_word_path``, ``u_sclk_r``, ``u_timebase``
     - Asserted at once, released by three flops on the destination clock.
     - reset 8.00, 10.85, 8.14, 8.14
   * - 31
     - PLL A LOCK to ``ctl_clk``
     - control reset
     - reset synchronizer
     - ``reset_ctl``, ``u_resets.u_ctl``
     - As row 30.
     - untimed
   * - 32
     - ``ctl_clk`` and PLL B LOCK to both CLKDIVF
     - ``divider_reset``
     - reset synchronizer on ``ctl_clk``, then the divider's asynchronous RST
     - ``reset_ctl``, ``u_resets.u_dividers``
     - The dividers start whenever it falls, which is why ``sclk_r`` has no fixed phase to ``word_clk``. The word and ``sclk_r`` resets end only after the dividers run again.
     - untimed into ``u_dividers``, none into the dividers
   * - 33
     - ``host_sclk``, ``host_cs_n``, ``host_mosi`` to ``ctl_clk``
     - SPI pins
     - two-flop synchronizers
     - ``cdc_sync``, ``u_spi.u_sclk``, ``u_spi.u_cs_n``, ``u_spi.u_mosi``
     - MOSI is stable well beyond the detected SCLK rise, as the external timing budget derives.
     - sync 8.00
   * - 34
     - ``pps_in``, ``strobe_10ms`` to ``word_clk``
     - 1PPS and 10 ms strobe
     - two-flop synchronizer, first flops beside the pins
     - ``cdc_sync``, ``u_strobe_sync``
     - Only rising edges are used, and a pulse of two word clocks is caught. The route from the pad is part of the marker offset, so the floorplan fixes it.
     - io 1.5 (timing budget)
   * - 35
     - ``flash_miso`` to ``ctl_clk``
     - flash read data
     - plain register
     - ``flash_window``, ``u_host.u_flash.miso_sample``
     - Taken half a flash clock (32 ns) after the flash moved it, by a flop that the floorplan puts beside the pin, and shifted into ``rx_byte`` one clock later.
     - io 5 (assumed in the budget)
   * - 36
     - ``phy_mdio`` to ``ctl_clk``
     - management read data
     - input register of the pin
     - ``dlrp_top``, ``phy_mdio_pad`` (``syn_useioff``), used by ``u_host.u_mdio``
     - MDC is generated from the control clock, and a PHY moves ``phy_mdio`` only after a rising MDC edge, so the bit is steady when the control edge that raises MDC one period later takes it. The external timing budget derives the margins.
     - none, I/O register input
   * - 37
     - constants to the multipliers
     - ``mult_high``, ``mult_low``
     - global buffers with tied inputs
     - DCCA, ``u_data_path.u_mult_high`` and ``u_mult_low``
     - They never change after configuration.
     - untimed

The RGMII data pins enter IDDRX1F cells clocked by their port's ``phy_rxc``, and ``phy_mdio`` enters the input register of its pin. The check treats both as external interfaces.

No register crosses as a quasi-static value. Each setting is held in the domain that uses it (BUF_CONTROL, WINDOW_DEPTH and DEADLINE_TRIM on ``buf_clk``, WORD_CONTROL, OUTPUT_OFFSET, PRECODE_SHIFT and FRAME_LOAD on ``word_clk``) and written there through row 21. The right links see OUTPUT_OFFSET only through the time copy. CARRIER_PRBS reaches its two copies through rows 38 and 39, and the right framers take the word copy through the time copy (row 40).

Where the rules and the RTL disagree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Wide EBRs (rows 10 and 11).** ``scripts/crossings.py`` gives each DP16KD port the clock named by the letter in the port name. In the 512 × 36 mode that ``ebr_512x36`` maps to, the read data also leave on DOA and the upper write data enter on DIB, and nextpnr times all outputs and ADB, CEB and OCEB on CLKB and everything else on CLKA. In this mode the script gives every DO output the read clock and every DI input the write clock, as nextpnr does, and the other pins the clock named by their letter, so the read captures are not taken for crossings. The frame FIFO (2,048 × 9) and framer (1,024 × 18) blocks are not affected.
- **LUT RAM entries (rows 2, 8 and 9).** nextpnr has no arc from the write clock to the read output of a LUT RAM, so the arrival that the held rule checks is that of the read address on the capturing clock. The write ends at the RAM's write port, timed on the write clock. At least two read cycles pass between a write and the first use of the entry, which is what makes the crossing safe, and the bound does not see them.
- **Handshake data.** The rule allows one capture period, while the RTL leaves two. The rule is the stricter of the two.
- **Divider reset (row 32).** No rule applies and no bound is checked. nextpnr times CLKDIVF RST as an unclocked endpoint.
- **PLL lock.** The rules leave lock untimed because it reaches only synchronizers, which holds. PLL B lock reaches the reset synchronizers of row 30 through an AND with three control-clock registers, so those endpoints get the reset bound.
- **Flash read data (row 35).** This is an external input with an assumed figure rather than a crossing. It is listed because the trace finds it.

The routed delay of every row is in the crossing report of each full-size run. In the release 2.1 run (runs/2026-12-22-full-a643064) every crossing was within its bound on all four seeds, the carrier cell's held words (rows 38 and 39) arriving in 1.34 to 1.60 ns on seed 1. In the release 2.0 run (runs/2026-12-21-full-63422db) every crossing was within its bound on all four seeds, the 576 multiplier constant pins untimed and the strobe route 0.72 to 0.84 ns, and crossings.txt there lists them for seed 1. In the release 1.0 run (runs/2026-12-21-full-a2dc4b4) every crossing was within its bound on seeds 1 to 3, the seeds that finished routing.

Resets
------

Reset nets
~~~~~~~~~~

``reset_ctl`` derives the domain resets. A register ``powered`` is set once after configuration and never cleared, and every domain other than the control clock is held until it is set, so a control reset alone reaches no other domain. In the table, "reference lost" is the monitor's ``ref_lost`` output, not the sticky STATUS bit.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 48

   * - Net
     - Asserted by
     - Released on
     - Clears
   * - ``ctl_rst_n``
     - PLL A lock low
     - ``ctl_clk`` (``u_resets.u_ctl``), then one clock later through ``u_host.u_ctl_reset_tree``
     - host SPI, sequencer, ``reg_ctl``, MDIO master (MDC low and ``phy_mdio`` released at once), reference monitor (and its toggle through ``u_ref_rst``), except the reference toggle synchronizer ``u_ref.u_toggle``, which has no reset because its first flop sits at the reference pin, far from the reset source, and a false edge after a reset is within the window tolerance, flash window, snapshot walk, both sides of the ``far_port`` handshakes and the far-side answer holds, the carrier sequencer and the control side of ``carrier_cell``, but not the carrier hold and the copies it read back, which have no reset
   * - ``rx_rst_n[n]``
     - configuration, DOMAIN_RESET bit n
     - ``phy_rxc[n]`` (``u_resets.g_rx[n].u_rx``)
     - MAC and RGMII capture of port n through ``u_rx_rst``, then the FIFO write state through the flush
   * - ``buf_rst_n[0]``
     - configuration, PLL B lock low, reference lost, DOMAIN_RESET bit 4
     - ``buf_clk`` (``u_resets.u_buf``), then ``u_buf_register_tree``
     - ``reg_buf`` and its counters, the buffer ``far_port``, the far side of the buffer ``carrier_cell`` (not its copy)
   * - ``buf_rst_n[7:1]``
     - as ``buf_rst_n[0]``, and the carrier hold
     - ``buf_clk`` (``u_resets.u_buf_path``), then ``u_buf_reset_tree``
     - parsers, port monitors, frame FIFO read sides, all four MACs through ``u_rx_rst``, ``buf_ctl``, write sides of ``sym_buffers`` and ``weight_store``, both sides of the job and token FIFOs
   * - ``word_rst_n[0]``
     - configuration, PLL B lock low, reference lost, DOMAIN_RESET bit 5
     - ``word_clk`` (``u_resets.u_word``), then ``u_word_register_tree``
     - ``reg_word`` and its counters, the word ``far_port``, the far side of the word ``carrier_cell`` (not its copy), both sides of the toggles of row 19 (the source side through ``u_right_event_rst``)
   * - ``word_rst_n[7:1]``
     - as ``word_rst_n[0]``, and the carrier hold
     - ``word_clk`` (``u_resets.u_word_path``), then ``u_word_reset_tree``
     - precode array, all four framers on both sides, read sides of the buffers and weights, both sides of the job and token FIFOs
   * - ``sclk_r_rst_n``
     - as ``word_rst_n[7:1]``
     - ``sclk_r`` (``u_resets.u_sclk_r``)
     - read sides of the framers of links 2 and 3, the right time copy
   * - ``timebase_copy_n``
     - configuration, PLL B lock low, reference lost
     - ``word_clk`` (``u_resets.u_timebase``), then one clock later through ``u_timebase_reset_tree``
     - ``symbol_timing``, the synchronizers of rows 28 and 34, both time-copy sources, the ODDRX2F of links 0 and 1, and through ``u_right_tx_rst`` those of links 2 and 3
   * - ``divider_reset``, active high
     - as ``timebase_rst_n``
     - ``ctl_clk`` (``u_resets.u_dividers``)
     - both CLKDIVF, so ``word_clk`` and ``sclk_r`` stop while it is held

The carrier hold (``u_host.u_carrier``, a control-clock register without reset) joins the data-path resets of both domains and ``sclk_r_rst_n``, and never the register resets, so a carrier change clears exactly what a domain reset clears in the data path and leaves every register as it is.

The buffer-domain loads do not hang on ``u_resets.u_buf`` directly. ``u_buf_reset_tree`` in ``dlrp_top`` makes eight registered copies of it, each asserted with it and released on the same ``buf_clk`` edge, one for the host registers, one per receive port, one for ``buf_ctl``, one for the symbol buffers and one for the weight store. Every copy is a flop with ``keep`` on its process, so each reset net starts from a register and its route to the loads is timed like any other ``buf_clk`` path. The release comes one ``buf_clk`` later than before, for every load alike, so no unit leaves reset ahead of another. ``scripts/reset_fanout.py`` counts the loads of every reset net in the synthesized netlist.

.. list-table:: Buffer-domain reset loads in the synthesized netlist
   :header-rows: 1

   * - Netlist
     - Largest buffer reset net
     - Flops with a reset, whole image
   * - commit 3defebb, one net from ``u_resets.u_buf`` through an inverter LUT
     - 3,954 (``buf_ctl`` and lanes 2,209, parsers 484, symbol buffers 480, frame FIFO read sides 288, counters 229)
     - 10,201 of 42,781
   * - commit a2dc4b4, eight copies, and the scheduler's data registers without reset
     - 702 (``buf_ctl`` copy), symbol buffers 480, host 333, each port 140
     - 9,053 of 44,183

The word-domain loads take the same kind of tree. ``u_word_reset_tree`` makes eight registered copies of ``u_resets.u_word``, released on the same ``word_clk`` edge: one for the host's word registers, counters and right-link event pulses, one for ``buf_ctl``'s word side, one for the buffer and weight reads, one for the array and one per framer's write side. Before it, the synchronizer drove one net of 909 flops (the array 405, the word counters 308, the buffer and weight reads 98) through one inverter LUT, and on one placement of an earlier commit that net was the worst ``word_clk`` path.

.. list-table:: Word-domain reset loads in the synthesized netlist
   :header-rows: 1

   * - Netlist
     - Largest word reset net
     - Flops with a reset, whole image
   * - commit a2dc4b4, one net from ``u_resets.u_word`` through an inverter LUT
     - 909
     - 9,053 of 44,183
   * - eight copies, 51 PRBs
     - 421 (array copy), host copy 332
     - 9,101 of 44,231
   * - eight copies, 56 PRBs (the head)
     - 421 (array copy)
     - 9,155 of 44,309

The control-domain and time-base resets take the same kind of tree. ``u_host.u_ctl_reset_tree`` makes six copies of ``ctl_rst_n`` (reference monitor, host access and far ports, ``reg_ctl``, flash window, MDIO master, carrier sequencer), and ``u_timebase_reset_tree`` makes five copies of the time-base reset (symbol timing with the strobe and reference synchronizers, the right time copy's source, ``buf_ctl``'s time copy, the left serializers, and the reset synchronizer of the right serializers). The right serializers' copy lets the placer put the route across the die into a timed word-clock path, because the reset crossing behind it has one ``sclk_r`` period (runs/2026-12-22-full-07271d3). Before them, the control reset reached 624 flops and the time-base reset 700 as single nets, and one seed of commit a898e5d missed ``ctl_clk`` by 0.083 ns on the control reset into the flash window's receive byte. Each tree asserts with its source at once, adds no cycle at assertion, and releases every copy one clock after its synchronizer, on the same edge for every load. The one clock later release moves nothing that the host can see: an SPI access needs tens of control clocks, and the time base waits for an armed 1PPS.

The parsers' header fields lost their reset in the same change, because each is loaded before it is used. The symbol buffers' bank write lanes keep theirs, because writes accepted in the last two cycles before a reset must be dropped (Symbol buffers and weight store, Resets).

Inside the units, ``cdc_fifo``, ``cdc_handshake``, ``link_framer`` and ``far_port`` reset both of their sides when either side's reset is asserted, and ``rx_port`` resets its MAC on ``rx_rst_n[n]`` or ``buf_rst_n``. The ODDRX1F cells of ``phy_txc`` have no reset.

The release of ``rx_rst_n[n]`` needs ``phy_rxc[n]`` to run, so a port whose PHY sends no clock stays in reset and shows so in STATUS. The multipliers have no reset, and the symbol buffer, weight store and claim table memories keep their contents through any reset. The buffer tags, the weight page check and the sweep of the claim table after a buffer reset keep old contents from being used.

One domain's reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

The Specification, section Resets, states what each reset does. The RTL follows it, with the additions and differences in the last column.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset alone
     - What the RTL does
     - Beyond or unlike the Specification
   * - ``phy_rxc[n]``
     - The MAC stops and the read side flushes the FIFO within three ``buf_clk`` cycles. A section in flight ends with ``sec_abort``, its claimed and incomplete PRBs return to free, and SECTION_ABORTS and PRB_ABORTED count it. The other ports go on.
     - The reset also clears the in-band link status, so ``port_up`` falls and LINK_DOWN counts. The port's sections are then dropped and counted as early until the next slot boundary of the marker time.
   * - ``buf_clk``
     - Claims, scoreboard, scheduler and weight groups are cleared and the job and token FIFOs are emptied. The framers keep their markers and mute what has no data. The array finishes the job it holds and its token is dropped. Scheduling starts again once 2,048 ``buf_clk`` cycles (22.2 µs) have passed and a time copy has arrived, from the symbol whose marker is next.
     - All four MACs and frame FIFOs are reset too, and frames in flight are lost without a count. The port monitors restart with ``port_up`` low, so each port is held off like a lost port until the next slot boundary of the marker time, and its data and weight sections are dropped as early until then. The weights of each buffered slot must also be sent again. Precoding therefore resumes only with sections that arrive after that boundary, not within two symbols. BUF_CONTROL, WINDOW_DEPTH and DEADLINE_TRIM return to their reset values and the buffer counters read zero.
   * - ``word_clk``
     - The array stops, the job and token FIFOs are emptied, and ``buf_ctl`` takes back every outstanding job, releases its PRBs and mutes and counts the groups whose deadlines pass. The time base runs on with its frame number.
     - The framers are held on both sides, so all four links send idle words without markers until the reset ends. All four start again on one marker, the first after the start gate of the right time copy opens (Specification, Carrier change). The carrier copy of the word domain is kept. WORD_CONTROL, OUTPUT_OFFSET, PRECODE_SHIFT and FRAME_LOAD return to their reset values, so markers move to an offset of 2,192 ticks if the host had set another, and the word counters read zero.
   * - carrier change
     - The data paths of the buffer and word domains and ``sclk_r`` are held as in the two domain resets above, and their registers and counters keep their values. Each domain's carrier copy is loaded while held.
     - The hold lasts about 0.1 µs when both domains are up (80 ns in the host unit testbench), and waits for a domain that is in reset. After it the buffer domain restarts as after its own reset.
   * - ``ctl_clk``
     - Host registers return to their reset values, and the data path keeps the settings it holds. The shadow copy of the counters is kept.
     - PHY_CONTROL returns to 0 and drives ``phy_reset_n`` low, which resets the four PHYs and takes all ports down until the host writes it again. DOMAIN_RESET returns to 0 and releases any domain the host was holding. The carrier copies and the carrier hold have no reset, so the carrier is kept and a change cut short stays held. The reference monitor restarts neither present nor lost, so the reference domains leave a reference-loss hold and are held again only when the monitor sees the loss anew, unless PLL B is out of lock.
   * - time base (PLL B lock or reference lost)
     - The buffer, word, ``sclk_r`` and time-base resets are held and both dividers stop. Time becomes invalid, and FRAME_LOAD must be armed again. The reference domains leave reset once PLL B lock and reference edges have held for 4,096 control clocks (32.8 µs). The dividers restart with them, and the links send idle words until an armed 1PPS loads the time. STATUS bit 1 sets after the first whole clean 1 ms window.
     - While it is held, the ODDRX2F cells are in reset and the dividers are stopped, so the data and clock pairs stay static rather than sending idle words. The Interface note, section Link frame, says idle words.

No port takes a transfer while the logic behind it is in reset:

- ``cdc_fifo`` is not ready to write until both of its sides are out of reset, and ``cdc_handshake`` is not ready until its destination is.
- ``sym_buffers``, ``weight_store`` and each section lane hold ready low in a buffer reset.
- A framer keeps ``fb_room`` low until its read side runs.
- A host access to a far domain in reset is answered at once with 0xDEADDEAD and status bit 0.

Tests
~~~~~

We did not run these tests for this plan. The results are those recorded in each unit's note.

.. list-table::
   :header-rows: 1

   * - Test
     - What it exercises
     - Result
   * - ``tests/unit/host.sh``
     - accesses at 70 offsets around the end of each far reset, far resets at 70 offsets around accesses, control reset alone, reference loss and divider restart, ``sclk_r`` at 0° and 180°
     - 27 runs pass (note "Host block")
   * - ``make -C rtl/rx/tests``
     - receive reset under a section and as a 1 ns glitch, buffer reset, a frame in the first cycle after each
     - 16 tests pass (note "Receive port")
   * - ``make -C tb/link sim``
     - ``sclk_r`` at four phases, a host word reset between frames, marker alignment at the pads
     - 1,428 checks pass at each of four phases (note "Symbol timing and link output")
   * - ``tests/buf``, ``tb/array``, ``rtl/sched/tests`` testbenches
     - ready held low in a buffer reset, zero read data in a word reset, the first edge after each reset, the take-back
     - not recorded in a note
   * - top-level cases ``tb_reset_rx``, ``tb_reset_buf``, ``tb_reset_word``, ``tb_ref_loss``
     - each reset alone in mid-traffic, with accesses during and after it, ``tb_reset_buf`` with ``sclk_r`` at 180°
     - not yet run against the image (note "Top-level testbench")

Multicycle and false paths
--------------------------

There are none. No path within one clock is cut or given extra cycles, and no proof or assertion is needed for one. The LPF starts with ``BLOCK RESETPATHS`` and ``BLOCK ASYNCPATHS``, which nextpnr reads and applies nothing for, and the full-size flow passes no SDC.

Open points
-----------

- After a buffer reset the ports rejoin only at the next slot boundary, and weight sections are dropped until then as well. The test of row R9 in the Design review (precoding resumes within two symbols) cannot pass against this RTL, and by our reading the top-level case ``tb_reset_buf``, which expects precoded symbols 10 to 13 of slot 0 after the reset, will fail. Either the rejoin rule must leave a port alone when it comes up after a buffer reset, or the Specification and the test must change.
- The delay of the edge-clock bridge, and so the skew between the left and right links, is not known. The marker alignment holds up to 3.57 ns of it (Timing budget of the external interfaces, Marker timing in the device).
- The dividers are released without stopping the edge clocks (STOP is tied low). We could not determine from the primitive models whether the serializers need the stop-and-release sequence to start cleanly.
- The time copy on ``buf_clk`` (three cycles per tick, load phase 2) has not been simulated on its own.
- The overwrite margin of row 11 is argued from the schedule and no assertion checks it.
- ``scripts/crossings.py`` must follow nextpnr for the 512 × 36 EBRs before the full-size crossing check can pass.
