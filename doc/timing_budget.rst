Timing budget of the external interfaces
========================================

nextpnr times every path between registers inside the device, but it does not time a pad against the device at the other end of the board. Each external interface is therefore budgeted here by hand. We take the device's own figures from Lattice's documents, the partner's figures from the interface standard or from typical parts, and the board's figures from what a routed board of this kind can hold. The paths from each input pad to its first register are also bounded in the routed design by the crossing check (``scripts/crossings.py``), as crossings from an unclocked source.

Every figure in the tables carries its source. A figure marked **assumed** comes neither from a data sheet nor from a run, and it must be confirmed against the chosen part or the routed board before the budget can be signed off.

Sources
-------

- *ECP5 and ECP5-5G Family Data Sheet*, section External Switching Characteristics. It gives the generic DDR receive and transmit windows at the maximum speed of each interface.
- *ECP5 and ECP5-5G High-Speed I/O Interface*, section Timing Analysis for High-Speed DDR Interfaces. It explains how the data sheet windows are applied and quotes them for the X2 interfaces at 400 MHz.
- *Reduced Gigabit Media Independent Interface (RGMII)*, version 2.0, section Timing Specifics, for the PHY's output window with its internal delay on.
- *IEEE Std 802.3*, clause 22, subclauses on MDC and on MDIO timing, for the management bus.

RGMII receive
-------------

Each PHY sends RXD[3:0] and RX_CTL on both edges of its 125 MHz RXC, so one bit lasts 4.0 ns. The PHYs run in RGMII-ID mode and delay RXC inside themselves, so the clock reaches the FPGA centred on the data. The FPGA takes RXC on a PCLKT pin of its bank into the primary clock network. Every data pin passes a ``DELAYG`` in SCLK_CENTERED mode and is captured in an ``IDDRX1F`` clocked by RXC. Lattice calls this the generic X1 centred receive interface (GDDRX1_RX.SCLK.Centered), and the data sheet gives its setup and hold at the pins.

A centred interface keeps the window it has at the pins only if clock and data are delayed alike on the way to the first flip-flop (*High-Speed I/O Interface*, section External Interface Description). RXC reaches the ``IDDRX1F`` through the primary clock tree, and the SCLK_CENTERED delay holds the data back by about as much.

nextpnr turns SCLK_CENTERED into 39 taps, but an explicit ``DEL_VALUE`` takes the place of that count, and read_slang always passes the default of 0. ``rgmii_rx`` therefore sets ``DEL_VALUE`` to 39 beside the mode. We built a small design with two data pins of bank 0 and the clock on PCLKT0_0 through yosys, nextpnr and ecppack. Each ``DELAYG`` and ``IDDRX1F`` pair was packed into one SIOLOGIC in IDDRX1_ODDRX1 mode, and the configuration carried 39 taps. With ``DEL_VALUE`` left at its default it carried 0 taps, and a misspelt mode stopped the packer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bit time (half of 8.0 ns)
     - 4.0 ns
     - RGMII at 1000 Mb/s
   * - Data valid before and after each RXC edge at the PHY pins
     - 1.2 ns each
     - RGMII 2.0, Timing Specifics (TsetupT and TholdT with internal delay), **assumed** for the PHY, which is not chosen
   * - RXC to RXD and RX_CTL skew on the board
     - ±0.10 ns
     - **assumed**, lengths matched to about 15 mm
   * - FPGA setup and hold at the pins, with the data delay in place
     - 0.52 ns each
     - *Family Data Sheet*, External Switching Characteristics, GDDRX1_RX.SCLK.Centered with the clock on a PCLK pin. Not read from the current revision, so **assumed**
   * - Data delay in SCLK_CENTERED mode
     - 39 taps, about 0.98 ns
     - tap count as nextpnr writes it, step of 25 ps **assumed**. That 39 taps is the delay the data sheet window was characterised with is **assumed**

The setup margin is 1.2 − 0.10 − 0.52 = 0.58 ns, and the hold margin is the same, 0.58 ns. With these figures the budget is **met**.

The result rests on the assumed figures, and most on the tap count, because we hold no Lattice document that gives the delay of SCLK_CENTERED. A tap count that is wrong by n taps moves the sample point by n × 25 ps, so the margin covers an error of about 23 taps either way. If the first board shows receive errors, the mode can be replaced by USER_DEFINED with a trimmed ``DEL_VALUE``.

The simulation model applies the 975 ps to the data alone, because the simulated clock has no insertion delay. The testbenches change the data a quarter period before each RXC edge, so the capture in simulation keeps about 1.0 ns of setup.

LVDS links
----------

Each link sends four data pairs and a clock pair from one left or right bank. Every pair is driven by an ``ODDRX2F`` on the bank's edge clock at 245.76 MHz, so one bit lasts 2.035 ns (491.52 Mb/s). The clock pair carries the pattern 1010 and passes a ``DELAYG`` of 41 taps (``CLOCK_DELAY`` in ``link_tx``), which moves its edges to the middle of the data bits. All five pairs of a link leave through the same edge clock, so only the skew inside one bank matters. The skew between links affects only the marker alignment, which is handled in logic and checked by the testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bit time
     - 2.035 ns
     - 491.52 Mb/s
   * - Data change against the forwarded clock, aligned transmit
     - ±0.16 ns
     - High-Speed I/O Interface, Transmit Aligned Interfaces (tDIA and tDIB of GDDRX2_TX.Aligned, quoted from the data sheet)
   * - DELAYG step
     - 25 ps
     - **assumed**, as in ``link_tx``
   * - DELAYG delay at 41 taps
     - 1.025 ns, with ±25 % over process, voltage and temperature (0.769 to 1.281 ns)
     - 41 × step, variation **assumed**, delay at zero taps taken as zero (**assumed**)
   * - Data to clock skew on the board, within one link
     - ±0.05 ns
     - **assumed**
   * - Setup and hold of the downstream receiver
     - 0.30 ns each
     - **assumed**, the downstream device is not specified

A data pair changes within 0.16 + 0.05 = 0.21 ns of the launch edge, and the clock edge arrives one DELAYG delay later.

- Setup margin, with the shortest delay: 0.769 − 0.21 − 0.30 = 0.26 ns.
- Hold margin, with the longest delay: 2.035 − 0.21 − 1.281 − 0.30 = 0.24 ns.
- At the nominal delay both margins are about 0.51 ns.

The margins depend mostly on the DELAYG step and its spread, which we could not take from a document. The step should be measured on the first board, and ``CLOCK_DELAY`` moved if the clock does not sit within ±0.2 ns of the bit centre. If the clock were sent edge-aligned instead, the whole bit would have to be centred by the downstream device's own input delay, which is then **assumed**.

Host SPI
--------

The host runs SPI mode 0 at up to 10 MHz. The bottom banks have no clock-capable inputs in use, so ``host_sclk``, ``host_cs_n`` and ``host_mosi`` each pass a two-flop synchronizer on the 125 MHz control clock (8.0 ns), and the SPI slave works on the synchronized copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SPI period
     - 100 ns at 10 MHz
     - Interface, section Host SPI
   * - Shortest SPI half period
     - 45 ns
     - **assumed**, duty cycle 45 % to 55 %
   * - Host output delay after its falling edge, and host setup and hold on MISO
     - 10 ns, 10 ns and 5 ns
     - **assumed**
   * - Pad to first flop, each input
     - under 8.0 ns
     - bound of the crossing check, from the routed run
   * - MISO from its register to the host, pad and board
     - under 10 ns
     - **assumed**

MOSI is taken from its synchronizer in the control cycle in which the synchronized SCLK shows a rise. That value was sampled at the pin between 0 and 16 ns after the SCLK edge (the upper half when the first stage of the SCLK synchronizer goes metastable), and the two input paths may differ by up to one control period more. The host moves MOSI on its falling edge, at least 45 ns after the rise, so MOSI is held 45 − 16 − 8 = 21 ns longer than needed. The host sets MOSI at most 10 ns after the previous falling edge, so it is stable 35 ns before the rise, and the setup margin is 35 − 8 = 27 ns.

MISO moves to the next bit one control clock after each detected rise, 16 to 32 ns after the SCLK edge, and reaches the host within 42 ns of it. The host samples it on the next rise, 100 ns after the edge, so the setup margin is 100 − 42 − 10 = 48 ns. MISO changes no earlier than 16 ns after a rise, against the assumed 5 ns of host hold, so the hold margin is at least 11 ns. ``host_miso`` leaves high impedance directly from ``host_cs_n``, without the synchronizer, so the pin is driven before the first SCLK edge. A read must be answered before the last dummy bit, as the Interface note fixes in its section Host SPI.

The margins shrink in proportion if the host runs faster. At 20 MHz the MOSI hold margin is gone, so 10 MHz is the limit of this scheme.

1PPS and 10 ms strobe
---------------------

``pps_in`` and ``strobe_10ms`` enter on the bottom bank and pass a two-flop synchronizer on the word clock (8.14 ns) in ``dlrp_top``, and ``symbol_timing`` acts on their rising edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Word clock period
     - 8.14 ns
     - 122.88 MHz
   * - Pulse width from the timing source
     - at least 1 µs
     - **assumed**, the testbench uses 1 µs
   * - Pad to first flop
     - 0.66 to 0.84 ns, under 1.5 ns
     - nine routed seeds and the fallback image with the flops beside the pins, and the bound of the crossing check

The floorplan puts both first flops in the slices nearest the pins, so the route stays short on every seed. A rising edge is acted on 16.3 to 24.4 ns after it reaches the pin, or one word clock later when the first flop goes metastable. The frame start therefore has a fixed latency of 16.3 ns and an uncertainty of up to two word clocks (16.3 ns), both below one tick of 32.55 ns, so we do not correct them in ``OUTPUT_OFFSET``. A pulse is caught for certain when it lasts at least two word clocks, which the assumed 1 µs exceeds by far.

Marker timing in the device
---------------------------

The specification derives the marker tolerance and the alignment of the four links in simulation, where the strobe's input path, the clock trees and the output buffers take no time. In the device each of them adds a fixed delay, which ``OUTPUT_OFFSET`` cannot take back because it counts whole ticks (32.55 ns). We bound them here. nextpnr times none of the clock-network paths (every pip of the edge clocks, the bridge and the primary clock network carries the chip database's placeholder of 0.05 ns), and the Trellis timing data give no figure for them, so those figures are assumed.

The left banks take the edge clock from their own ECLKSYNCB, and ``word_clk`` comes from the left CLKDIVF on the same bank edge clock. The right banks take it through ECLKBRIDGECS and BRGECLKSYNC1 beside the left ones and then across the die, and ``sclk_r`` comes from the right CLKDIVF on that bridged clock (run record "Clock tree on the LFE5U-85F"). A right marker's bits leave on the right edge clock, so the bridge delays them against the left ones.

.. list-table::
   :header-rows: 1

   * - Path
     - Value
     - Source
   * - Strobe input buffer, LVCMOS33 pad to fabric
     - 0.92 to 0.97 ns
     - Trellis timing data, speed grade 8, PIO in LVCMOS33, PAD to PADDI
   * - Strobe pad to its first synchronizer flop
     - 0.66 to 0.84 ns, under 1.5 ns
     - nine routed seeds and the fallback image, bound of the crossing check (section 1PPS and 10 ms strobe)
   * - ``word_clk`` insertion at that flop, from the CLKDIVF input
     - 0 to 4.0 ns
     - **assumed**
   * - ODDRX2F, edge clock to output
     - 0.97 to 0.98 ns
     - Trellis timing data, IOLOGIC in ODDRX2F mode, ECLK to IOLDO
   * - LVDS output buffer
     - 0.96 ns
     - Trellis timing data, PIO in LVDS, PADDO to PAD
   * - Edge clock from the left CLKDIVF input to the ODDRX2F of either left bank, or from the right CLKDIVF input to either right bank
     - 0 to 0.5 ns
     - **assumed**
   * - Bridge, extra delay of the right edge clock over the left one
     - 0 to 2.0 ns
     - **assumed**. A path of span-6 fabric wires across the 126 columns would take 4.1 ns by the Trellis figures (0.19 to 0.20 ns each), and the bridge is a dedicated clock line.

The strobe reaches its first flop 1.58 to 2.47 ns after its pin, and the flop samples it 0 to 4.0 ns after the ``word_clk`` edge at the divider, so the image sees the strobe between 2.42 ns earlier and 2.47 ns later than in simulation. A left marker's first bit reaches the pads 1.93 to 2.44 ns after its edge-clock edge at the divider, where simulation has no delay at all.

- **Offset, links 0 and 1.** Every marker leaves 0.49 ns earlier to 4.91 ns later than in simulation, so −4.56 ns < ε ≤ +8.98 ns in the device instead of the ±4.07 ns of the specification's table.
- **Offset, links 2 and 3.** The bridge adds 0 to 2.0 ns, so −12.70 ns < ε ≤ +23.19 ns.
- **Alignment.** The logic keeps a right marker between one word clock before and one and a half after the left markers (12.21 ns). The bridge and the bank edge clocks add −0.5 to +2.5 ns between the sides and at most 0.5 ns between the two banks of one side, and the output cells are the same on every link. The four markers therefore lie within 14.71 ns of each other against the two word clocks (16.28 ns) that the downstream devices allow, a margin of 1.57 ns. The alignment fails only if the bridge adds more than 3.57 ns.

The offset moves by the same few nanoseconds on every board and is small against a tick, so it is left uncompensated. The bridge delay is the only figure the alignment depends on, and it should be measured on the first board as the time between the markers of links 0 and 2 with ``sclk_r`` at both phases.

PHY management
--------------

The management bus runs at 2.40 MHz. MDC is a control-clock register, 26 control clocks high and 26 low, and the same register edge that makes MDC fall also moves ``phy_mdio``. Both pins are in bank 1 (C23 and D23), driven from fabric registers. ``phy_mdio`` comes back through the input register of its own pin (``syn_useioff``), and the bit is taken from the value that register caught on the control clock edge that raises MDC. The four PHYs share both lines, and ``phy_mdio`` has a pull-up on the board. The LPF also sets the pin's own pull-up (``PULLMODE=UP``), because the pin would otherwise keep its default pull-down against the board's pull-up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - MDC period, high and low time
     - 416 ns, 208 ns and 208 ns
     - 50 control clocks, Interface note, section PHY management
   * - MDC period, high and low time required by the PHY
     - at least 400 ns, 160 ns and 160 ns
     - clause 22, **assumed** for the PHY, which is not chosen
   * - PHY setup and hold on MDIO, at its rising MDC edge
     - 10 ns and 10 ns
     - clause 22, **assumed**
   * - PHY output delay after its rising MDC edge
     - 0 to 300 ns
     - clause 22, **assumed**
   * - Skew between ``phy_mdc`` and ``phy_mdio`` leaving the device, register to pin
     - under 5 ns
     - **assumed**, not read from the routed design
   * - Register to pin for ``phy_mdc``
     - 2 to 8 ns
     - **assumed**
   * - Board flight, each way, to the farthest PHY
     - under 1 ns
     - **assumed**
   * - Pin to input register, setup included
     - under 5 ns
     - **assumed**
   * - Pull-up rise to a logic high on a released bus
     - under 100 ns
     - **assumed**, for about 1.5 kΩ and 50 pF

Writes from the image to a PHY have wide margins. The image moves ``phy_mdio`` 208 ns before each rising MDC edge and 208 ns after it, and the two pins may differ by 5 ns leaving the device and 1 ns on the board.

- Setup margin at the PHY: 208 − 5 − 1 − 10 = 192 ns.
- Hold margin at the PHY: 208 − 5 − 1 − 10 = 192 ns.

For a read the PHY moves each bit after a rising MDC edge at its pin, and the image takes it on the control clock edge that raises MDC one period later. From the control edge that raises MDC, the bit reaches the input register after at most 8 + 1 + 300 + 1 + 5 = 315 ns, and the next edge that raises MDC comes 416 ns later.

- Setup margin at the input register: 416 − 315 = 101 ns.
- Hold margin at the input register: the PHY can move the bit again no sooner than the next rising edge reaches it, and that edge is launched by the same control edge that takes the bit. The margin is therefore the round trip of the bus less the clock skew between the MDC register and the input register. With MDC at its shortest register-to-pin time of 2 ns, the board, the PHY and the pin-to-register path at zero, and 1 ns of skew (**assumed**), it is 2 − 1 = 1 ns.

The hold margin is small because the bit is taken on the edge that launches MDC. If the chosen PHY or the routed design leaves less, the sample can move one control clock earlier, which gives 8 ns of the 101 ns setup margin to hold.

The turnaround and an absent PHY depend on the pull-up. The image releases ``phy_mdio`` at the falling edge that begins period 46 and takes the second turnaround bit 600 ns later, so a bus with no PHY has risen long before it is read (100 ns assumed), and ``NO_RESPONSE`` is reported.

MDC divides the control clock by 52 rather than 50. A division by 50 gives exactly 2.5 MHz, and with the crystal 50 ppm fast the period would fall 20 ps below the clause-22 minimum of 400 ns. By 52 the period is 416 ns, and 415.96 ns with the crystal 100 ppm fast.

A PHY can drive the last data bit of a read until 300 ns after the last rising MDC edge, while the image ends the command and accepts the next one 208 ns after that edge. A command written in the next 92 ns would drive the first preamble one against the PHY for up to 92 ns. The PHY has released the bus before MDC next rises, so the frame is received correctly, and a host that polls busy over SPI cannot write that soon.

Other pins
----------

- **Configuration flash.** ``flash_window`` runs the flash clock at 15.6 MHz (four control clocks per half period, 32 ns) and takes MISO in the control cycle that raises the flash clock, half a flash period after the flash moved it, in a flop that the floorplan puts beside the pin. The clock leaves through ``USRMCLK``, whose delay is **assumed** below 5 ns. With a flash output delay of 8 ns (**assumed**), 1 ns of board (**assumed**) and 5 ns from the pad to the register (**assumed**), MISO arrives 19 ns into the 32 ns, a margin of 13 ns.
- **RGMII transmit.** The image sends nothing, so TXD and TX_CTL are held low and only TXC runs. No data is timed against it.
- **Clock inputs.** The 25 MHz crystal and the 30.72 MHz reference go to dedicated PLL inputs and are timed as clocks by nextpnr from their LPF frequencies.

What is open
------------

- The read hold margin of the management bus rests on the round trip through the MDC output and the ``phy_mdio`` input, which has not been read from a routed design.
- The RGMII receive budget holds only if the 39 taps that nextpnr gives SCLK_CENTERED match the delay that the data sheet window assumes.
- The FPGA receive window and every figure marked assumed must be read from the data sheet or the chosen parts.
- The clock-network delays in the marker budget are assumed, and the bridge delay decides the alignment margin of 1.57 ns (Marker timing in the device).
- No board exists, so no figure here was measured.
