LOCATE COMP "clk" SITE "AD1";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 900 MHZ;
LOCATE COMP "d" SITE "B3";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "B4";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
