create_clock -period 6.0 -name rgmii_rxc [get_ports rgmii_rxc]
create_clock -period 6.0 -name eth_tx_clk [get_ports eth_tx_clk]
create_clock -period 14.9 -name ctrl_clk [get_ports ctrl_clk]
create_clock -period 6.25 -name core_clk [get_ports core_clk]
