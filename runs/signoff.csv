name,figure,value
rbm,bench_peak_cycles,4166
rbm,bench_relink_cycles,1876
rbm,cell_area_um2,11280.7
rbm,core_area_um2,34214.6
rbm,die_area_um2,35035
rbm,excepted_endpoints,1612
rbm,exceptions,18
rbm,hold_slack_ns,0.003985
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,129.879
rbm,setup_slack_ns,-0.10799
rbm,synth_cells,58546
rbm,timed_endpoints,62728
rbm,wire_length_um,646142
