# TIMING CORNERS
# Setup and hold are timed at the slow corner, hold also at the fast one. The SRAMs'
# fast view is characterized at 1.32 V and -55 C and stands for the fast corner.
set timing_corners {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
}

set extraction estimate
set shift_extraction none

proc read_corner_libraries {} {
    global kit platform owner_macro descriptor_macro timing_corners liberty_dir
    define_corners {*}[lmap {name cell_corner macro_corner} $timing_corners { set name }]
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro [list $owner_macro $descriptor_macro] {
        read_lef [macro_lef $macro]
    }
    foreach {name cell_corner macro_corner} $timing_corners {
        read_liberty -corner $name $liberty_dir/sg13g2_stdcell_$cell_corner.lib
        foreach macro [list $owner_macro $descriptor_macro] {
            read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
        }
    }
}

proc corner_libraries {corner} {
    global kit owner_macro descriptor_macro timing_corners liberty_dir
    foreach {name cell_corner macro_corner} $timing_corners {
        if {$name eq $corner} {
            set libraries [list $liberty_dir/sg13g2_stdcell_$cell_corner.lib]
            foreach macro [list $owner_macro $descriptor_macro] {
                lappend libraries $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
            }
            return $libraries
        }
    }
    error "no timing corner $corner"
}

# CONSTRAINTS WITH DERATES
# Sign-off times every path with 5% on-chip variation, which the constraints leave to it.
# The flow's timing takes the same derates, so that its repairs see what sign-off sees
# on the paths between the trees, whose clock paths share little.
proc read_mode_constraints {mode} {
    read_sdc $::constraints_dir/fcrx_$mode.sdc
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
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

# VIA RESISTANCE
# The platform's RC script sets every via to a tenth of its resistance in the technology
# LEF, for its estimates. Extraction takes the LEF's values, as sign-off's does. With the
# platform's values the deep leaves of the core tree read about 0.1 ns early at the fast
# corner against sign-off.
proc cut_resistance {} {
    set tech [ord::get_db_tech]
    set layer NULL
    set cuts {}
    foreach line [split [read_file $::platform/lef/sg13g2_tech.lef] "\n"] {
        if {[regexp {^LAYER (\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms] && $layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict set cuts [$layer getName] $ohms
        }
    }
    return $cuts
}

proc restore_via_resistance {} {
    dict for {name ohms} [cut_resistance] {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# Extracted with the kit's rules. Sign-off spreads the nominal capacitance by 12% to
# its slow and fast corners, and the repair after routing must see the same slack, so
# each corner reads a copy of the SPEF with its capacitance unit scaled.
proc read_extracted {name} {
    set ::extraction $name
    restore_via_resistance
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::flow_dir/$name.spef
    set spef [read_file $::flow_dir/$name.spef]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        write_file $::flow_dir/${name}_$corner.spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        read_spef -corner $corner $::flow_dir/${name}_$corner.spef
    }
    unset spef
}

# SHIFT MODE SCENES
# Shift mode is timed beside the functional mode at both corners, on the same parasitics,
# so that a repair in one mode sees what it does to the other. The functional mode stays
# the mode of commands. A scene keeps the parasitics that it was defined with, so the
# scenes are added once a session, and reports name their extraction.
proc add_shift_scenes {name} {
    set ::shift_extraction $name
    set_mode shift
    foreach corner {slow fast} {
        read_spef -name shift_$corner $::flow_dir/${name}_$corner.spef
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] -spef shift_$corner
    }
    read_mode_constraints shift
    set_mode func
}

# HOLD SLACK BY ENDPOINT
# The endpoints within 0.5 ns of hold, for the derivation of the hold margins. Each
# scene is listed by its mode and corner.
proc write_hold_endpoints {name scenes} {
    set channel [open $::flow_dir/${name}_hold.tsv w]
    puts $channel [join {endpoint mode corner slack_ns} "\t"]
    foreach {mode corner scene} $scenes {
        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
            -endpoint_path_count 1 -slack_max 0.5]
        foreach path $paths {
            puts $channel [join [list [get_full_name [$path pin]] $mode $corner \
                [format %.4f [sta::time_sta_ui [$path slack]]]] "\t"]
        }
    }
    close $channel
}

# SHIFT MODE BALANCE
# The gaps of a tree's mean arrival behind the core tree's, at the slow and fast corner,
# and the larger of the two.
proc balance_gaps {clock} {
    lmap corner {slow fast} {
        expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival $clock $corner]}
    }
}

proc worst_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

# Mean register clock arrival of each tree at each corner.
proc clock_means {} {
    set means {}
    foreach corner {slow fast} {
        foreach clock {clk_core clk_mac clk_reg} {
            dict set means $corner $clock [mean_clock_arrival $clock $corner]
        }
    }
    return $means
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
    foreach corner {slow fast} {
        set scene [sta::find_scene shift_$corner]
        set shift "-"
        if {$scene ne "NULL" && $::shift_extraction eq $::extraction} {
            set shift [format "%.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        } elseif {$scene ne "NULL"} {
            set shift "- (scenes on $::shift_extraction)"
        }
        puts $channel [format "%-22s %s" "shift hold WNS $corner" $shift]
    }
    set means [clock_means]
    foreach corner {slow fast} {
        set core [dict get $means $corner clk_core]
        puts $channel [format "%-22s core %.3f, MAC %.3f (%+.3f), register %.3f (%+.3f) ns" "clock mean $corner" \
            $core [dict get $means $corner clk_mac] [expr {[dict get $means $corner clk_mac] - $core}] \
            [dict get $means $corner clk_reg] [expr {[dict get $means $corner clk_reg] - $core}]]
    }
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

    foreach corner {slow fast} {
        if {[sta::find_scene shift_$corner] ne "NULL" && $::shift_extraction eq $::extraction} {
            set channel [open $report a]
            puts $channel "\nshift mode, $corner corner, hold"
            close $channel
            report_checks -corner shift_$corner -path_delay min -format end -group_path_count 10 >> $report
            report_checks -corner shift_$corner -path_delay min -fields {slew cap fanout} >> $report
        }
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
    puts "$name: [regsub -all { +} [join [lrange [split [read_file $report] "\n"] 1 15] {, }] { }]"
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
