# CLOCKS AFTER PACKING
# The routing step loads the placed design without packing it again, so the clocks that the packer
# derives through the PLLs and carries on the global buffers are given here under their packed names.

# WORD CLOCKS
FREQUENCY NET "$glbnet$clk_word_group[0]" 80 MHz;
FREQUENCY NET "$glbnet$clk_word_group[2]" 80 MHz;

# CROSSING AND OUTPUT CLOCKS
FREQUENCY NET "$glbnet$clk_xing" 40 MHz;
FREQUENCY NET "$glbnet$clocks.pll_out" 80 MHz;
FREQUENCY NET "$glbnet$clocks.pll_out90" 80 MHz;
FREQUENCY NET "$glbnet$clocks.clk_out_fb" 75 MHz;
FREQUENCY NET "$glbnet$clocks.clk_out_fb90" 75 MHz;

# ETHERNET
FREQUENCY NET "$glbnet$clk_eth" 125 MHz;
FREQUENCY NET "$glbnet$clk_eth90" 125 MHz;
FREQUENCY NET "$glbnet$rgmii_rxc$TRELLIS_IO_IN" 125 MHz;
