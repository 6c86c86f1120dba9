# ECO REPAIR
# The ECO may change only sizes and buffers, so repair must not rebuild logic, swap pins
# or drop inverters of the frozen netlist.
set_opt_config -keep_logic 1
