name,figure,value
rbm,bench_other_flow_first_handle,8
rbm,bench_peak_cycles,4128
rbm,bench_quiet_first_handle,8
rbm,bench_relink_cycles,1876
rbm,bench_turn_free_reads,50
rbm,bench_turn_retx_reads,50
rbm,cell_area_um2,11218.3
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,33088
rbm,exceptions,19
rbm,hold_slack_ns,0.012014
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,79.0697
rbm,setup_slack_ns,0.063319
rbm,synth_cells,59946
rbm,timed_endpoints,79727
rbm,wire_length_um,660548
rbm-eco,bench_other_flow_first_handle,8
rbm-eco,bench_peak_cycles,4128
rbm-eco,bench_quiet_first_handle,8
rbm-eco,bench_relink_cycles,1876
rbm-eco,bench_turn_free_reads,50
rbm-eco,bench_turn_retx_reads,50
rbm-eco,cell_area_um2,12355.2
rbm-eco,core_area_um2,33929.8
rbm-eco,die_area_um2,34746.6
rbm-eco,excepted_endpoints,32958
rbm-eco,exceptions,19
rbm-eco,hold_slack_ns,0.005194
rbm-eco,max_delays_ns,1.111
rbm-eco,period_ns,1.111
rbm-eco,power_mw,131.615
rbm-eco,setup_slack_ns,0.028164
rbm-eco,synth_cells,60096
rbm-eco,timed_endpoints,79532
rbm-eco,wire_length_um,875462
