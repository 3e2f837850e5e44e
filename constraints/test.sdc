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
# Inputs that reach only functional D pins are don't-care while the chains shift, because every scan flop takes
# SCD with scan_en high. They are bounded like asynchronous inputs, as rst_n is. The scan shift check proves
# that every SCE pin is driven from the scan_en pad, and shifts with these inputs changing at random.
set idle_names {link_a_valid link_b_data[*] link_b_valid link_shot link_facet ret_ready spi_cs_n spi_mosi}
for {set bit 8} {$bit < 16} {incr bit} {
  lappend idle_names "link_a_data\[$bit\]"
}
set idle_inputs [get_ports $idle_names]
set_max_delay $period(clk) -ignore_clock_latency -from $idle_inputs
set_false_path -hold -from $idle_inputs

# The scan inputs also reach functional D pins. Their hold is dropped there for the same reason, so that hold
# repair pads the scan branch alone and leaves the functional path's setup in func as it is.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "name == D"]
