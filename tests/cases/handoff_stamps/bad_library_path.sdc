# libraries: /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib, sg13g2_io_slow_1p08V_3p0V_125C.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design hummock
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 9.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.3000 clk
set_clock_uncertainty -hold 0.0500 clk
create_clock -name link_clk -period 10.0000 [get_ports {link_clk}]
set_input_delay 2.0000 -clock [get_clocks {link_clk}] -add_delay [get_ports {link_a_valid}]
