# Reference and PLL A
FREQUENCY PORT "ref_clk" 60 MHZ;
FREQUENCY NET "eclk_source" 240 MHZ;
FREQUENCY NET "eclk_left" 240 MHZ;
FREQUENCY NET "eclk_right" 240 MHZ;
FREQUENCY NET "marker_clk" 60 MHZ;
FREQUENCY NET "marker_late_clk" 60 MHZ;

# Core, from the left edge clock
FREQUENCY NET "core_clk" 120 MHZ;

# PLL B
FREQUENCY NET "eth_tx_clk" 125 MHZ;
FREQUENCY NET "ctrl_clk" 50 MHZ;

# RGMII receive clock from the PHY
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
