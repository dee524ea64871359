name,figure,value
prax,bench_dropped_samples,0
prax,bench_first_beat_cycles,5
prax,bench_window_drain_cycles,1163
prax,cell_area_um2,8166.58
prax,core_area_um2,37513.2
prax,die_area_um2,37513.2
prax,excepted_endpoints,2778
prax,exceptions,7
prax,hold_slack_ns,0.006771
prax,max_delays_ns,5.5
prax,period_ns,1
prax,power_mw,45.8347
prax,setup_slack_ns,-0.000419
prax,synth_cells,45753
prax,timed_endpoints,53982
prax,wire_length_um,312669
