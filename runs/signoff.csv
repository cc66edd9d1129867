name,figure,value
rbm,bench_peak_cycles,4166
rbm,bench_relink_cycles,1876
rbm,cell_area_um2,11286.2
rbm,core_area_um2,34198.3
rbm,die_area_um2,35018.4
rbm,excepted_endpoints,1612
rbm,exceptions,18
rbm,hold_slack_ns,-0.004613
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,129.908
rbm,setup_slack_ns,-0.045293
rbm,synth_cells,58525
rbm,timed_endpoints,62718
rbm,wire_length_um,642714
