BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# CLOCK INPUTS
LOCATE COMP "clk_25m" SITE "B3";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_25m" 25.0 MHZ;
LOCATE COMP "ref_clk" SITE "AD1";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 30.72 MHZ;

# RGMII RECEIVE
LOCATE COMP "phy_rxc[0]" SITE "C17";
IOBUF PORT "phy_rxc[0]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "phy_rxc[0]" 125.0 MHZ;
LOCATE COMP "phy_rx_ctl[0]" SITE "D16";
IOBUF PORT "phy_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[0]" SITE "C16";
IOBUF PORT "phy_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[1]" SITE "F16";
IOBUF PORT "phy_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[2]" SITE "E16";
IOBUF PORT "phy_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[3]" SITE "F15";
IOBUF PORT "phy_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxc[1]" SITE "A17";
IOBUF PORT "phy_rxc[1]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "phy_rxc[1]" 125.0 MHZ;
LOCATE COMP "phy_rx_ctl[1]" SITE "B16";
IOBUF PORT "phy_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[4]" SITE "A16";
IOBUF PORT "phy_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[5]" SITE "B14";
IOBUF PORT "phy_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[6]" SITE "A14";
IOBUF PORT "phy_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[7]" SITE "C14";
IOBUF PORT "phy_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxc[2]" SITE "A18";
IOBUF PORT "phy_rxc[2]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "phy_rxc[2]" 125.0 MHZ;
LOCATE COMP "phy_rx_ctl[2]" SITE "C18";
IOBUF PORT "phy_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[8]" SITE "D18";
IOBUF PORT "phy_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[9]" SITE "F18";
IOBUF PORT "phy_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[10]" SITE "A19";
IOBUF PORT "phy_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[11]" SITE "B19";
IOBUF PORT "phy_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxc[3]" SITE "E17";
IOBUF PORT "phy_rxc[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "phy_rxc[3]" 125.0 MHZ;
LOCATE COMP "phy_rx_ctl[3]" SITE "F17";
IOBUF PORT "phy_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[12]" SITE "D20";
IOBUF PORT "phy_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[13]" SITE "F20";
IOBUF PORT "phy_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[14]" SITE "A22";
IOBUF PORT "phy_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_rxd[15]" SITE "B22";
IOBUF PORT "phy_rxd[15]" IO_TYPE=LVCMOS25;

# RGMII TRANSMIT AND MANAGEMENT
LOCATE COMP "phy_txc[0]" SITE "D15";
IOBUF PORT "phy_txc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_tx_ctl[0]" SITE "C15";
IOBUF PORT "phy_tx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[0]" SITE "A15";
IOBUF PORT "phy_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[1]" SITE "F14";
IOBUF PORT "phy_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[2]" SITE "E14";
IOBUF PORT "phy_txd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[3]" SITE "D14";
IOBUF PORT "phy_txd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txc[1]" SITE "F13";
IOBUF PORT "phy_txc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_tx_ctl[1]" SITE "D13";
IOBUF PORT "phy_tx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[4]" SITE "C13";
IOBUF PORT "phy_txd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[5]" SITE "A13";
IOBUF PORT "phy_txd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[6]" SITE "F11";
IOBUF PORT "phy_txd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[7]" SITE "E11";
IOBUF PORT "phy_txd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txc[2]" SITE "C19";
IOBUF PORT "phy_txc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_tx_ctl[2]" SITE "D19";
IOBUF PORT "phy_tx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[8]" SITE "E19";
IOBUF PORT "phy_txd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[9]" SITE "F19";
IOBUF PORT "phy_txd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[10]" SITE "A20";
IOBUF PORT "phy_txd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[11]" SITE "C20";
IOBUF PORT "phy_txd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txc[3]" SITE "C22";
IOBUF PORT "phy_txc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_tx_ctl[3]" SITE "D22";
IOBUF PORT "phy_tx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[12]" SITE "E22";
IOBUF PORT "phy_txd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[13]" SITE "F22";
IOBUF PORT "phy_txd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[14]" SITE "A23";
IOBUF PORT "phy_txd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_txd[15]" SITE "B23";
IOBUF PORT "phy_txd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdc" SITE "C23";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "D23";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "E23";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# LVDS LINKS
LOCATE COMP "link_clk[0]" SITE "F3";
IOBUF PORT "link_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "link_data[0]" SITE "D4";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS;
LOCATE COMP "link_data[1]" SITE "B1";
IOBUF PORT "link_data[1]" IO_TYPE=LVDS;
LOCATE COMP "link_data[2]" SITE "F2";
IOBUF PORT "link_data[2]" IO_TYPE=LVDS;
LOCATE COMP "link_data[3]" SITE "H2";
IOBUF PORT "link_data[3]" IO_TYPE=LVDS;
LOCATE COMP "link_clk[1]" SITE "R1";
IOBUF PORT "link_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "link_data[4]" SITE "P2";
IOBUF PORT "link_data[4]" IO_TYPE=LVDS;
LOCATE COMP "link_data[5]" SITE "N1";
IOBUF PORT "link_data[5]" IO_TYPE=LVDS;
LOCATE COMP "link_data[6]" SITE "T1";
IOBUF PORT "link_data[6]" IO_TYPE=LVDS;
LOCATE COMP "link_data[7]" SITE "Y7";
IOBUF PORT "link_data[7]" IO_TYPE=LVDS;
LOCATE COMP "link_clk[2]" SITE "F30";
IOBUF PORT "link_clk[2]" IO_TYPE=LVDS;
LOCATE COMP "link_data[8]" SITE "D29";
IOBUF PORT "link_data[8]" IO_TYPE=LVDS;
LOCATE COMP "link_data[9]" SITE "B32";
IOBUF PORT "link_data[9]" IO_TYPE=LVDS;
LOCATE COMP "link_data[10]" SITE "F31";
IOBUF PORT "link_data[10]" IO_TYPE=LVDS;
LOCATE COMP "link_data[11]" SITE "H31";
IOBUF PORT "link_data[11]" IO_TYPE=LVDS;
LOCATE COMP "link_clk[3]" SITE "R32";
IOBUF PORT "link_clk[3]" IO_TYPE=LVDS;
LOCATE COMP "link_data[12]" SITE "P31";
IOBUF PORT "link_data[12]" IO_TYPE=LVDS;
LOCATE COMP "link_data[13]" SITE "N32";
IOBUF PORT "link_data[13]" IO_TYPE=LVDS;
LOCATE COMP "link_data[14]" SITE "T32";
IOBUF PORT "link_data[14]" IO_TYPE=LVDS;
LOCATE COMP "link_data[15]" SITE "Y26";
IOBUF PORT "link_data[15]" IO_TYPE=LVDS;

# HOST, TIMING STROBES
LOCATE COMP "host_sclk" SITE "AM28";
IOBUF PORT "host_sclk" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "host_cs_n" SITE "AM29";
IOBUF PORT "host_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "host_mosi" SITE "AL28";
IOBUF PORT "host_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "host_miso" SITE "AK28";
IOBUF PORT "host_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "host_irq_n" SITE "AK32";
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33;
LOCATE COMP "pps_in" SITE "AM30";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33;
LOCATE COMP "strobe_10ms" SITE "AL30";
IOBUF PORT "strobe_10ms" IO_TYPE=LVCMOS33;

# CONFIGURATION FLASH
LOCATE COMP "flash_cs_n" SITE "AJ3";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "AK2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "AJ2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
