# Clocks of the ring controller timed alone, a third above their targets
LOCATE COMP "clk_core" SITE "A12";
IOBUF PORT "clk_core" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_sram" SITE "E11";
IOBUF PORT "clk_sram" IO_TYPE=LVCMOS33;
LOCATE COMP "probe" SITE "B4";
IOBUF PORT "probe" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_core" 67 MHZ;
FREQUENCY PORT "clk_sram" 133 MHZ;
