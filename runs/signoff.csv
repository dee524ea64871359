name,figure,value
prax,bench_dropped_samples,0
prax,bench_first_beat_cycles,5
prax,bench_window_drain_cycles,1163
prax,cell_area_um2,9087.04
prax,core_area_um2,37513.2
prax,die_area_um2,37513.2
prax,excepted_endpoints,2878
prax,exceptions,7
prax,hold_slack_ns,0.000539
prax,max_delays_ns,5.5
prax,period_ns,1
prax,power_mw,46.5189
prax,setup_slack_ns,0.003646
prax,synth_cells,49007
prax,timed_endpoints,55137
prax,wire_length_um,330496
