name,figure,value
ncs_feed,bench_cycles_per_lag,1344
ncs_feed,cell_area_um2,4696.79
ncs_feed,core_area_um2,18811.7
ncs_feed,die_area_um2,19408.9
ncs_feed,excepted_endpoints,10850
ncs_feed,exceptions,16
ncs_feed,hold_slack_ns,0.003159
ncs_feed,max_delays_ns,1.6
ncs_feed,period_ns,1
ncs_feed,power_mw,66.6189
ncs_feed,setup_slack_ns,0.024473
ncs_feed,synth_cells,28512
ncs_feed,timed_endpoints,28593
ncs_feed,wire_length_um,202592
ncs_slice,bench_cycles_per_lag,1344
ncs_slice,cell_area_um2,3291.77
ncs_slice,core_area_um2,11134.5
ncs_slice,die_area_um2,11598.7
ncs_slice,excepted_endpoints,6350
ncs_slice,exceptions,4
ncs_slice,hold_slack_ns,0.001496
ncs_slice,max_delays_ns,0.6
ncs_slice,period_ns,1
ncs_slice,power_mw,32.768
ncs_slice,setup_slack_ns,0.046011
ncs_slice,synth_cells,20405
ncs_slice,timed_endpoints,16531
ncs_slice,wire_length_um,111534
ncs_top,bench_cycles_per_lag,1344
ncs_top,cell_area_um2,2276.1
ncs_top,core_area_um2,82055.5
ncs_top,die_area_um2,84756.1
ncs_top,excepted_endpoints,5502
ncs_top,exceptions,20
ncs_top,hold_slack_ns,0.00681
ncs_top,max_delays_ns,1
ncs_top,period_ns,1
ncs_top,power_mw,209.913
ncs_top,setup_slack_ns,0.024997
ncs_top,synth_cells,14278
ncs_top,timed_endpoints,15258
ncs_top,wire_length_um,142769
