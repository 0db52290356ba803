# Slice pins

source $::env(NCS_FLOW)/lib/pins.tcl

# Centre every signal pin on the south edge
# The north slices face the centre channel as placed and the south ones as
# mirrored, so this one order serves all four.
set order {
  scan_en test_mode scan_in rst_n smp_valid smp_first smp_last smp_data
  clk
  ref_sel ref_we ref_addr ref_data
  score_valid score_lane score_data scan_out
}
set die [[ord::get_db_block] getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db] getDbuPerMicron]}]
place_pin_row [pin_bits $order] south $centre 4
