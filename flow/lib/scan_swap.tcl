# Scan flop swap on the synthesised database

source $::env(NCS_FLOW)/lib/scan.tcl

set database $::env(RESULTS_DIR)/1_synth.odb
read_db $database
if {[scan_swap]} {
  write_db $database
}
