name,figure,value
hummock,bench_drain_cycles,2048
hummock,bench_peak_lost_events,0
hummock,bench_shot_cycles,271
hummock,bench_window_end_ns,111993
hummock,bench_window_start_ns,93989
hummock,cell_area_um2,906609
hummock,core_area_um2,3.98146e+06
hummock,die_area_um2,7.40711e+06
hummock,excepted_endpoints,11416
hummock,exceptions,17
hummock,hold_slack_ns,0.050812
hummock,max_delays_ns,50
hummock,period_ns,10
hummock,power_mw,102.743
hummock,setup_slack_ns,1.61398
hummock,synth_cells,38041
hummock,timed_endpoints,68771
hummock,wire_length_um,3.51586e+06
hummock_111,bench_drain_cycles,2048
hummock_111,bench_peak_lost_events,0
hummock_111,bench_shot_cycles,271
hummock_111,bench_window_end_ns,110642
hummock_111,bench_window_start_ns,92639
hummock_111,cell_area_um2,906609
hummock_111,core_area_um2,3.98146e+06
hummock_111,die_area_um2,7.40711e+06
hummock_111,excepted_endpoints,11416
hummock_111,exceptions,17
hummock_111,hold_slack_ns,0.050812
hummock_111,max_delays_ns,59
hummock_111,period_ns,9
hummock_111,power_mw,104.334
hummock_111,setup_slack_ns,0.613976
hummock_111,synth_cells,38041
hummock_111,timed_endpoints,68771
hummock_111,wire_length_um,3.51586e+06
