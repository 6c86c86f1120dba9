# Usage: set hold_step (a name) and hold_step_margin (ns), then source just before and again just after repair_timing -hold.

# The work runs in procs of its own namespace, so that the stage's variables are left alone.
namespace eval hold_classes {
    variable classes {chain flop sync sram output other}
    variable domains
    variable arrivals
}

# PIN CLASSES
# Synchronizer instances are named *_sync in the RTL, and their first flop keeps the name stage1.
proc hold_classes::pin_class {inst port} {
    if {$inst eq "NULL"} {
        return output
    }
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {$port eq "D" && [string match {*_sync.stage1*} [$inst getName]]} {
        return sync
    }
    if {$port eq "SCD"} {
        return chain
    }
    if {$port eq "D"} {
        return flop
    }
    return other
}

proc hold_classes::pin_inst {pin} {
    if {[$pin is_top_level_port]} {
        return "NULL"
    }
    return [sta::sta_to_db_inst [$pin instance]]
}

proc hold_classes::clock_pin {inst} {
    foreach pin {CLK A_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# CLOCK DOMAINS
# The clock port behind an instance's clock pin, through buffers and clock gates.
proc hold_classes::clock_domain {inst} {
    variable domains
    if {$inst eq "NULL"} {
        return port
    }
    set iterm [clock_pin $inst]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set path {}
    set domain none
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists domains($name)]} {
            set domain $domains($name)
            break
        }
        lappend path $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set domain [regsub {^clk_} [[lindex $bterms 0] getName] {}]
            break
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach pin {CLK A} {
                set input [[$driver getInst] findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    foreach name $path {
        set domains($name) $domain
    }
    return $domain
}

# Early arrival of the rising clock at an instance's clock pin.
proc hold_classes::clock_arrival {inst scene} {
    variable arrivals
    if {$inst eq "NULL" || [set iterm [clock_pin $inst]] eq "NULL"} {
        return -
    }
    set key "[$inst getName] $scene"
    if {![info exists arrivals($key)]} {
        with_output_to_variable text { report_arrival -scene $scene -digits 4 [sta::db_to_sta_pin $iterm] }
        set arrivals($key) -
        regexp {\^\) r ([-0-9.]+):} $text -> arrivals($key)
    }
    return $arrivals($key)
}

proc hold_classes::master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# BEFORE REPAIR
# Every endpoint under the margin at any scene, which is the set that the repair works on.
proc hold_classes::before {step margin} {
    variable domains
    variable arrivals
    variable ends
    variable snapshot
    array unset domains
    array unset arrivals

    set ends {}
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach scene $scenes {
        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $margin]
        foreach path $paths {
            set pin [$path pin]
            set inst [pin_inst $pin]
            set port [$pin port_name]
            set key [expr {$inst eq "NULL" ? $port : "[$inst getName]/$port"}]
            set slack [sta::time_sta_ui [$path slack]]
            if {![dict exists $ends $key]} {
                dict set ends $key [dict create class [pin_class $inst $port] capture [clock_domain $inst]]
            }
            dict set ends $key $scene $slack
            if {[dict exists $ends $key slack] && [dict get $ends $key slack] <= $slack} {
                continue
            }
            set start [pin_inst [$path startpoint]]
            dict set ends $key slack $slack
            dict set ends $key scene $scene
            dict set ends $key launch_clock [clock_arrival $start $scene]
            dict set ends $key capture_clock [sta::time_sta_ui [$path target_clk_arrival]]
            dict set ends $key data [sta::time_sta_ui [$path data_arrival_time]]
            dict set ends $key launch [clock_domain $start]
            dict set ends $key start [get_full_name [$path startpoint]]
        }
    }

    set fields [list class slack scene {*}$scenes launch_clock capture_clock data launch capture start]
    set channel [open $::flow_dir/hold_classes_${step}_endpoints.tsv w]
    puts $channel [join [list endpoint class slack_ns scene {*}$scenes launch_clock_ns capture_clock_ns \
        data_arrival_ns launch capture startpoint] "\t"]
    dict for {key end} $ends {
        set row [list $key]
        foreach field $fields {
            if {![dict exists $end $field]} {
                lappend row -
            } elseif {[string is double -strict [dict get $end $field]]} {
                lappend row [format %.4f [dict get $end $field]]
            } else {
                lappend row [dict get $end $field]
            }
        }
        puts $channel [join $row "\t"]
    }
    close $channel

    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [[$inst getMaster] getName]
    }
    puts "hold classes: $step, [dict size $ends] endpoints under $margin ns"
}

# AFTER REPAIR
# Each new cell is charged to the class of the worst recorded endpoint in its fanout
# cone, or to the class of its first register or port where it reaches none.
proc hold_classes::after {step} {
    variable classes
    variable ends
    variable snapshot

    set new_cells {}
    set resized 0
    set resized_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            dict set new_cells $name $inst
        } elseif {[dict get $snapshot $name] ne [[$inst getMaster] getName]} {
            incr resized
            set old [master_area [[ord::get_db] findMaster [dict get $snapshot $name]]]
            set resized_area [expr {$resized_area + [master_area [$inst getMaster]] - $old}]
        }
    }

    set channel [open $::flow_dir/hold_classes_${step}_buffers.tsv w]
    puts $channel [join {buffer master area_um2 class endpoint slack_ns loads} "\t"]
    set totals {}
    set mixed 0
    dict for {name cell} $new_cells {
        set loads {}
        set seen {}
        set nets [list [[$cell findITerm X] getNet]]
        # The cone is cut at 1,000 loads, which only a cell ahead of a wide fanout reaches.
        while {[llength $nets] && [llength $loads] < 1000} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend loads [list NULL [$bterm getName] [$bterm getName]]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$master isSequential] && ![$master isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend nets [$output getNet]
                        }
                    }
                    continue
                }
                set port [[$iterm getMTerm] getName]
                lappend loads [list $inst $port "[$inst getName]/$port"]
            }
        }

        set worst ""
        set reached {}
        foreach load $loads {
            set key [lindex $load 2]
            if {![dict exists $ends $key]} {
                continue
            }
            dict set reached [dict get $ends $key class] 1
            if {$worst eq "" || [dict get $ends $key slack] < [dict get $ends $worst slack]} {
                set worst $key
            }
        }
        if {[dict size $reached] > 1} {
            incr mixed
        }
        set slack -
        if {$worst ne ""} {
            set class [dict get $ends $worst class]
            set slack [format %.4f [dict get $ends $worst slack]]
        } elseif {[llength $loads]} {
            lassign [lindex $loads 0] inst port worst
            set class [pin_class $inst $port]
        } else {
            set class other
        }
        set area [master_area [$cell getMaster]]
        dict incr totals $class,buffers
        dict set totals $class,area [expr {([dict exists $totals $class,area] ? [dict get $totals $class,area] : 0.0) + $area}]
        puts $channel [join [list $name [[$cell getMaster] getName] [format %.2f $area] $class $worst $slack [llength $loads]] "\t"]
    }
    close $channel

    # Class table
    set counts {}
    dict for {key end} $ends {
        set class [dict get $end class]
        dict incr counts $class,ends
        if {[dict get $end slack] < 0} {
            dict incr counts $class,negative
        }
        set launch [dict get $end launch]
        set capture [dict get $end capture]
        if {$launch ne $capture && "port" ni [list $launch $capture]} {
            dict incr counts $class,crossing
        }
        if {![dict exists $counts $class,worst] || [dict get $end slack] < [dict get $counts $class,worst]} {
            dict set counts $class,worst [dict get $end slack]
        }
    }
    set total_area 0.0
    foreach class $classes {
        if {[dict exists $totals $class,area]} {
            set total_area [expr {$total_area + [dict get $totals $class,area]}]
        }
    }

    set header {class endpoints negative crossing worst_ns buffers area_um2 share_pct}
    set channel [open $::flow_dir/hold_classes_${step}.tsv w]
    puts $channel [join $header "\t"]
    puts "hold classes: $step $header"
    foreach class $classes {
        set row [list $class]
        foreach field {ends negative crossing} {
            lappend row [expr {[dict exists $counts $class,$field] ? [dict get $counts $class,$field] : 0}]
        }
        if {[dict exists $counts $class,worst]} {
            lappend row [format %.3f [dict get $counts $class,worst]]
        } else {
            lappend row -
        }
        set buffers [expr {[dict exists $totals $class,buffers] ? [dict get $totals $class,buffers] : 0}]
        set area [expr {[dict exists $totals $class,area] ? [dict get $totals $class,area] : 0.0}]
        lappend row $buffers [format %.1f $area] [format %.1f [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0.0}]]
        puts $channel [join $row "\t"]
        puts [format "hold classes: %s %-6s %s" $step $class [join [lrange $row 1 end] " "]]
    }
    close $channel
    puts [format "hold classes: %s, %d new cells, %.1f um2, %d reach more than one class, %d resized (%+.1f um2)" \
        $step [dict size $new_cells] $total_area $mixed $resized $resized_area]
    unset snapshot ends
}

if {[info exists hold_classes::snapshot]} {
    hold_classes::after $hold_step
} else {
    hold_classes::before $hold_step $hold_step_margin
}
