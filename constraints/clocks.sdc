# SPEED GRADE
# The grade that reads these constraints sets the core clock's period, here and nowhere else: 10 ns for the
# specification's 100 MHz grade (the default), 9.0 ns for the 111 MHz grade. Sign-off and the layout flow pass
# it as the environment variable GRADE. The link clock is the sensor's, 10 ns in both grades.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {set grade $::env(GRADE)} else {set grade 100}
switch -- $grade {
  100     {set core_period 10.0}
  111     {set core_period 9.0}
  default {error "unknown speed grade '$grade': 100 or 111"}
}

# CLOCKS
if {$mode eq "shift"} {
  set period(clk) 40.0
  set period(link_clk) 40.0
} else {
  set period(clk) $core_period
  set period(link_clk) 10.0
}
set period(spi_sclk) 40.0

create_clock -name clk -period $period(clk) [get_ports clk]
create_clock -name link_clk -period $period(link_clk) [get_ports link_clk]
create_clock -name spi_sclk -period $period(spi_sclk) [get_ports spi_sclk]

# The core clock leaves on port ret_clk beside the return data, which is timed from that pin.
create_generated_clock -name ret_clk -source [get_ports clk] -master_clock clk -divide_by 1 [get_ports ret_clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# CROSSINGS
# link_clk and spi_sclk are asynchronous to clk and to each other. Every crossing passes a Gray-coded FIFO, a
# synchronizer or a toggle handshake, so its delay is bounded by the faster period and hold is not checked.
if {$mode ne "shift"} {
  foreach {launch capture} {clk link_clk link_clk clk clk spi_sclk spi_sclk clk link_clk spi_sclk spi_sclk link_clk} {
    set bound [expr {min($period($launch), $period($capture))}]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
