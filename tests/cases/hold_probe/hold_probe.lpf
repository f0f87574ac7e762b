LOCATE COMP "clk" SITE "W25";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 25 MHz;

LOCATE COMP "d" SITE "A5";
IOBUF PORT "d" IO_TYPE=LVCMOS15;
LOCATE COMP "q" SITE "E13";
IOBUF PORT "q" IO_TYPE=LVCMOS15;
