source flow/fcrx/setup.tcl

set start $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
set kit_update $::env(KIT_UPDATE_DIR)
set_thread_count $::env(ECO_THREADS)
file mkdir $eco_dir

# UPDATED VIEWS
# The SRAMs' fast view is characterized at -55 C and stands for the fast corner.
set eco_corners {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
}
define_corners slow fast
foreach {name cell_corner macro_corner} $eco_corners {
    read_liberty -corner $name $kit_update/sg13g2_stdcell_$cell_corner.lib
    foreach macro [list $owner_macro $descriptor_macro] {
        read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
}
read_db $start
if {[info exists ::env(ECO_TOOL_SETTINGS)] && $::env(ECO_TOOL_SETTINGS) ne ""} {
    source $::env(ECO_TOOL_SETTINGS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set channel [open eco/banned_cells.txt]
set banned [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use $banned

# START STATE
# Every instance is recorded with its master, place and status. Each round compares the
# cells with its own record, and the end compares macros, pins and outline with this one.
proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::banned [[$inst getMaster] getName]] >= 0} {
            lappend found $inst
        }
    }
    return $found
}

proc count_banned {label} {
    set counts [dict create]
    foreach name $::banned {
        dict set counts $name 0
    }
    foreach inst [banned_instances] {
        dict incr counts [[$inst getMaster] getName]
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts "banned $label: $total ([join [lmap {name count} $counts {string cat $name " " $count}] {, }])"
    return $total
}

proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc box_edges {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc pin_boxes {} {
    return [lmap bterm [[ord::get_db_block] getBTerms] {
        list [$bterm getName] {*}[box_edges [$bterm getBBox]]
    }]
}

set start_state [snapshot]
set start_die [box_edges [$block getDieArea]]
set start_pins [pin_boxes]
set banned_before [count_banned before]

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# PARASITICS
# A routed start is extracted with the updated rules. Sign-off spreads the kit's nominal
# rules by 12% to its max and min RC corners, and each corner here gets the same spread.
# The updated RC script sets every via to a tenth of its resistance in the technology
# LEF, for the estimates. Extraction takes the LEF's values again, as sign-off's does.
proc restore_via_resistance {} {
    set tech [ord::get_db_tech]
    set layer NULL
    set channel [open $::platform/lef/sg13g2_tech.lef]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^LAYER (\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms] && $layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
        }
    }
    close $channel
}

proc read_extracted {name} {
    restore_via_resistance
    extract_parasitics -ext_model_file $::kit_update/IHP_rcx_patterns.rules
    write_spef $::eco_dir/${name}_nominal.spef
    set channel [open $::eco_dir/${name}_nominal.spef]
    set spef [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set channel [open $::eco_dir/${name}_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        close $channel
        read_spef -corner $corner $::eco_dir/${name}_$corner.spef
    }
    file delete $::eco_dir/${name}_nominal.spef
}

proc report_slack {report} {
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    foreach {corner delay} {slow max slow min fast min} {
        puts [set channel [open $report a]] "$corner $delay"
        close $channel
        report_checks -path_delay $delay -corner $corner -format end -group_path_count 3 >> $report
    }
}

# Sign-off times every path with 5% on-chip variation, so the repairs take it too.
proc read_mode_constraints {mode} {
    read_sdc constraints/fcrx_$mode.sdc
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

set ::clock_tree_built $routed
read_mode_constraints func
source $kit_update/setRC.tcl
if {$routed} {
    read_extracted start
} else {
    puts "eco: $start is not routed, so timing uses placement estimates and the route is skipped"
    estimate_parasitics -placement
}
puts [set channel [open $eco_dir/start.rpt w]] "start $start, banned $banned_before"
close $channel
report_slack $eco_dir/start.rpt

# FILL
# The fill is taken out so that wider cells find room, and put back with the same
# masters after the last route.
set fill_cells {}
if {$routed} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            dict set fill_cells [$master getName] 1
        }
    }
    set fill_cells [lsort [dict keys $fill_cells]]
    remove_fillers
}

# ROUND STEPS
# Each round locks every placed cell that it does not mean to change. Repair may still
# resize or add cells, and those are freed again ahead of legalization, so that only
# resized and new cells move and the other nets keep their wires.
proc lock_placed {free_masters} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free_masters [[$inst getMaster] getName]] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc legalize {before} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
                continue
            }
        }
        lappend touched $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 3]
        }
    }
    check_placement
    return $touched
}

# The nets of every cell within a halo of a touched cell are routed again too, so that
# their wires make way for the new pins.
proc box_of {inst} {
    return [box_edges [$inst getBBox]]
}

proc bins_of {box} {
    lassign $box x0 y0 x1 y1
    set size [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keys {}
    for {set x [expr {int($x0 / $size)}]} {$x <= int($x1 / $size)} {incr x} {
        for {set y [expr {int($y0 / $size)}]} {$y <= int($y1 / $size)} {incr y} {
            lappend keys $x,$y
        }
    }
    return $keys
}

proc reroute {touched_insts extra_nets} {
    set block [ord::get_db_block]
    set bins [dict create]
    foreach inst [$block getInsts] {
        foreach key [bins_of [box_of $inst]] {
            dict lappend bins $key $inst
        }
    }
    set halo 3.0
    set reach [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set touched_nets [dict create]
    foreach inst $touched_insts {
        lassign [box_of $inst] x0 y0 x1 y1
        set area [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
        foreach key [bins_of $area] {
            if {![dict exists $bins $key]} {
                continue
            }
            foreach other [dict get $bins $key] {
                lassign [box_of $other] u0 v0 u1 v1
                if {$u0 <= [lindex $area 2] && $u1 >= [lindex $area 0] && $v0 <= [lindex $area 3] && $v1 >= [lindex $area 1]} {
                    foreach name [signal_nets $other] {
                        dict set touched_nets $name 1
                    }
                }
            }
        }
    }
    foreach name $extra_nets {
        if {[$block findNet $name] ne "NULL"} {
            dict set touched_nets $name 1
        }
    }
    foreach name [dict keys $touched_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched_nets] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::eco_dir/eco_route_drc.rpt
}

# FIRST ROUND: BANNED CELLS
# Buffers and inverters take the next drive, which is one site wider and has the same
# pins. Delay cells are taken out, and hold is repaired again with allowed cells. A delay
# cell on a port's net becomes a buffer instead, since it is that port's buffer.
proc on_port {inst} {
    foreach name [signal_nets $inst] {
        if {[llength [[[ord::get_db_block] findNet $name] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

set before [snapshot]
if {$routed} {
    global_route -start_incremental
}
lock_placed $banned
set larger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2]
set delay_cells {}
set merged_nets {}
set resized 0
foreach inst [banned_instances] {
    set name [[$inst getMaster] getName]
    if {[dict exists $larger $name]} {
        $inst swapMaster [$db findMaster [dict get $larger $name]]
        incr resized
    } elseif {[on_port $inst]} {
        $inst swapMaster [$db findMaster sg13g2_buf_2]
        incr resized
    } else {
        lappend delay_cells [$inst getName]
        lappend merged_nets {*}[signal_nets $inst]
    }
}
puts "eco: $resized cells resized, [llength $delay_cells] delay cells to remove"
# An empty list would make remove_buffers take out every buffer, the clock tree too.
if {[llength $delay_cells] > 0} {
    remove_buffers {*}$delay_cells
}

# Hold is repaired to 0.03 ns, the margin of the frozen flow's repair on routed wires,
# which times the same derates on the same extraction. Slew and load keep a tenth of
# their limits in hand for the wires that the route will move. The clock tree exists
# only on a routed start, so an earlier database is not repaired.
set hold_margin 0.03
set limit_margin 10
if {$routed} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -hold -hold_margin $hold_margin
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup
    }
}
set touched [legalize $before]
puts "eco: [llength $touched] instances resized, moved or added"
if {$routed} {
    reroute $touched $merged_nets
}

# SECOND ROUND: ROUTED WIRES
# The new wires are extracted, and hold, slew and load are repaired once more where the
# route moved them past their limits.
if {$routed} {
    read_extracted first_round
    set before [snapshot]
    global_route -start_incremental
    lock_placed {}
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -hold -hold_margin $hold_margin

    # Shift mode times the paths between the clock domains, and some of the delay cells
    # taken out in the first round served it, so it is repaired again in that mode. Setting the mode drops the
    # functional constraints, so the reports below are of shift mode.
    set_mode shift
    read_mode_constraints shift
    repair_timing -hold -hold_margin $hold_margin
    set touched [legalize $before]
    puts "eco: [llength $touched] instances resized, moved or added in the second round"
    reroute $touched {}
    if {[llength $fill_cells] > 0} {
        filler_placement $fill_cells
    }
}
global_connect

# FROZEN FEATURES
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [dict get $start_state [$inst getName]] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend faults "macro [$inst getName] moved"
    }
}
if {[box_edges [$block getDieArea]] ne $start_die} {
    lappend faults "die area changed"
}
if {[pin_boxes] ne $start_pins} {
    lappend faults "pins changed"
}
if {[count_banned after] > 0} {
    lappend faults "banned cells remain"
}
if {$routed && [file size $eco_dir/eco_route_drc.rpt] > 0} {
    lappend faults "router violations remain"
}

# REPORTS
if {$routed} {
    read_extracted fcrx_eco
} else {
    estimate_parasitics -placement
}
set report $eco_dir/fcrx_eco.rpt
puts [set channel [open $report w]] "start $start, banned before $banned_before"
close $channel
report_slack $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report
if {$routed} {
    check_antennas -report_file $eco_dir/fcrx_eco_antenna.rpt
}

write_db $eco_dir/fcrx_eco.odb
write_def $eco_dir/fcrx_eco.def
write_verilog $eco_dir/fcrx_eco.v

# GDS
# Streamed as the frozen design's is, with the kit's cell and SRAM layouts in place. The
# SRAMs' bit-cell kit cells hold no shapes of their own.
if {$routed} {
    set cell_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    set cell_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach macro [list $owner_macro $descriptor_macro] {
        lappend cell_gds $kit/sg13g2_sram/gds/$macro.gds
        lappend cell_lefs [macro_lef $macro]
    }
    puts [exec python3 flow/lib/gds.py --def $eco_dir/fcrx_eco.def --tech $platform/sg13g2.lyt \
        --lef {*}$cell_lefs --gds {*}$cell_gds --top $design \
        --allow-empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} --out $eco_dir/fcrx_eco.gds 2>@1]
}

if {[llength $faults] > 0} {
    puts "eco: [join $faults {, }]"
    exit 1
}
