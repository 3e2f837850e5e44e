# RETURN
# Budgets count from the forwarded clock at port ret_clk, which reaches no register of its own.
set ret_outputs [get_ports {ret_data[*] ret_valid ret_last}]
set outside [list -clock ret_clk]
set_output_delay {*}$outside -max 4.0 $ret_outputs
set_output_delay {*}$outside -min 0.0 $ret_outputs
set_input_delay {*}$outside -max 4.0 [get_ports ret_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ret_ready]
