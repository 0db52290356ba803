# Top scan chains

# The top's own chains follow the 16 slice and 6 feed chains on the ports.
source $::env(NCS_FLOW)/lib/scan.tcl
scan_stitch {clk clk clk cfg_clk} 22
global_connect
