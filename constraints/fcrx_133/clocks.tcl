# FUNCTIONAL CLOCKS
# Only the core clock is faster in this grade. Its setup uncertainty keeps the same 3% of
# the period as the 115 MHz block.
if {$sdc_mode eq "func"} {
    create_clock -name clk_core -period 7.5 [get_ports clk_core]
    create_clock -name clk_mac -period 9.411 [get_ports clk_mac]
    create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

    set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.283 [get_clocks clk_mac]
    set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
}

# SHIFT CLOCK
if {$sdc_mode eq "shift"} {
    create_clock -name clk_shift -period 40.0 [get_ports {clk_core clk_mac clk_reg}]

    set_clock_uncertainty -setup 1.200 [get_clocks clk_shift]
}

set_clock_uncertainty -hold 0.050 [all_clocks]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
