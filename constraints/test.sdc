# SHIFT PORTS
# Every domain runs from clk through the test clock muxes, so every port is timed against clk.
set shift_inputs [get_ports {link_a_data[*] link_a_valid link_b_data[*] link_b_valid link_shot link_facet
  ret_ready spi_cs_n spi_mosi rst_n scan_en test_mode}]
set shift_outputs [get_ports {ret_data[*] ret_valid ret_last spi_miso}]
set outside [list -clock clk]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 10.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs

# RESET IN SHIFT
# rst_n stays asynchronous in shift, as in the other modes: its release is bounded like a crossing, and its
# removal is not checked against the test clock because rst_n is held high through every shift.
set_max_delay $period(clk) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# FUNCTIONAL INPUTS IN SHIFT
# With scan_en high every scan flop takes SCD, but the kit's scan flops put no scan-enable condition on the
# hold check of D, so functional paths would be judged in shift too. That check is dropped here. The scan
# shift check proves that every SCE pin is driven from the scan_en pad, and shifts with the functional
# inputs changing at random.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]
