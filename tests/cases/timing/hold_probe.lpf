# Hold and clock relation probe
LOCATE COMP "clk_in" SITE "AD32";
IOBUF PORT "clk_in" IO_TYPE=LVDS;
FREQUENCY PORT "clk_in" 100 MHZ;
LOCATE COMP "data_in" SITE "B29";
IOBUF PORT "data_in" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[0]" SITE "A19";
LOCATE COMP "data_out[1]" SITE "B19";
LOCATE COMP "data_out[2]" SITE "C19";
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS25;
