name,figure,value
hummock,bench_drain_cycles,2048
hummock,bench_peak_lost_events,0
hummock,bench_shot_cycles,271
hummock,bench_window_end_ns,111993
hummock,bench_window_start_ns,93989
hummock,cell_area_um2,932533
hummock,core_area_um2,3.98146e+06
hummock,die_area_um2,7.40711e+06
hummock,excepted_endpoints,10882
hummock,exceptions,17
hummock,hold_slack_ns,0.09461
hummock,max_delays_ns,50
hummock,period_ns,10
hummock,power_mw,120.737
hummock,setup_slack_ns,0.2633
hummock,synth_cells,45811
hummock,timed_endpoints,64876
hummock,wire_length_um,4.05861e+06
