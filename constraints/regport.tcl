# REGISTER PORT
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set register_edge [at_mean_arrival clk_reg]

set_input_delay {*}$register_edge -max 8.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs

set_output_delay {*}$register_edge -max 8.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs
