# Feed pins

source $::env(NCS_FLOW)/lib/pins.tcl

set die [[ord::get_db_block] getDieArea]
set micron [expr {double([[ord::get_db] getDbuPerMicron])}]
set width [expr {[$die dx] / $micron}]

# Broadcast copies on the west and east edges, facing the centre channel
# The top level lines its centre channel up with these rows, which stay
# below the lower row of banks. The sample stream from the west die edge
# enters just south of them.
set channel 32.0
place_pin_row [pin_bits {smp_w_valid smp_w_first smp_w_last smp_w_data ref_w_sel ref_w_we ref_w_addr ref_w_data}] west $channel 4
place_pin_row [pin_bits {smp_e_valid smp_e_first smp_e_last smp_e_data ref_e_sel ref_e_we ref_e_addr ref_e_data}] east $channel 4
place_pin_row [pin_bits {s_axis_tvalid s_axis_tuser s_axis_tdata s_axis_tready}] west 6.0 4

# Requests from the top's sequencer, clocks, resets and scan on the south edge
set order {
  scan_en test_mode scan_in rst_n fe_rst_n
  cap_valid cap_set cap_start_a cap_start_b cap_ready cap_done cap_done_set
  clk fe_clk
  gen_valid gen_crs gen_nid2 gen_cell gen_pci gen_ns gen_sym gen_cp gen_ready gen_done
  rd_valid rd_set rd_lag_lo rd_lag_hi rd_base rd_passes rd_both rd_ready
  scan_out
}
place_pin_row [pin_bits $order] south [expr {$width / 2.0}] 4
