name,figure,value
rbm,bench_peak_cycles,4166
rbm,bench_relink_cycles,1876
rbm,cell_area_um2,11192.1
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,1612
rbm,exceptions,18
rbm,hold_slack_ns,0.011378
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,129.916
rbm,setup_slack_ns,0.021777
rbm,synth_cells,56493
rbm,timed_endpoints,62718
rbm,wire_length_um,657686
