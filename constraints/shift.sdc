set mode shift
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# MODE
# Scan shift: the test clock muxes clock every domain from clk.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join $here test.sdc]
