# Unit timing targets, about a third above the card clocks
FREQUENCY NET "ctrl_clk" 67 MHz;
FREQUENCY NET "core_clk" 160 MHz;
