# LINK
# Budgets count at the pad pins against the clock edge at its own pin.
set link_inputs [get_ports {link_a_data[*] link_a_valid link_b_data[*] link_b_valid link_shot link_facet}]
set outside [list -clock link_clk]
set_input_delay {*}$outside -max 4.5 $link_inputs
set_input_delay {*}$outside -min 1.0 $link_inputs
