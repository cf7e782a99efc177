LOCATE COMP "ref_clk" SITE "AD1";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk" 30 MHZ;
LOCATE COMP "dclk_p" SITE "P5";
IOBUF PORT "dclk_p" IO_TYPE=LVDS;
FREQUENCY PORT "dclk_p" 180 MHZ;
LOCATE COMP "data_p" SITE "R6";
IOBUF PORT "data_p" IO_TYPE=LVDS;
LOCATE COMP "pulser[0]" SITE "B3";
IOBUF PORT "pulser[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "pulser[1]" SITE "B4";
IOBUF PORT "pulser[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "D7";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "A4";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
LOCATE COMP "r" SITE "A5";
IOBUF PORT "r" IO_TYPE=LVCMOS33;
