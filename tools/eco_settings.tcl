# ECO REPAIR
# The ECO may change only sizes and buffers, so repair must not rebuild logic, swap pins
# or drop inverters of the frozen netlist. Port buffers stay, since sign-off wants one
# at every port and repair would otherwise take some out.
set_opt_config -keep_logic 1
set_opt_config -keep_port_buffers 1
