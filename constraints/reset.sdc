# RESET
# rst_n is asserted asynchronously and released through a synchronizer in each domain, so it is bounded like a crossing.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $period(clk) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
