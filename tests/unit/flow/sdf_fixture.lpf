LOCATE COMP "clock_pin" SITE "B11";
IOBUF PORT "clock_pin" IO_TYPE=LVCMOS33;
LOCATE COMP "data_pin[0]" SITE "A10";
IOBUF PORT "data_pin[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_pin[1]" SITE "A11";
IOBUF PORT "data_pin[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "result_pin[0]" SITE "A14";
LOCATE COMP "result_pin[1]" SITE "C14";
LOCATE COMP "result_pin[2]" SITE "D14";
LOCATE COMP "result_pin[3]" SITE "E14";
LOCATE COMP "ddr_pin" SITE "B13";
LOCATE COMP "ctrl_pin" SITE "C11";
FREQUENCY PORT "clock_pin" 60 MHZ;
FREQUENCY NET "core_clk" 120 MHZ;
FREQUENCY NET "ctrl_clk" 50 MHZ;
