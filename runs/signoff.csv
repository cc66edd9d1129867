name,figure,value
rbm,bench_other_flow_first_handle,8
rbm,bench_peak_cycles,4120
rbm,bench_quiet_first_handle,8
rbm,bench_relink_cycles,1902
rbm,bench_turn_free_reads,50
rbm,bench_turn_retx_reads,50
rbm,cell_area_um2,11926.8
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,34470
rbm,exceptions,19
rbm,hold_slack_ns,0.012207
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,75.7606
rbm,setup_slack_ns,0.050072
rbm,synth_cells,64069
rbm,timed_endpoints,83884
rbm,wire_length_um,702378
