# Feed partition, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name fe_clk -period 4069 [get_ports fe_clk]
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
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk fe_clk}]
}
set_load 10 [all_outputs]

# Partition port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front_end [at_mean_arrival fe_clk]

# Requests from the top and their replies
set requests [get_ports -filter "direction == input" {rst_n cap_* gen_* rd_*}]
set_input_delay {*}$core -max 650 $requests
set_input_delay {*}$core -min 15 $requests
set replies [get_ports -filter "direction == output" {cap_* gen_* rd_*}]
set_output_delay {*}$core -max 750 $replies
set_output_delay {*}$core -min -15 $replies

# Broadcast to the slices
set broadcast [get_ports {smp_w_* smp_e_* ref_w_* ref_e_*}]
set_output_delay {*}$core -max 750 $broadcast
set_output_delay {*}$core -min -15 $broadcast

# Front-end sample stream
set_input_delay {*}$front_end -max 2400 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$front_end -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser}]
set_output_delay {*}$front_end -max 2400 [get_ports s_axis_tready]
set_output_delay {*}$front_end -min 0 [get_ports s_axis_tready]

# Scan ports, chain 5 on fe_clk
set_input_delay {*}$core -max 700 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core -max 700 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$front_end -max 2400 [get_ports {scan_in[5]}]
set_input_delay {*}$front_end -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$front_end -max 2400 [get_ports {scan_out[5]}]
set_output_delay {*}$front_end -min 0 [get_ports {scan_out[5]}]

# Scan enable is held low in functional use. Bound its fan-out tree instead
# of timing it against a clock, and leave the shift paths behind it free for
# hold repair.
set_max_delay 600 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Test mode is held low in functional use and reaches only the clock gates'
# test enables, which see the clock up to 190 ps ahead of the register mean.
# Bound its fan-out instead of timing it against clk, as for scan enable.
set_max_delay 600 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# Front-end reset
# fe_rst_n arrives raw and reaches only the first stages of its reset
# synchronisers in both clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports fe_rst_n]
set_false_path -hold -from [get_ports fe_rst_n]

# Synchroniser first stages
# The FIFO's Gray pointers, the reset acknowledge and the core reset cross
# into the other clock only through ncs_sync and ncs_reset_sync, whose first
# stage resolves metastability. Bound the skew of each bundle to one core
# cycle and drop the hold check.
set sync_first [get_cells -hierarchical */stage1*]
set_max_delay 1000 -ignore_clock_latency -from [all_clocks] -to $sync_first
set_false_path -hold -from [all_clocks] -to $sync_first

# FIFO words
# An entry is written on fe_clk and read on clk only after its write pointer
# has passed through the synchroniser, so the word is stable when read.
set fifo_words [get_cells -hierarchical *fifo/memory*]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]
