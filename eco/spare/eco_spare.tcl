source flow/fcrx/setup.tcl
source flow/fcrx/corners.tcl

set start $::env(ECO_START)
set plan_file $::env(ECO_SPARE_PLAN)
set spare_dir $::env(ECO_SPARE_DIR)
set kit_update $::env(KIT_UPDATE_DIR)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "start"}]
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
file mkdir $spare_dir

# The stage runs as three sessions: start (timing and power of the start database),
# spares (cells, ties and their routes) and finish (fill, checks, figures, views).
set step_input [dict create start $start spares $start finish $spare_dir/1_spares.odb]
if {![dict exists $step_input $step]} {
    error "eco_spare: ECO_STEP is $step, not one of [dict keys $step_input]"
}

# UPDATED VIEWS
# The typical corner serves power alone, which sign-off also takes there.
set corners [concat $timing_corners {typ typ_1p20V_25C typ_1p20V_25C}]
define_corners {*}[lmap {name cell_corner macro_corner} $corners { set name }]
foreach {name cell_corner macro_corner} $corners {
    read_liberty -corner $name $kit_update/sg13g2_stdcell_$cell_corner.lib
    foreach macro [list $owner_macro $descriptor_macro] {
        read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
}

proc scene_libraries {corner} {
    global corners kit_update kit owner_macro descriptor_macro
    foreach {name cell_corner macro_corner} $corners {
        if {$name eq $corner} {
            set libraries [list $kit_update/sg13g2_stdcell_$cell_corner.lib]
            foreach macro [list $owner_macro $descriptor_macro] {
                lappend libraries $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
            }
            return $libraries
        }
    }
    error "no timing corner $corner"
}

read_db [dict get $step_input $step]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banned [split [string trim [read_file eco/banned_cells.txt]] "\n"]
set_dont_use $banned

set ::clock_tree_built 1
set_mode func
read_mode_constraints func
source $kit_update/setRC.tcl

# PARASITICS
# As in the retire ECO: the updated rules, the technology LEF's via resistance and
# sign-off's 12% spread to the slow and fast corners. The typical corner takes the
# nominal extraction.
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

proc extract_scenes {name} {
    restore_via_resistance
    extract_parasitics -ext_model_file $::kit_update/IHP_rcx_patterns.rules
    write_spef $::spare_dir/$name.spef
    set spef [read_file $::spare_dir/$name.spef]
    foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
        write_file $::spare_dir/${name}_$corner.spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        read_spef -corner $corner $::spare_dir/${name}_$corner.spef
    }
    unset spef
    file delete $::spare_dir/$name.spef
    set_mode shift
    foreach corner {slow fast} {
        read_spef -name shift_$corner $::spare_dir/${name}_$corner.spef
        define_scene shift_$corner -mode shift -liberty [scene_libraries $corner] -spef shift_$corner
    }
    read_mode_constraints shift
    set_mode func
    foreach corner {slow fast typ} {
        file delete $::spare_dir/${name}_$corner.spef
    }
}

proc worst_slacks {} {
    set slacks [dict create]
    foreach {mode corner scene} $::scenes {
        set handle [sta::find_scene $scene]
        foreach {check side} {setup max hold min} {
            dict set slacks "$mode $corner $check" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]]
        }
    }
    return $slacks
}

# POWER
# Without a workload every input toggles at the default activity, so the totals are
# vectorless and only good for comparison. Tied inputs hold their cells still.
proc power_sums {path} {
    set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
    foreach {match kind value} [regexp -all -inline {"(internal|switching|leakage|total)": ([-0-9.e+]+)} [read_file $path]] {
        dict set sums $kind [expr {[dict get $sums $kind] + $value}]
    }
    return $sums
}

proc design_power {path} {
    report_power -scene typ -format json -digits 4 > $path
    set text [read_file $path]
    if {![regexp {"Total": \{([^\}]*)\}} $text -> total]} {
        error "eco_spare: no total power in $path"
    }
    set sums [dict create]
    foreach {match kind value} [regexp -all -inline {"(internal|switching|leakage|total)": ([-0-9.e+]+)} $total] {
        dict set sums $kind $value
    }
    return $sums
}

# CELLS AND WIRES
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc box_edges {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Every wire is printed by its length, its number of shapes and its box, so a net that
# the router touched shows as a changed print.
proc wire_prints {} {
    set prints [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            dict set prints [$net getName] [list [$wire getLength] [$wire count] {*}[box_edges [$wire getBBox]]]
        }
    }
    return $prints
}

# Placement blockages, soft ones too, each macro with its halo and the clearance around
# every block pin.
proc forbidden_boxes {clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach blockage [$block getBlockages] {
        lappend boxes [list blockage {*}[box_edges [$blockage getBBox]]]
    }
    set halo [expr {round($::macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [box_edges [$inst getBBox]] x0 y0 x1 y1
            lappend boxes [list "halo of [$inst getName]" [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
                [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        }
    }
    set reach [expr {round($clearance * $dbu)}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_edges [$bterm getBBox]] x0 y0 x1 y1
        lappend boxes [list "pin [$bterm getName]" [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
            [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    return $boxes
}

proc spare_cells {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
    }]
}

switch $step {
start {
    # START FIGURES
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "eco_spare: $start is not routed"
    }
    extract_scenes start
    set figures [dict create start $start slack [worst_slacks] power [design_power $spare_dir/start_power.json]]
    lassign [cell_area] cells macros utilization
    dict set figures cell_area $cells
    dict set figures utilization $utilization
    write_file $spare_dir/start.dict $figures
    puts "eco_spare: start [dict get $figures slack]"
}

spares {
    # START RECORD
    set start_cells [dict create]
    set start_fill [dict create]
    set fill_masters [dict create]
    foreach inst [$block getInsts] {
        set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {[is_fill $inst]} {
            dict set start_fill [$inst getName] [list {*}$record [box_edges [$inst getBBox]]]
            dict set fill_masters [[$inst getMaster] getName] 1
        } else {
            dict set start_cells [$inst getName] $record
        }
    }
    set state [dict create start $start plan $plan_file start_cells $start_cells start_fill $start_fill \
        fill_masters [lsort [dict keys $fill_masters]] wires [wire_prints]]

    # PLAN
    set clusters [dict create]
    set cells {}
    set ties {}
    set clearance ""
    foreach line [split [read_file $plan_file] "\n"] {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            clearance { set clearance [lindex $fields 1] }
            cluster { dict set clusters [lindex $fields 1] [lrange $fields 2 end] }
            cell { lappend cells [lrange $fields 1 end] }
            pin { lappend ties [lrange $fields 1 end] }
        }
    }
    if {$clearance eq "" || [llength $cells] == 0} {
        error "eco_spare: $plan_file holds no clearance or no cells"
    }

    # SITE CHECK
    # Every planned cell must stand on the site grid of a row, in the row's orientation,
    # clear of every forbidden box, and may cover fill only.
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x0 y0
        dict lappend rows $y0 [list $x0 [expr {$x0 + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient] \
            [$row getSpacing]]
    }
    set occupants [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lassign [box_edges [$inst getBBox]] x0 y0 x1 y1
            dict lappend occupants $y0 [list $x0 $x1 [$inst getName] [is_fill $inst]]
        }
    }
    set forbidden [forbidden_boxes $clearance]
    set orients {N R0 S R180 FN MY FS MX}
    set faults {}
    set covered [dict create]
    foreach cell $cells {
        lassign $cell cluster name master_name x y def_orient
        set orient [dict get $orients $def_orient]
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || $master_name in $banned} {
            lappend faults "$name: $master_name is banned or unknown"
            continue
        }
        if {[$block findInst $name] ne "NULL"} {
            lappend faults "$name exists"
            continue
        }
        set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        set on_row 0
        if {[dict exists $rows $y]} {
            foreach row [dict get $rows $y] {
                lassign $row x0 x1 row_orient spacing
                if {$x >= $x0 && [lindex $box 2] <= $x1 && ($x - $x0) % $spacing == 0 && $orient eq $row_orient} {
                    set on_row 1
                }
            }
        }
        if {!$on_row} {
            lappend faults "$name at ($x, $y) $orient is off the site grid or the row's orientation"
        }
        foreach item $forbidden {
            if {[overlaps $box [lrange $item 1 4]]} {
                lappend faults "$name overlaps the [lindex $item 0]"
            }
        }
        if {[dict exists $occupants $y]} {
            foreach occupant [dict get $occupants $y] {
                lassign $occupant x0 x1 other fill
                if {$x0 < [lindex $box 2] && $x < $x1} {
                    if {$fill} {
                        dict set covered $other 1
                    } else {
                        lappend faults "$name overlaps $other"
                    }
                }
            }
        }
    }
    if {[llength $faults] > 0} {
        error "eco_spare: plan refused: [join [lrange $faults 0 19] {; }]"
    }

    # SPARES
    # Only the fill under a spare is removed. Spares are locked, so that no later
    # legalization can move them, and no legalization runs here.
    global_route -start_incremental
    foreach name [dict keys $covered] {
        odb::dbInst_destroy [$block findInst $name]
    }
    foreach cell $cells {
        lassign $cell cluster name master_name x y def_orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        set orient [dict get $orients $def_orient]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }

    # TIE NETS
    set nets {}
    foreach cell $cells {
        lassign $cell cluster name master_name
        if {$master_name eq "sg13g2_tielo"} {
            set net [odb::dbNet_create $block [string map {_tielo_ _low_} $name]]
            [[$block findInst $name] findITerm L_LO] connect $net
            lappend nets [$net getName]
        }
    }
    foreach tie $ties {
        lassign $tie name pin tie_name
        set iterm [[$block findInst $name] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_spare: $name has no pin $pin"
        }
        $iterm connect [$block findNet [string map {_tielo_ _low_} $tie_name]]
    }
    global_connect

    foreach inst [spare_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
            }
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "eco_spare: [join [lrange $faults 0 19] {; }]"
    }
    check_placement
    puts "eco_spare: [llength $cells] spare cells in [dict size $clusters] clusters, [llength $nets] tie nets,\
        [dict size $covered] fill cells removed"

    # ROUTE
    # Only the tie nets are new. The start's wires stay, and the router moves one only
    # where a new pin needs the room.
    global_route -end_incremental
    detailed_route -output_drc $spare_dir/1_spares_drc.rpt
    dict set state markers [drt::detailed_route_num_drvs]
    dict set state antennas [check_antennas -report_file $spare_dir/1_spares_antenna.rpt]
    dict set state removed_fill [lsort [dict keys $covered]]
    dict set state clusters $clusters
    dict set state tie_nets $nets
    write_db $spare_dir/1_spares.odb
    write_file $spare_dir/1_spares.dict $state
}

finish {
    set state [read_file $spare_dir/1_spares.dict]
    set figures [read_file $spare_dir/start.dict]
    if {[dict get $figures start] ne [dict get $state start]} {
        error "eco_spare: start figures are of [dict get $figures start], the spares of [dict get $state start]"
    }

    # FILL
    # The new fill takes its own prefix, so no name of the start's fill is used again.
    filler_placement -prefix FILLER_SPARE_ [dict get $state fill_masters]
    global_connect
    check_placement

    # CELLS
    set faults {}
    set start_cells [dict get $state start_cells]
    set start_fill [dict get $state start_fill]
    set removed_fill [dict create]
    foreach name [dict get $state removed_fill] {
        dict set removed_fill $name 1
    }
    set moved {}
    set resized {}
    set removed {}
    dict for {name record} $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        lassign $record master location orient status
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $name
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    set fill_removed_by [dict create]
    set fill_removed_area 0.0
    set fill_moved 0
    dict for {name record} $start_fill {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {![dict exists $removed_fill $name]} {
                lappend faults "fill $name was removed, and no spare covers it"
            }
            dict incr fill_removed_by [lindex $record 0]
            lassign [lindex $record 4] x0 y0 x1 y1
            set fill_removed_area [expr {$fill_removed_area + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
        } elseif {[$inst getLocation] ne [lindex $record 1]} {
            incr fill_moved
        }
    }
    foreach {list label} [list $moved moved $resized resized $removed removed] {
        if {[llength $list] > 0} {
            lappend faults "[llength $list] start cells $label, such as [lindex $list 0]"
        }
    }
    if {$fill_moved > 0} {
        lappend faults "$fill_moved fill cells moved"
    }

    # Spares and new fill
    set spares [spare_cells]
    set added_by [dict create]
    set spare_area 0.0
    set tie_area 0.0
    set new_fill_area 0.0
    set new_fill 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] || [dict exists $start_fill $name]} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[is_fill $inst]} {
            incr new_fill
            set new_fill_area [expr {$new_fill_area + $area}]
        } elseif {[string match spare_* $name]} {
            dict incr added_by [$master getName]
            set spare_area [expr {$spare_area + $area}]
            if {[$master getName] eq "sg13g2_tielo"} {
                set tie_area [expr {$tie_area + $area}]
            }
        } else {
            lappend faults "$name was added, and is neither spare nor fill"
        }
    }
    if {abs($fill_removed_area - $spare_area - $new_fill_area) > 0.01} {
        lappend faults [format "fill removed %.2f um2, spares and new fill %.2f um2" $fill_removed_area \
            [expr {$spare_area + $new_fill_area}]]
    }
    set forbidden [forbidden_boxes 0]
    set blocked 0
    foreach inst $spares {
        set box [box_edges [$inst getBBox]]
        foreach item $forbidden {
            if {![string match "pin *" [lindex $item 0]] && [overlaps $box [lrange $item 1 4]]} {
                lappend faults "[$inst getName] overlaps the [lindex $item 0]"
                incr blocked
            }
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
    }

    # WIRES
    set before [dict get $state wires]
    set after [wire_prints]
    set new_nets {}
    set changed_nets {}
    set length_change 0
    set length_largest 0
    dict for {name print} $after {
        if {![dict exists $before $name]} {
            lappend new_nets $name
        } elseif {[dict get $before $name] ne $print} {
            lappend changed_nets $name
            set change [expr {[lindex $print 0] - [lindex [dict get $before $name] 0]}]
            incr length_change $change
            set length_largest [expr {max($length_largest, abs($change))}]
        }
    }
    write_file $spare_dir/changed_nets.txt "[join $changed_nets \n]\n"
    set unrouted [lmap name [dict get $state tie_nets] { expr {[dict exists $after $name] ? [continue] : $name} }]
    if {[llength $unrouted] > 0} {
        lappend faults "[llength $unrouted] tie nets have no wire, such as [lindex $unrouted 0]"
    }
    if {[dict get $state markers] > 0 || [file size $spare_dir/1_spares_drc.rpt] > 0} {
        lappend faults "[dict get $state markers] router violations remain"
    }
    set antennas [check_antennas -report_file $spare_dir/fcrx_eco_spare_antenna.rpt]
    if {$antennas > 0} {
        lappend faults "$antennas antenna violations"
    }

    # REACH
    # Each cluster's centre is the mean of its cells' centres. Every other standard cell
    # is measured to the nearest centre.
    set sums [dict create]
    foreach inst $spares {
        regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster
        lassign [box_edges [$inst getBBox]] x0 y0 x1 y1
        dict lappend sums $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    set centres [dict create]
    dict for {cluster points} $sums {
        set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
        set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
        dict set centres $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set centre_xs [lmap {cluster point} $centres { lindex $point 0 }]
    set centre_ys [lmap {cluster point} $centres { lindex $point 1 }]
    set worst 0.0
    set worst_unit 0.0
    set worst_name ""
    set beyond {}
    set unit_beyond 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_fill $inst] || [[$inst getMaster] isBlock] || [string match spare_* $name]} {
            continue
        }
        lassign [box_edges [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set nearest Inf
        foreach cx $centre_xs cy $centre_ys {
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set nearest [expr {$nearest / $dbu}]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
        if {$nearest > 150.0} {
            lappend beyond [format "%s %.1f um" $name $nearest]
        }
        if {[regexp {^(u_xlookup|u_rob)\.} $name] && [$inst findITerm CLK] ne "NULL"} {
            set worst_unit [expr {max($worst_unit, $nearest)}]
            if {$nearest > 130.0} {
                incr unit_beyond
            }
        }
    }

    # ROUTED TIMING AND POWER
    extract_scenes fcrx_eco_spare
    set slack_after [worst_slacks]
    set power_after [design_power $spare_dir/fcrx_eco_spare_power.json]
    report_power -scene typ -instances [get_cells spare_*] -format json -digits 4 > $spare_dir/spare_power.json
    set spare_power [power_sums $spare_dir/spare_power.json]

    # REPORT
    set start_area [dict get $figures cell_area]
    lassign [cell_area] cells macros utilization
    set report $spare_dir/fcrx_eco_spare.rpt
    set channel [open $report w]
    puts $channel "start [dict get $state start], plan [dict get $state plan]"
    puts $channel "clusters [dict size $centres]"
    puts $channel "cells added [llength $spares] (spares [expr {[llength $spares] - [dict get $added_by sg13g2_tielo]}],\
        ties [dict get $added_by sg13g2_tielo]), fill added $new_fill"
    dict for {master count} [lsort -stride 2 $added_by] {
        puts $channel [format "  %-22s %5d" $master $count]
    }
    puts $channel "cells removed [tcl::mathop::+ 0 {*}[dict values $fill_removed_by]] (fill only)"
    dict for {master count} [lsort -stride 2 $fill_removed_by] {
        puts $channel [format "  %-22s %5d" $master $count]
    }
    puts $channel "cells moved [llength $moved], resized [llength $resized], start cells removed [llength $removed]"
    puts $channel "spares on blockages $blocked"
    puts $channel "nets routed [expr {[llength $new_nets] + [llength $changed_nets]}] (new tie nets [llength $new_nets],\
        start nets whose wires changed [llength $changed_nets])"
    puts $channel [format "start nets changed in length by %+.1f um in all, at most %.1f um on one net" \
        [expr {double($length_change) / $dbu}] [expr {double($length_largest) / $dbu}]]
    foreach name [lrange $changed_nets 0 49] {
        puts $channel "  $name"
    }
    puts $channel "router markers [dict get $state markers], antenna violations [dict get $state antennas], final $antennas"
    puts $channel [format "reach %.1f um worst (%s), %d cells beyond 150 um, unit registers %.1f um worst, %d beyond 130 um" \
        $worst $worst_name [llength $beyond] $worst_unit $unit_beyond]
    foreach line $beyond {
        puts $channel "  $line"
    }
    puts $channel [format "spare area %.1f um2 (ties %.1f um2), %.2f%% of the start's cell area of %.0f um2" \
        $spare_area $tie_area [expr {100.0 * $spare_area / $start_area}] $start_area]
    puts $channel [format "cell area %.0f um2, utilization %.1f%% (start %.1f%%)" $cells $utilization \
        [dict get $figures utilization]]
    puts $channel [format "spare power, typical corner: leakage %.3f uW, total %.3f uW" \
        [expr {1e6 * [dict get $spare_power leakage]}] [expr {1e6 * [dict get $spare_power total]}]]
    foreach {label power} [list start [dict get $figures power] after $power_after] {
        puts $channel [format "design power, typical corner, vectorless, %s: total %.3f mW, leakage %.3f uW" $label \
            [expr {1e3 * [dict get $power total]}] [expr {1e6 * [dict get $power leakage]}]]
    }
    puts $channel "\nslack ns"
    puts $channel [format "%-20s %10s %10s %10s" "" start after change]
    foreach {mode corner scene} $scenes {
        foreach check {setup hold} {
            set key "$mode $corner $check"
            set old [dict get $figures slack $key]
            set new [dict get $slack_after $key]
            puts $channel [format "%-20s %10s %10s %+10.3f" $key $old $new [expr {$new - $old}]]
        }
    }
    puts $channel "\ncluster centres um"
    dict for {cluster point} $centres {
        puts $channel [format "%s %.2f %.2f %d" $cluster [expr {[lindex $point 0] / $dbu}] \
            [expr {[lindex $point 1] / $dbu}] [llength [dict get $sums $cluster]]]
    }
    close $channel
    foreach {scene side} {slow max fast min shift_slow min shift_fast min} {
        set channel [open $report a]
        puts $channel "\n$scene, [dict get {max setup min hold} $side], worst paths"
        close $channel
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 3 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [read_file $report]
    write_file $spare_dir/removed_fill.txt "[join [dict get $state removed_fill] \n]\n"

    write_db $spare_dir/fcrx_eco_spare.odb
    write_def $spare_dir/fcrx_eco_spare.def
    write_verilog $spare_dir/fcrx_eco_spare.v

    # GDS
    set cell_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    set cell_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach macro [list $owner_macro $descriptor_macro] {
        lappend cell_gds $kit/sg13g2_sram/gds/$macro.gds
        lappend cell_lefs [macro_lef $macro]
    }
    puts [exec python3 flow/lib/gds.py --def $spare_dir/fcrx_eco_spare.def --tech $platform/sg13g2.lyt \
        --lef {*}$cell_lefs --gds {*}$cell_gds --top $design \
        --allow-empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} --out $spare_dir/fcrx_eco_spare.gds 2>@1]

    if {[llength $faults] > 0} {
        puts "eco_spare: [join [lrange $faults 0 19] {, }]"
        exit 1
    }
}
}
