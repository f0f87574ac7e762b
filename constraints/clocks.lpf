# PROCESSING CLOCK
# clk_proc is clk_out, so this repeats the constraint of scp.lpf under the name the processing
# units use. flow/pnr.sh fails if nextpnr finds no net of that name.
FREQUENCY NET "clk_proc" 80 MHz;
