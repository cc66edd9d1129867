name,figure,value
rbm,bench_peak_cycles,4124
rbm,bench_relink_cycles,1844
rbm,cell_area_um2,11477.5
rbm,core_area_um2,33929.8
rbm,die_area_um2,34746.6
rbm,excepted_endpoints,32874
rbm,exceptions,19
rbm,hold_slack_ns,0.012223
rbm,max_delays_ns,1.111
rbm,period_ns,1.111
rbm,power_mw,130.485
rbm,setup_slack_ns,0.061319
rbm,synth_cells,58546
rbm,timed_endpoints,79367
rbm,wire_length_um,692905
