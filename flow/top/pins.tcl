# Top pins

source $::env(NCS_FLOW)/lib/pins.tcl

set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set width [expr {[$die dx] / $micron}]

# Samples on the west edge and scan on the east edge, at the mouth of the
# centre channel between the north and south slices
set channel 103.2
place_pin_row [pin_bits {s_axis_tvalid s_axis_tuser s_axis_tdata s_axis_tready}] west $channel 4
place_pin_row [pin_bits {scan_en test_mode scan_in scan_out}] east $channel 4

# Command, result, ring, clocks and resets on the south edge, below the
# top's own logic
set order {
  ring_in ring_out cfg_clk cfg_rst_n
  cmd_valid cmd_data cmd_ready
  rst_n clk fe_clk fe_rst_n
  res_ready res_valid res_data
}
place_pin_row [pin_bits $order] south [expr {$width / 2.0}] 4
