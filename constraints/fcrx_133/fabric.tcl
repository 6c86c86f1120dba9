# FABRIC STREAM
# The fabric keeps half of the shorter core period outside the block.
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set core_edge [at_mean_arrival clk_core]

set_output_delay {*}$core_edge -max 3.75 $fabric_outputs
set_output_delay {*}$core_edge -min 0.0 $fabric_outputs

set_input_delay {*}$core_edge -max 3.75 [get_ports fab_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports fab_ready]
