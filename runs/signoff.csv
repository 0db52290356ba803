name,figure,value
ncs_feed,bench_cycles_per_lag,1344
ncs_feed,cell_area_um2,4394.6
ncs_feed,core_area_um2,18811.7
ncs_feed,die_area_um2,19408.9
ncs_feed,excepted_endpoints,10866
ncs_feed,exceptions,18
ncs_feed,hold_slack_ns,0.005827
ncs_feed,max_delays_ns,1.6
ncs_feed,period_ns,1
ncs_feed,power_mw,33.6353
ncs_feed,setup_slack_ns,0.00669
ncs_feed,synth_cells,28479
ncs_feed,timed_endpoints,28613
ncs_feed,wire_length_um,207349
ncs_slice,bench_cycles_per_lag,1344
ncs_slice,cell_area_um2,3190.86
ncs_slice,core_area_um2,11134.5
ncs_slice,die_area_um2,11598.7
ncs_slice,excepted_endpoints,6366
ncs_slice,exceptions,6
ncs_slice,hold_slack_ns,0.000407
ncs_slice,max_delays_ns,0.6
ncs_slice,period_ns,1
ncs_slice,power_mw,16.188
ncs_slice,setup_slack_ns,0.054844
ncs_slice,synth_cells,20319
ncs_slice,timed_endpoints,16561
ncs_slice,wire_length_um,115165
ncs_slice_eco,bench_cycles_per_lag,1344
ncs_slice_eco,cell_area_um2,3195.22
ncs_slice_eco,core_area_um2,11134.5
ncs_slice_eco,die_area_um2,11598.7
ncs_slice_eco,eco_cells_changed,37
ncs_slice_eco,eco_nets_rerouted,80
ncs_slice_eco,excepted_endpoints,6366
ncs_slice_eco,exceptions,6
ncs_slice_eco,hold_slack_ns,0.000163
ncs_slice_eco,max_delays_ns,0.6
ncs_slice_eco,period_ns,1
ncs_slice_eco,power_mw,16.1891
ncs_slice_eco,setup_slack_ns,0.048611
ncs_slice_eco,synth_cells,20414
ncs_slice_eco,timed_endpoints,16569
ncs_slice_eco,wire_length_um,115490
ncs_top,bench_cycles_per_lag,1344
ncs_top,cell_area_um2,2171.66
ncs_top,core_area_um2,82055.5
ncs_top,die_area_um2,84756.1
ncs_top,excepted_endpoints,5524
ncs_top,exceptions,22
ncs_top,hold_slack_ns,0.008466
ncs_top,max_delays_ns,1
ncs_top,period_ns,1
ncs_top,power_mw,104.849
ncs_top,setup_slack_ns,0.133818
ncs_top,synth_cells,14358
ncs_top,timed_endpoints,15269
ncs_top,wire_length_um,138956
ncs_top_eco,bench_cycles_per_lag,1344
ncs_top_eco,cell_area_um2,2171.66
ncs_top_eco,core_area_um2,82055.5
ncs_top_eco,die_area_um2,84756.1
ncs_top_eco,excepted_endpoints,5524
ncs_top_eco,exceptions,22
ncs_top_eco,hold_slack_ns,0.008466
ncs_top_eco,max_delays_ns,1
ncs_top_eco,period_ns,1
ncs_top_eco,power_mw,104.853
ncs_top_eco,setup_slack_ns,0.133818
ncs_top_eco,synth_cells,14358
ncs_top_eco,timed_endpoints,15269
ncs_top_eco,wire_length_um,138956
