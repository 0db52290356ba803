# Uddevalla-NCS top level, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name fe_clk -period 4069 [get_ports fe_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
# The ports lose their drivers when the top's timing views are written,
# because write_timing_model would count a driver into every arc.
if {![info exists ::ncs_timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front_end [at_mean_arrival fe_clk]
set ring [at_mean_arrival cfg_clk]

# Front-end samples
set_input_delay {*}$front_end -max 1800 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$front_end -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser}]
set_output_delay {*}$front_end -max 1800 [get_ports s_axis_tready]
set_output_delay {*}$front_end -min 0 [get_ports s_axis_tready]

# Command and result
set_input_delay {*}$core -max 400 [get_ports {cmd_valid cmd_data* res_ready}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data* res_ready}]
set_output_delay {*}$core -max 450 [get_ports {cmd_ready res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmd_ready res_valid res_data*}]

# Register ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan chains
# Chains 0 to 20 and 22 to 24 shift on clk, 21 in the feed on fe_clk and 25
# on cfg_clk. Each port has 40% of its clock's period outside.
set core_chains {}
for {set chain 0} {$chain < 26} {incr chain} {
  if {$chain != 21 && $chain != 25} {
    lappend core_chains $chain
  }
}
foreach chain $core_chains {
  set_input_delay {*}$core -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$front_end -max 1628 [get_ports {scan_in[21]}]
set_input_delay {*}$front_end -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$front_end -max 1628 [get_ports {scan_out[21]}]
set_output_delay {*}$front_end -min 0 [get_ports {scan_out[21]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[25]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[25]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[25]}]

# Scan enable is held low in functional use. Bound its fan-out tree instead
# of timing it against a clock, and leave the shift paths behind it free for
# hold repair.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Test mode is held low in functional use. It reaches the clock gates' test
# enables, which see the clock up to 200 ps ahead of the register mean, the
# partition pins, and the sequencer's references-valid flag. Bound its
# fan-out tree instead of timing it against clk, as for scan enable.
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# Resets
# The three resets are asserted asynchronously and reach only the first
# stages of their synchronisers, here and in the feed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n fe_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n fe_rst_n cfg_rst_n}]

# Synchroniser first stages
# Reset synchronisers and the ring crossing's toggle synchronisers take the
# other clock's signal into stage1 of ncs_sync and ncs_reset_sync. Bound the
# skew to one core cycle and drop the hold check.
set sync_first [get_cells -hierarchical */stage1*]
set_max_delay 1000 -ignore_clock_latency -from [all_clocks] -to $sync_first
set_false_path -hold -from [all_clocks] -to $sync_first

# Ring crossing held data
# The register copy and the status word are written once and held until the
# far side has seen the toggle through its synchroniser.
set copy [get_cells -hierarchical *u_ring_cdc/copy_data*]
set_max_delay 1000 -ignore_clock_latency -from $copy -to [get_clocks clk]
set_false_path -hold -from $copy -to [get_clocks clk]
set status [get_cells -hierarchical *u_ring_cdc/status_data*]
set_max_delay 1000 -ignore_clock_latency -from $status -to [get_clocks cfg_clk]
set_false_path -hold -from $status -to [get_clocks cfg_clk]
