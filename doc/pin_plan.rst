Pin and bank plan
=================

The image uses six I/O banks of the LFE5U-85F in the CABGA756 package. The board fixes the side of every interface, and we placed each port within its bank to keep related signals in adjacent pins. The plan below is the pinout. It is checked against the Trellis package data for this device by ``scripts/pin_check.py``, which also checks the LPF (``constraints/dlrp.lpf``) and the synthesized top level's port list against this table. The carrier changes no port, and no pin moved between release 1.0 at 51 PRBs, release 2.0 at 56 PRBs and release 2.1, which sets the carrier at run time. The pin check passed in CI on all three release commits, and in the release 2.1 run (runs/2026-12-22-full-a643064), as in that of release 2.0 (runs/2026-12-21-full-63422db), nextpnr placed every port by the LPF, without the option that lets a port go unconstrained.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 0
     - top
     - 2.5 V
     - PHY 0 and PHY 1 RGMII, 25 MHz crystal oscillator
   * - 1
     - top
     - 2.5 V
     - PHY 2 and PHY 3 RGMII, management bus, PHY reset
   * - 7
     - left
     - 2.5 V
     - link 0
   * - 6
     - left
     - 2.5 V
     - link 1, 30.72 MHz radio reference
   * - 2
     - right
     - 2.5 V
     - link 2
   * - 3
     - right
     - 2.5 V
     - link 3
   * - 4
     - bottom
     - 3.3 V
     - host SPI, interrupt, 1PPS, 10 ms strobe
   * - 8
     - bottom
     - 3.3 V
     - configuration flash

Rules
-----

The pin check enforces these rules, and fails on any port, ball or LPF line it cannot place under one of them.

- Every top-level port has exactly one ball and an I/O type, and no ball is used twice, counting the complement pads of LVDS outputs.
- All I/O types in a bank need the bank's VCCIO: LVCMOS25 and LVDS at 2.5 V, LVCMOS33 at 3.3 V.
- Link outputs are true LVDS, so each sits on an A pad of a left or right bank with its B pad as the complement. Link n uses one bank only (link 0 in bank 7, link 1 in bank 6, link 2 in bank 2, link 3 in bank 3), so all five pairs of a link share the bank's edge clock and divided clock.
- Each RGMII receive clock sits on a PCLKT pin of its bank, so that it reaches the primary clock network directly. Ports 0 and 1 are in bank 0, ports 2 and 3 in bank 1.
- The radio reference sits on LLC_GPLL0T_IN, the dedicated input of the lower-left PLL, which is PLL B. The crystal sits on ULC_GPLL1T_IN, a dedicated input of the upper-left PLL, which is PLL A.
- The bottom banks have no clock-capable inputs in use here, so host SPI is sampled as data on the control clock, and 1PPS and the 10 ms strobe are sampled as data on the word clock.
- The flash uses the configuration pins CSSPIN, MOSI and MISO of bank 8. Its clock is the dedicated configuration clock, reached through ``USRMCLK``.
- Every clock input has a FREQUENCY constraint.
- ``phy_mdio``, ``host_sclk`` and ``host_cs_n`` have the pin's own pull-up (``PULLMODE=UP``). On ``phy_mdio`` it sits beside the board's pull-up, because the pin's default pull-down would otherwise work against it while the bus is released.

We chose rows of each left and right bank away from the PCLK and VREF pins, so that those stay free for later use. The clock pair of each link is the middle pair of its five.

Pinout
------

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Complement
     - Bank
     - I/O type
     - Pin function
   * - ``clk_25m``
     - B3
     -
     - 0
     - LVCMOS25
     - ULC_GPLL1T_IN
   * - ``ref_clk``
     - AD1
     -
     - 6
     - LVCMOS25
     - LLC_GPLL0T_IN
   * - ``phy_rxc[0]``
     - C17
     -
     - 0
     - LVCMOS25
     - PCLKT0_0
   * - ``phy_rxc[1]``
     - A17
     -
     - 0
     - LVCMOS25
     - PCLKT0_1
   * - ``phy_rxc[2]``
     - A18
     -
     - 1
     - LVCMOS25
     - PCLKT1_0
   * - ``phy_rxc[3]``
     - E17
     -
     - 1
     - LVCMOS25
     - PCLKT1_1
   * - ``phy_rx_ctl[0]``
     - D16
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rx_ctl[1]``
     - B16
     -
     - 0
     - LVCMOS25
     - GR_PCLK0_1
   * - ``phy_rx_ctl[2]``
     - C18
     -
     - 1
     - LVCMOS25
     - PCLKC1_0
   * - ``phy_rx_ctl[3]``
     - F17
     -
     - 1
     - LVCMOS25
     - PCLKC1_1
   * - ``phy_rxd[0]``
     - C16
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rxd[1]``
     - F16
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rxd[2]``
     - E16
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rxd[3]``
     - F15
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rxd[4]``
     - A16
     -
     - 0
     - LVCMOS25
     - GR_PCLK0_0
   * - ``phy_rxd[5]``
     - B14
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rxd[6]``
     - A14
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rxd[7]``
     - C14
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_rxd[8]``
     - D18
     -
     - 1
     - LVCMOS25
     - GR_PCLK1_0
   * - ``phy_rxd[9]``
     - F18
     -
     - 1
     - LVCMOS25
     - GR_PCLK1_1
   * - ``phy_rxd[10]``
     - A19
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_rxd[11]``
     - B19
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_rxd[12]``
     - D20
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_rxd[13]``
     - F20
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_rxd[14]``
     - A22
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_rxd[15]``
     - B22
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txc[0]``
     - D15
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txc[1]``
     - F13
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txc[2]``
     - C19
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txc[3]``
     - C22
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_tx_ctl[0]``
     - C15
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_tx_ctl[1]``
     - D13
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_tx_ctl[2]``
     - D19
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_tx_ctl[3]``
     - D22
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[0]``
     - A15
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[1]``
     - F14
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[2]``
     - E14
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[3]``
     - D14
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[4]``
     - C13
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[5]``
     - A13
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[6]``
     - F11
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[7]``
     - E11
     -
     - 0
     - LVCMOS25
     -
   * - ``phy_txd[8]``
     - E19
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[9]``
     - F19
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[10]``
     - A20
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[11]``
     - C20
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[12]``
     - E22
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[13]``
     - F22
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[14]``
     - A23
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_txd[15]``
     - B23
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_mdc``
     - C23
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_mdio``
     - D23
     -
     - 1
     - LVCMOS25
     -
   * - ``phy_reset_n``
     - E23
     -
     - 1
     - LVCMOS25
     -
   * - ``link_clk[0]``
     - F3
     - E3
     - 7
     - LVDS
     -
   * - ``link_clk[1]``
     - R1
     - T2
     - 6
     - LVDS
     -
   * - ``link_clk[2]``
     - F30
     - E30
     - 2
     - LVDS
     -
   * - ``link_clk[3]``
     - R32
     - T31
     - 3
     - LVDS
     -
   * - ``link_data[0]``
     - D4
     - E4
     - 7
     - LVDS
     -
   * - ``link_data[1]``
     - B1
     - C2
     - 7
     - LVDS
     -
   * - ``link_data[2]``
     - F2
     - E1
     - 7
     - LVDS
     -
   * - ``link_data[3]``
     - H2
     - H3
     - 7
     - LVDS
     -
   * - ``link_data[4]``
     - P2
     - P3
     - 6
     - LVDS
     -
   * - ``link_data[5]``
     - N1
     - P1
     - 6
     - LVDS
     -
   * - ``link_data[6]``
     - T1
     - U1
     - 6
     - LVDS
     -
   * - ``link_data[7]``
     - Y7
     - Y6
     - 6
     - LVDS
     -
   * - ``link_data[8]``
     - D29
     - E29
     - 2
     - LVDS
     -
   * - ``link_data[9]``
     - B32
     - C31
     - 2
     - LVDS
     -
   * - ``link_data[10]``
     - F31
     - E32
     - 2
     - LVDS
     -
   * - ``link_data[11]``
     - H31
     - H30
     - 2
     - LVDS
     -
   * - ``link_data[12]``
     - P31
     - P30
     - 3
     - LVDS
     -
   * - ``link_data[13]``
     - N32
     - P32
     - 3
     - LVDS
     -
   * - ``link_data[14]``
     - T32
     - U32
     - 3
     - LVDS
     -
   * - ``link_data[15]``
     - Y26
     - Y27
     - 3
     - LVDS
     -
   * - ``host_sclk``
     - AM28
     -
     - 4
     - LVCMOS33
     -
   * - ``host_cs_n``
     - AM29
     -
     - 4
     - LVCMOS33
     -
   * - ``host_mosi``
     - AL28
     -
     - 4
     - LVCMOS33
     -
   * - ``host_miso``
     - AK28
     -
     - 4
     - LVCMOS33
     -
   * - ``host_irq_n``
     - AK32
     -
     - 4
     - LVCMOS33
     -
   * - ``pps_in``
     - AM30
     -
     - 4
     - LVCMOS33
     -
   * - ``strobe_10ms``
     - AL30
     -
     - 4
     - LVCMOS33
     -
   * - ``flash_cs_n``
     - AJ3
     -
     - 8
     - LVCMOS33
     - HOLDN/DI/BUSY/CSSPIN/CEN
   * - ``flash_mosi``
     - AK2
     -
     - 8
     - LVCMOS33
     - D0/MOSI/IO0
   * - ``flash_miso``
     - AJ2
     -
     - 8
     - LVCMOS33
     - D1/MISO/IO1
