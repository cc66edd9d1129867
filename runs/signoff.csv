name,figure,value
rbm,bench_other_flow_first_handle,8
rbm,bench_peak_cycles,4112
rbm,bench_peak_drawn_long_enq_cycles,4096
rbm,bench_peak_drawn_long_free_cycles,4112
rbm,bench_peak_drawn_long_retx_cycles,4109
rbm,bench_peak_drawn_short_enq_cycles,4096
rbm,bench_peak_drawn_short_free_cycles,4113
rbm,bench_peak_drawn_short_retx_cycles,4111
rbm,bench_quiet_first_handle,8
rbm,bench_rate_balanced_enq_cycles,4096
rbm,bench_rate_balanced_free_cycles,4113
rbm,bench_rate_balanced_retx_cycles,4104
rbm,bench_rate_groups_even_enq_cycles,4096
rbm,bench_rate_groups_even_free_cycles,5246
rbm,bench_rate_groups_odd_enq_cycles,4096
rbm,bench_rate_groups_odd_free_cycles,5246
rbm,bench_rate_lane_enq_cycles,4096
rbm,bench_rate_lane_free_cycles,4113
rbm,bench_rate_lane_retx_cycles,4104
rbm,bench_rate_peak_mixed_enq_cycles,4096
rbm,bench_rate_peak_mixed_free_cycles,4113
rbm,bench_rate_peak_mixed_retx_cycles,4104
rbm,bench_rate_peak_mixed_serial_enq_cycles,4096
rbm,bench_rate_peak_mixed_serial_free_cycles,4114
rbm,bench_rate_peak_mixed_serial_retx_cycles,4107
rbm,bench_rate_peak_random_enq_cycles,4096
rbm,bench_rate_peak_random_free_cycles,4113
rbm,bench_rate_peak_random_retx_cycles,4104
rbm,bench_rate_peak_random_serial_enq_cycles,4096
rbm,bench_rate_peak_random_serial_free_cycles,4115
rbm,bench_rate_peak_random_serial_retx_cycles,4106
rbm,bench_rate_peak_split_enq_cycles,4096
rbm,bench_rate_peak_split_free_cycles,4113
rbm,bench_rate_peak_split_retx_cycles,4104
rbm,bench_rate_peak_split_serial_enq_cycles,4096
rbm,bench_rate_peak_split_serial_free_cycles,4114
rbm,bench_rate_peak_split_serial_retx_cycles,4107
rbm,bench_rate_spread_enq_cycles,4096
rbm,bench_rate_spread_free_cycles,4108
rbm,bench_rate_spread_retx_cycles,4104
rbm,bench_rate_starts_even_enq_cycles,4096
rbm,bench_rate_starts_even_free_cycles,4529
rbm,bench_rate_starts_odd_enq_cycles,4096
rbm,bench_rate_starts_odd_free_cycles,4529
rbm,bench_rate_starts_turn_enq_cycles,4096
rbm,bench_rate_starts_turn_free_cycles,4930
rbm,bench_relink_cycles,1859
rbm,bench_turn_free_reads,49
rbm,bench_turn_retx_reads,51
rbm,cell_area_um2,14557.5
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,38112
rbm,exceptions,19
rbm,hold_slack_ns,0.008649
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,75.5521
rbm,setup_slack_ns,0.039846
rbm,synth_cells,80641
rbm,timed_endpoints,93437
rbm,wire_length_um,848114
