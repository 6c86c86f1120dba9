# TIMING CORNERS
# Setup and hold are timed at the slow corner, hold also at the fast one. The SRAMs'
# fast view is characterized at 1.32 V and -55 C and stands for the fast corner.
set timing_corners {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
}

proc read_corner_libraries {} {
    global kit platform owner_macro descriptor_macro timing_corners
    define_corners {*}[lmap {name cell_corner macro_corner} $timing_corners { set name }]
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro [list $owner_macro $descriptor_macro] {
        read_lef [macro_lef $macro]
    }
    foreach {name cell_corner macro_corner} $timing_corners {
        read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
        foreach macro [list $owner_macro $descriptor_macro] {
            read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
        }
    }
}

# Cell area without fill, macros apart, and its share of the core less the keep-out.
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) - $::keepout_size * $::keepout_size}]
    return [list $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Extracted with the kit's rules. Sign-off spreads the nominal capacitance by 12% to
# its slow and fast corners, and the repair after routing must see the same slack, so
# each corner reads a copy of the SPEF with its capacitance unit scaled.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    set spef [read_file $::flow_dir/$name.spef]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        write_file $::flow_dir/${name}_$corner.spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        read_spef -corner $corner $::flow_dir/${name}_$corner.spef
    }
    unset spef
}

# SRAM CLOCK ADVANCE
# The SRAM clock pins' mean arrival against the registers' mean at the slow corner,
# each midway between early and late.
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

proc sram_clock_advance {} {
    set pins [get_pins *.u_macro/A_CLK]
    set sram [expr {[tcl::mathop::+ {*}[lmap pin $pins { slow_arrival $pin }]] / [llength $pins]}]
    set registers [mean_clock_arrival clk_core slow]
    return [list [expr {$registers - $sram}] $sram $registers]
}

# STAGE SUMMARY
# The first lines of each report are the run record's row for the stage. Overflow and
# router markers are given by the stage that knows them.
proc report_corners {name {overflow -} {markers -}} {
    set report $::flow_dir/$name.rpt
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    lassign [cell_area] cells macros utilization
    lassign [sram_clock_advance] advance sram registers
    set channel [open $report w]
    puts $channel [format "%-22s %s" stage $name]
    puts $channel [format "%-22s %.3f ns" "setup WNS slow" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
    puts $channel [format "%-22s %.3f ns" "setup TNS slow" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
    puts $channel [format "%-22s %.3f ns" "hold WNS slow" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
    puts $channel [format "%-22s %.3f ns" "hold WNS fast" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
    puts $channel [format "%-22s %.3f ns" "hold TNS fast" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
    puts $channel [format "%-22s %s" "routing overflow" $overflow]
    puts $channel [format "%-22s %s" "router markers" $markers]
    puts $channel [format "%-22s %d / %d / %d" "slew, cap, fanout over" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $channel [format "%-22s %.3f ns (SRAM pins %.3f ns, register mean %.3f ns)" \
        "SRAM clock advance" $advance $sram $registers]
    puts $channel [format "%-22s %.0f um2" "cell area" $cells]
    puts $channel [format "%-22s %.1f %%" "utilization" $utilization]
    puts $channel ""
    close $channel

    # Worst paths
    foreach {corner delay} {slow max slow min fast min} {
        set channel [open $report a]
        puts $channel "\n$corner corner, [dict get {max setup min hold} $delay]"
        close $channel
        report_checks -corner $corner -path_delay $delay -format end -group_path_count 5 >> $report
        report_checks -corner $corner -path_delay $delay -fields {slew cap fanout} >> $report
    }

    # SRAM paths
    set srams [get_cells *.u_macro]
    foreach {corner delay direction} {slow max -to slow max -from slow min -to fast min -to} {
        set channel [open $report a]
        puts $channel "\n$corner corner, [dict get {max setup min hold} $delay], SRAM paths ([string trimleft $direction -])"
        close $channel
        report_checks -corner $corner -path_delay $delay $direction $srams -format end -group_path_count 3 >> $report
    }

    # Clocks and limits
    foreach corner {slow fast} {
        report_clock_latency -corner $corner >> $report
        report_clock_skew -corner $corner >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "$name: [regsub -all { +} [join [lrange [split [read_file $report] "\n"] 1 11] {, }] { }]"
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Overflow over the adjusted capacity, summed over the congested gcell edges.
proc routing_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        foreach {match value} [regexp -all -inline {congestion:(\d+)} [read_file $report]] {
            incr overflow $value
        }
    }
    return $overflow
}
