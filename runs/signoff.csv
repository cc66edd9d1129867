name,figure,value
rbm,bench_peak_cycles,4153
rbm,bench_relink_cycles,1876
rbm,cell_area_um2,11597.3
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,32368
rbm,exceptions,19
rbm,hold_slack_ns,0.010592
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,131.659
rbm,setup_slack_ns,0.042795
rbm,synth_cells,55435
rbm,timed_endpoints,78094
rbm,wire_length_um,658353
