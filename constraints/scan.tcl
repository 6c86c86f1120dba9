source $sdc_dir/scan_chains.tcl

# FUNCTIONAL MODE
if {$sdc_mode eq "func"} {
    # Functional mode holds the scan enable and test mode low, which selects the
    # synchronized resets and leaves the clock gates to their enables.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
        set clock [lindex $scan_chain_clocks $chain]
        set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
        set chain_edge [at_mean_arrival $clock]

        set_input_delay {*}$chain_edge -max $budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$chain_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$chain_edge -max $budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$chain_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
    }

    set core_budget [expr {0.25 * [get_property [get_clocks clk_core] period]}]
    set_input_delay {*}[at_mean_arrival clk_core] -max $core_budget [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
}

# SHIFT MODE
if {$sdc_mode eq "shift"} {
    # Shift mode holds test mode and the scan enable high, so every flop shifts and the
    # reset ports reach the flops directly.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]

    set shift_budget [expr {0.25 * [get_property [get_clocks clk_shift] period]}]
    set shift_edge [at_mean_arrival clk_shift]
    set shift_inputs [all_inputs -no_clocks]

    set_input_delay {*}$shift_edge -max $shift_budget $shift_inputs
    set_input_delay {*}$shift_edge -min 0.0 $shift_inputs
    set_output_delay {*}$shift_edge -max $shift_budget [all_outputs]
    set_output_delay {*}$shift_edge -min 0.0 [all_outputs]
}
