name,figure,value
hummock,bench_drain_cycles,2048
hummock,bench_peak_lost_events,0
hummock,bench_shot_cycles,271
hummock,bench_window_end_ns,111993
hummock,bench_window_start_ns,93989
hummock,cell_area_um2,895171
hummock,core_area_um2,3.98146e+06
hummock,die_area_um2,7.40711e+06
hummock,excepted_endpoints,11414
hummock,exceptions,17
hummock,hold_slack_ns,0.047824
hummock,max_delays_ns,50
hummock,period_ns,10
hummock,power_mw,101.96
hummock,setup_slack_ns,1.34541
hummock,synth_cells,38049
hummock,timed_endpoints,68743
hummock,wire_length_um,3.51787e+06
hummock_111,bench_drain_cycles,2048
hummock_111,bench_peak_lost_events,0
hummock_111,bench_shot_cycles,271
hummock_111,bench_window_end_ns,110642
hummock_111,bench_window_start_ns,92639
hummock_111,cell_area_um2,895171
hummock_111,core_area_um2,3.98146e+06
hummock_111,die_area_um2,7.40711e+06
hummock_111,excepted_endpoints,11414
hummock_111,exceptions,17
hummock_111,hold_slack_ns,0.047824
hummock_111,max_delays_ns,59
hummock_111,period_ns,9
hummock_111,power_mw,103.455
hummock_111,setup_slack_ns,0.345413
hummock_111,synth_cells,38049
hummock_111,timed_endpoints,68743
hummock_111,wire_length_um,3.51787e+06
