# Board clocks
FREQUENCY PORT "ref_clk" 60 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
