# Slice scan chains

source $::env(NCS_FLOW)/lib/scan.tcl
scan_stitch {clk clk clk clk}
global_connect
