# LINK
# Budgets count at the pad pins against the clock edge at its own pin.
set link_inputs [get_ports {link_a_data[*] link_a_valid link_b_data[*] link_b_valid link_shot link_facet}]
set outside [list -clock link_clk]
set_input_delay {*}$outside -max 4.5 $link_inputs
set_input_delay {*}$outside -min 1.0 $link_inputs

# SCAN-IN BRANCHES
# link_a_data[0] to link_a_data[7] double as the eight scan inputs, and each also drives the SCD pin of its chain's
# first flop. In func and bist scan_en is held low, so every scan flop takes D and no SCD pin reaches a register.
# The scan flop's Liberty gives the SCD arc no SCE condition, so the timer would time these branches all the same.
# They are false here and timed in shift, and no other SCD pin is reached from these ports. The equivalence check
# of the placed, stitched netlist with the RTL, under scan_en held at 0, proves that the branches change nothing.
set scan_in_ports [get_ports {link_a_data[0] link_a_data[1] link_a_data[2] link_a_data[3] link_a_data[4]
  link_a_data[5] link_a_data[6] link_a_data[7]}]
set_false_path -from $scan_in_ports -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
  -filter "name == SCD"]
