create_clock -period 6.25 -name clk [get_ports clk]
create_clock -period 6.25 -name core_clk [get_ports core_clk]
create_clock -period 14.9 -name ctrl_clk [get_ports ctrl_clk]
