LOCATE COMP "bridge_clk" SITE "E17";
IOBUF PORT "bridge_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "bridge_clk" 100 MHZ;
