# Correlator slice, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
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
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Partition port budgets against the slice's mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [get_ports {rst_n smp_* ref_*}]
set_input_delay {*}$core -max 650 $inputs
set_input_delay {*}$core -min 15 $inputs

set outputs [get_ports {score_*}]
set_output_delay {*}$core -max 750 $outputs
set_output_delay {*}$core -min -15 $outputs

# Scan ports
set_input_delay {*}$core -max 700 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 700 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable is held low in functional use. Bound its fan-out tree instead
# of timing it against clk, and leave the shift paths behind it free for hold
# repair.
set_max_delay 600 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Test mode is held low in functional use and reaches only the clock gates'
# test enables. The gates see the clock 100 to 180 ps ahead of the register
# mean, so a clocked budget of 650 ps would leave the enable no time at all.
# Bound its fan-out instead, as for scan enable.
set_max_delay 600 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
