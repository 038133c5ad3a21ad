# 60 MHz reference, upper-left PLL input
LOCATE COMP "ref_clk" SITE "A4";
IOBUF PORT "ref_clk" IO_TYPE=LVDS DIFFRESISTOR=100;

# Timing link
LOCATE COMP "tim_rx" SITE "B5";
IOBUF PORT "tim_rx" IO_TYPE=LVDS DIFFRESISTOR=100;

# 2D-finder link
LOCATE COMP "trk_rx[0]" SITE "C4";
IOBUF PORT "trk_rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "trk_rx[1]" SITE "A3";
IOBUF PORT "trk_rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "trk_rx[2]" SITE "E4";
IOBUF PORT "trk_rx[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "trk_rx[3]" SITE "C3";
IOBUF PORT "trk_rx[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Superlayer links, bank 7
LOCATE COMP "sl_rx[0]" SITE "F4";
IOBUF PORT "sl_rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[1]" SITE "E5";
IOBUF PORT "sl_rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[2]" SITE "A2";
IOBUF PORT "sl_rx[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[3]" SITE "C1";
IOBUF PORT "sl_rx[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[4]" SITE "D2";
IOBUF PORT "sl_rx[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[5]" SITE "H4";
IOBUF PORT "sl_rx[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[6]" SITE "H5";
IOBUF PORT "sl_rx[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[7]" SITE "G3";
IOBUF PORT "sl_rx[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Superlayer links, bank 6
LOCATE COMP "sl_rx[8]" SITE "G2";
IOBUF PORT "sl_rx[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[9]" SITE "H2";
IOBUF PORT "sl_rx[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[10]" SITE "J4";
IOBUF PORT "sl_rx[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[11]" SITE "J3";
IOBUF PORT "sl_rx[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[12]" SITE "K2";
IOBUF PORT "sl_rx[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[13]" SITE "H1";
IOBUF PORT "sl_rx[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[14]" SITE "K4";
IOBUF PORT "sl_rx[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[15]" SITE "L4";
IOBUF PORT "sl_rx[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[16]" SITE "M4";
IOBUF PORT "sl_rx[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sl_rx[17]" SITE "N4";
IOBUF PORT "sl_rx[17]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Result link, bank 2
LOCATE COMP "res_clk" SITE "D18";
IOBUF PORT "res_clk" IO_TYPE=LVDS;
LOCATE COMP "res_tx[0]" SITE "F17";
IOBUF PORT "res_tx[0]" IO_TYPE=LVDS;
LOCATE COMP "res_tx[1]" SITE "H18";
IOBUF PORT "res_tx[1]" IO_TYPE=LVDS;
LOCATE COMP "res_tx[2]" SITE "C20";
IOBUF PORT "res_tx[2]" IO_TYPE=LVDS;
LOCATE COMP "res_tx[3]" SITE "E20";
IOBUF PORT "res_tx[3]" IO_TYPE=LVDS;

# RGMII receive, bank 0
LOCATE COMP "rgmii_rxc" SITE "B11";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_ctl" SITE "C11";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[0]" SITE "A10";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[1]" SITE "A11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[2]" SITE "B10";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[3]" SITE "A9";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# RGMII transmit, bank 1
LOCATE COMP "rgmii_txc" SITE "A12";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "A13";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "B13";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "C13";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D13";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "E13";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# PHY management, bank 0
LOCATE COMP "mdc" SITE "C10";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33;
LOCATE COMP "mdio" SITE "B9";
IOBUF PORT "mdio" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "D10";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "phy_int_n" SITE "E10";
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Status LEDs, bank 1
LOCATE COMP "led[0]" SITE "A14";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "C14";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "D14";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "E14";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

# Configuration flash, bank 8
LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "W2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
