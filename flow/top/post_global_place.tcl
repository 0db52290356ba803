# Top clock gates and scan chains

# Move the clock gates beside their loads
source $::env(NCS_FLOW)/lib/clock_gates.tcl
place_clock_gates

# The top's own chains follow the 16 slice and 6 feed chains on the ports.
source $::env(NCS_FLOW)/lib/scan.tcl
scan_stitch {clk clk clk cfg_clk} 22
global_connect
