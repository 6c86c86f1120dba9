# MAC RECEIVE PORTS
set mac_inputs [get_ports {mac0_* mac1_*}]
set mac_edge [at_mean_arrival clk_mac]

set_input_delay {*}$mac_edge -max 4.2 $mac_inputs
set_input_delay {*}$mac_edge -min 0.0 $mac_inputs
