# Uddevalla-NCS top level, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fe_clk -period 10000 [get_ports fe_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# The tester holds scan enable and test mode high for the whole shift, so
# only the chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, 40% of the test clock against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front_end [at_mean_arrival fe_clk]
set ring [at_mean_arrival cfg_clk]

set core_inputs [get_ports {cmd_valid cmd_data* res_ready}]
set core_outputs [get_ports {cmd_ready res_valid res_data*}]
for {set chain 0} {$chain < 26} {incr chain} {
  if {$chain != 21 && $chain != 25} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$front_end -max 4000 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser scan_in[21]}]
set_input_delay {*}$front_end -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser scan_in[21]}]
set_output_delay {*}$front_end -max 4000 [get_ports {s_axis_tready scan_out[21]}]
set_output_delay {*}$front_end -min 0 [get_ports {s_axis_tready scan_out[21]}]

set_input_delay {*}$ring -max 4000 [get_ports {ring_in* scan_in[25]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in* scan_in[25]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out* scan_out[25]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out* scan_out[25]}]

# Resets
# The three resets are asserted asynchronously and reach only the first
# stages of their synchronisers, here and in the feed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n fe_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n fe_rst_n cfg_rst_n}]

# Synchroniser first stages
# The first stages are plain flops outside the chains, so their crossings
# stay live in shift. Bound them as in functional mode.
set sync_first [get_cells -hierarchical */stage1*]
set_max_delay 1000 -ignore_clock_latency -from [all_clocks] -to $sync_first
set_false_path -hold -from [all_clocks] -to $sync_first

# Ring crossing held data
# The register copy and the status word cross between cfg_clk and clk as in
# functional mode. In shift both clocks come from the tester at 10 ns, but
# their trees differ, and the capturing registers take a word only through
# their functional inputs, which scan enable deselects. Bound them as in
# functional mode.
set copy [get_cells -hierarchical *u_ring_cdc/copy_data*]
set_max_delay 1000 -ignore_clock_latency -from $copy -to [get_clocks clk]
set_false_path -hold -from $copy -to [get_clocks clk]
set status [get_cells -hierarchical *u_ring_cdc/status_data*]
set_max_delay 1000 -ignore_clock_latency -from $status -to [get_clocks cfg_clk]
set_false_path -hold -from $status -to [get_clocks cfg_clk]
