# link budgets of the revision with the delta encoder to the north
# The result link moves to the north edge's east half at 550 ps, and the sketch link
# tightens to 650 ps. Only the maximum delays change.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 650 [get_ports {sk_valid sk_data[*]}]
set_output_delay {*}$core_outside -max 650 [get_ports sk_ready]
set_input_delay {*}$core_outside -max 550 [get_ports res_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {res_valid res_data[*]}]
