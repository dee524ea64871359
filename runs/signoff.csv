name,figure,value
prax,bench_dropped_samples,0
prax,bench_first_beat_cycles,5
prax,bench_window_drain_cycles,1163
prax,cell_area_um2,8036.04
prax,core_area_um2,37513.2
prax,die_area_um2,37513.2
prax,excepted_endpoints,8
prax,exceptions,5
prax,hold_slack_ns,0.005105
prax,max_delays_ns,0.5
prax,period_ns,1
prax,power_mw,45.3915
prax,setup_slack_ns,0.003671
prax,synth_cells,45602
prax,timed_endpoints,53982
prax,wire_length_um,308885
prax_vt,bench_dropped_samples,0
prax_vt,bench_first_beat_cycles,5
prax_vt,bench_window_drain_cycles,1163
prax_vt,cell_area_um2,8036.04
prax_vt,core_area_um2,37513.2
prax_vt,die_area_um2,37513.2
prax_vt,excepted_endpoints,8
prax_vt,exceptions,5
prax_vt,hold_slack_ns,0.005105
prax_vt,max_delays_ns,0.5
prax_vt,period_ns,1
prax_vt,power_mw,45.2537
prax_vt,setup_slack_ns,0.003672
prax_vt,synth_cells,45602
prax_vt,timed_endpoints,53982
prax_vt,wire_length_um,308885
