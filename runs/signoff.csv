name,figure,value
rbm,bench_other_flow_first_handle,8
rbm,bench_peak_cycles,4115
rbm,bench_quiet_first_handle,8
rbm,bench_rate_balanced_enq_cycles,4096
rbm,bench_rate_balanced_free_cycles,4122
rbm,bench_rate_balanced_retx_cycles,4110
rbm,bench_rate_lane_enq_cycles,4096
rbm,bench_rate_lane_free_cycles,4122
rbm,bench_rate_lane_retx_cycles,4110
rbm,bench_relink_cycles,1859
rbm,bench_turn_free_reads,49
rbm,bench_turn_retx_reads,51
rbm,cell_area_um2,14386.3
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,37370
rbm,exceptions,19
rbm,hold_slack_ns,0.009952
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,75.5952
rbm,setup_slack_ns,0.043201
rbm,synth_cells,83160
rbm,timed_endpoints,91592
rbm,wire_length_um,894331
