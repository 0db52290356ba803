# Slice clock gates and scan chains

# Move the clock gates beside their loads
source $::env(NCS_FLOW)/lib/clock_gates.tcl
place_clock_gates

# Stitch the scan chains by location
source $::env(NCS_FLOW)/lib/scan.tcl
scan_stitch {clk clk clk clk}
global_connect
