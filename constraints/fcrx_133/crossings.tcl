# MAC TO CORE
# The MAC side reaches the core only through the FIFO's Gray write pointer, its held words
# and the reset handover, all behind two-stage synchronizers. Bound the skew below one core
# period so a pointer moves one bit per capture, and drop hold, which the synchronizer decides.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
# Hold is decided by the synchronizer on the same crossing.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]

# CORE TO MAC
# The Gray read pointer, the core ready level and the core reset cross back to the MAC side
# through synchronizers, with the same bound below the faster period.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
# Hold is decided by the synchronizer on the same crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]

# REGISTER PORT TO CORE
# The four-phase request crosses through a synchronizer, and the core reads the address
# and write data it qualifies only at the start of an access.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold is decided by the synchronizer on the same crossing.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# CORE TO REGISTER PORT
# The acknowledge crosses through a synchronizer, and the register side captures the read
# data and error it qualifies only after that.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold is decided by the synchronizer on the same crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# RESET PORTS
# Each reset port asserts asynchronously and is released through the reset synchronizer
# of its domain, so the port needs a bound on its assertion path but no budget.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mac_n rst_reg_n}]
# Release is synchronized, so no hold or removal window applies at the port.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n rst_reg_n}]
