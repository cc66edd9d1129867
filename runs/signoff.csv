name,figure,value
rbm,bench_other_flow_first_handle,8
rbm,bench_peak_cycles,4120
rbm,bench_quiet_first_handle,8
rbm,bench_relink_cycles,1902
rbm,bench_turn_free_reads,50
rbm,bench_turn_retx_reads,50
rbm,cell_area_um2,11868.1
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,34526
rbm,exceptions,19
rbm,hold_slack_ns,0.01208
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,75.759
rbm,setup_slack_ns,0.050963
rbm,synth_cells,63906
rbm,timed_endpoints,83977
rbm,wire_length_um,703009
