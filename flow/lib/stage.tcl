# The platform's LEF views are the ones that sign-off reads, so the layout is made with
# them. The kit's own view serves a macro that the platform lacks.
proc macro_lef {macro} {
    set view $::platform/lef/$macro.lef
    return [expr {[file exists $view] ? $view : "$::kit/sg13g2_sram/lef/$macro.lef"}]
}

proc read_libraries {} {
    global kit corner owner_macro descriptor_macro platform liberty_dir
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_liberty $liberty_dir/sg13g2_stdcell_$corner.lib
    foreach macro [list $owner_macro $descriptor_macro] {
        read_lef [macro_lef $macro]
        read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
    }
}

proc read_constraints {} {
    read_sdc $::constraints_dir/fcrx_func.sdc
    source $::layer_rc
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

proc report_stage {name} {
    set report $::flow_dir/$name.rpt
    report_tns > $report
    report_wns >> $report
    report_worst_slack -min >> $report
    report_checks -path_delay max -group_path_count 5 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} >> $report
    report_check_types -max_slew -max_capacitance -max_fanout >> $report
    report_design_area >> $report
}
