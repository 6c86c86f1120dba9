source flow/fcrx/setup.tcl
source flow/fcrx/corners.tcl
source flow/lib/scan.tcl

set start $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set retire_dir $::env(ECO_RETIRE_DIR)
set kit_update $::env(KIT_UPDATE_DIR)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "patch"}]
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
file mkdir $retire_dir

# The stage runs as three sessions, each on the database that the one before saved:
# patch (edits, placement, route), repair (hold and setup on the routed wires, route)
# and finish (fill, checks, views). Shift-mode scenes keep the parasitics that they were
# defined with, so each session extracts once and defines them once.
set step_input [dict create patch $start repair $retire_dir/1_patch.odb finish $retire_dir/2_repair.odb]
if {![dict exists $step_input $step]} {
    error "eco_retire: ECO_STEP is $step, not one of [dict keys $step_input]"
}
set state_file $retire_dir/eco_retire_state.dict

# UPDATED VIEWS
define_corners {*}[lmap {name cell_corner macro_corner} $timing_corners { set name }]
foreach {name cell_corner macro_corner} $timing_corners {
    read_liberty -corner $name $kit_update/sg13g2_stdcell_$cell_corner.lib
    foreach macro [list $owner_macro $descriptor_macro] {
        read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
}

proc scene_libraries {corner} {
    global timing_corners kit_update kit owner_macro descriptor_macro
    foreach {name cell_corner macro_corner} $timing_corners {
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
if {[info exists ::env(ECO_TOOL_SETTINGS)] && $::env(ECO_TOOL_SETTINGS) ne ""} {
    source $::env(ECO_TOOL_SETTINGS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banned [split [string trim [read_file eco/banned_cells.txt]] "\n"]
set_dont_use $banned

set ::clock_tree_built 1
set_mode func
read_mode_constraints func
source $kit_update/setRC.tcl

# STATE BETWEEN SESSIONS
if {$step eq "patch"} {
    set state [dict create start $start patch $patch_file]
} else {
    set state [read_file $state_file]
}

dict set state moved $step {}
dict set state rerouted $step {}

proc save_state {} {
    write_file $::state_file $::state
}

# PARASITICS
# Extracted with the updated rules and the technology LEF's via resistance, spread by
# 12% to the slow and fast corners as sign-off spreads them. The shift-mode scenes take
# the same files.
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

proc extract_scenes {name} {
    restore_via_resistance
    extract_parasitics -ext_model_file $::kit_update/IHP_rcx_patterns.rules
    write_spef $::retire_dir/$name.spef
    set spef [read_file $::retire_dir/$name.spef]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        write_file $::retire_dir/${name}_$corner.spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        read_spef -corner $corner $::retire_dir/${name}_$corner.spef
    }
    unset spef
    file delete $::retire_dir/$name.spef
    set_mode shift
    foreach corner {slow fast} {
        read_spef -name shift_$corner $::retire_dir/${name}_$corner.spef
        define_scene shift_$corner -mode shift -liberty [scene_libraries $corner] -spef shift_$corner
    }
    read_mode_constraints shift
    set_mode func
}

proc drop_spef {name} {
    foreach corner {slow fast} {
        file delete $::retire_dir/${name}_$corner.spef
    }
}

# TIMING FIGURES
# Worst slack of each mode and corner, and the worst of the paths through the changed
# pins, kept under a label of the stage that measured them.
proc changed_pins {} {
    set pins {}
    foreach name [dict get $::state patch_cells] {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            if {[get_property $pin direction] eq "output"} {
                lappend pins $pin
            }
        }
    }
    foreach name [dict get $::state rewired] {
        lappend pins [get_pins $name]
    }
    return $pins
}

proc worst_through {pins scene side} {
    set worst ""
    if {[llength $pins] == 0} {
        return "-"
    }
    foreach path [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "-"
    }
    return [format %.3f $worst]
}

proc record_slacks {label} {
    set pins [changed_pins]
    foreach {mode corner scene} $::scenes {
        set handle [sta::find_scene $scene]
        foreach {check side} {setup max hold min} {
            dict set ::state slack $label "$mode $corner $check" \
                [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]]
            dict set ::state changed $label "$mode $corner $check" [worst_through $pins $scene $side]
        }
    }
    save_state
}

proc report_paths {report label} {
    set pins [changed_pins]
    set channel [open $report a]
    puts $channel "\n[format %-20s "slack ns, $label"] [format %10s worst] [format %10s changed]"
    foreach {mode corner scene} $::scenes {
        foreach check {setup hold} {
            set key "$mode $corner $check"
            puts $channel [format "%-20s %10s %10s" $key [dict get $::state slack $label $key] \
                [dict get $::state changed $label $key]]
        }
    }
    close $channel
    foreach {scene side} {slow max fast max slow min fast min shift_slow min shift_fast min} {
        set channel [open $report a]
        puts $channel "\n$scene, [dict get {max setup min hold} $side], changed paths"
        close $channel
        report_checks -through $pins -path_delay $side -scenes $scene -format end -group_path_count 10 >> $report
        report_checks -through $pins -path_delay $side -scenes $scene -fields {slew cap fanout} >> $report
        set channel [open $report a]
        puts $channel "\n$scene, [dict get {max setup min hold} $side], worst paths"
        close $channel
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 3 >> $report
    }
}

# CELLS AND NETS
# Each session records every instance with its master, place and nets. Comparing the
# record with the design gives the nets whose pins changed, moved or grew, and only
# those lose their wires.
proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return [$net getName]
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [lmap iterm [$inst getITerms] { signal_net $iterm }]]
    }
    return $cells
}

proc changed_nets {before} {
    set block [ord::get_db_block]
    set nets [dict create]
    set now [snapshot]
    dict for {name record} $now {
        if {![dict exists $before $name]} {
            foreach net [lindex $record 3] {
                dict set nets $net 1
            }
            continue
        }
        set old [dict get $before $name]
        if {$old eq $record} {
            continue
        }
        set same_place [expr {[lrange $old 0 2] eq [lrange $record 0 2]}]
        foreach old_net [lindex $old 3] net [lindex $record 3] {
            if {!$same_place || $old_net ne $net} {
                dict set nets $old_net 1
                dict set nets $net 1
            }
        }
    }
    dict for {name record} $before {
        if {![dict exists $now $name]} {
            foreach net [lindex $record 3] {
                dict set nets $net 1
            }
        }
    }
    dict unset nets ""
    return [lsort [lmap net [dict keys $nets] { expr {[$block findNet $net] eq "NULL" ? [continue] : $net} }]]
}

# PLACEMENT
# Repair may size, buffer and move the new cells only, so the start cells are marked
# dont_touch while it runs. Ahead of legalization each start cell goes back to its own
# place and is locked, so that only new cells move. A start cell that was resized all
# the same is left free, and a move is recorded with its reason.
proc protect_start {on} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::state start_cells [$inst getName]]} {
            $inst setDoNotTouch $on
        }
    }
}

# Repair of slew and load is held to the nets that the stage changed. Left free, it also
# buffers start nets that meet every limit, such as reset nets that it finds open to
# crosstalk.
proc protect_nets {on changed} {
    if {!$on} {
        foreach net $::protected_nets {
            $net setDoNotTouch 0
        }
        set ::protected_nets {}
        return
    }
    set free [dict create]
    foreach name $changed {
        dict set free $name 1
    }
    set ::protected_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $free [$net getName]]} {
            $net setDoNotTouch 1
            lappend ::protected_nets $net
        }
    }
}

proc legalize {label} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::state start_cells $name]} {
            continue
        }
        lassign [dict get $::state start_cells $name] master location orient
        if {$master eq [[$inst getMaster] getName]} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::state start_cells $name] || [dict exists $::state moved $::step $name]} {
            continue
        }
        lassign [dict get $::state start_cells $name] master location orient
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
            continue
        }
        if {$master ne [[$inst getMaster] getName]} {
            dict set ::state moved $::step $name "$label: resized from $master to [[$inst getMaster] getName], no room in place"
        } else {
            dict set ::state moved $::step $name "$label: moved by legalization"
        }
    }
}

# ROUTING
# The router stops on a pin that it cannot reach (DRT-1231), also on nets that the
# stage did not touch. Their wires are removed too and the route is run once more.
proc route_nets {nets label} {
    set block [ord::get_db_block]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::state rerouted $::step $name 1
    }
    puts "eco_retire: $label, [llength $nets] nets to route again"
    global_route -end_incremental
}

proc detailed_route_again {label} {
    set block [ord::get_db_block]
    set report $::retire_dir/${label}_drc.rpt
    if {[catch {detailed_route -output_drc $report} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set nets {}
        foreach word [regexp -all -inline {\S+} $message] {
            set word [string trim $word ".,;:()"]
            if {[set net [$block findNet $word]] ne "NULL"} {
                lappend nets $net
            } elseif {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin]
                      && [set inst [$block findInst $inst_name]] ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL"
                      && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        if {[llength $nets] == 0} {
            error $message
        }
        puts "eco_retire: $label, DRT-1231 on [llength $nets] nets, routed again"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set ::state rerouted $::step [$net getName] 1
        }
        detailed_route -output_drc $report
    }
    dict set ::state markers $label [drt::detailed_route_num_drvs]
}

# Long nets that were routed again can break the antenna rules. Diodes are added where
# the router's own cure left some, and only their nets are routed again.
proc repair_antennas_again {label} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $::retire_dir/${label}_antenna.rpt]
        dict set ::state antennas $label $violations
        if {$violations == 0} {
            return
        }
        set before [snapshot]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 30
        legalize "$label antennas"
        global_connect
        route_nets [changed_nets $before] "$label antennas, round $round"
        detailed_route_again $label
    }
    dict set ::state antennas $label [check_antennas -report_file $::retire_dir/${label}_antenna.rpt]
}

# SCAN CHAINS
# Each chain is traced from its scan_out port back to its scan_in port, through the scan
# input of every flop and the buffers between them. Returns the clock and the flops of
# each chain, listed from scan_in.
proc trace_chains {} {
    set block [ord::get_db_block]
    set limit [llength [$block getInsts]]
    set chains {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set flops {}
        while {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] < 0} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL" || [llength $flops] > $limit} {
                error "eco_retire: chain $chain breaks at net [$net getName] after [llength $flops] flops"
            }
            set inst [$driver getInst]
            if {[$inst findITerm SCD] ne "NULL"} {
                set flops [linsert $flops 0 [$inst getName]]
                set net [[$inst findITerm SCD] getNet]
            } else {
                set inputs [lmap iterm [$inst getITerms] {
                    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
                }]
                if {[llength $inputs] != 1} {
                    error "eco_retire: chain $chain passes through [$inst getName], which is no buffer"
                }
                set net [[lindex $inputs 0] getNet]
            }
            if {$net eq "NULL"} {
                error "eco_retire: chain $chain has an open scan input at [$inst getName]"
            }
        }
        set clock [expr {[llength $flops] > 0 ? [clock_port [[$block findInst [lindex $flops 0]] findITerm CLK]] : ""}]
        lappend chains [list $clock $flops]
    }
    return $chains
}

proc box_edges {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc pin_boxes {} {
    return [lmap bterm [[ord::get_db_block] getBTerms] {
        list [$bterm getName] {*}[box_edges [$bterm getBBox]]
    }]
}

switch $step {
patch {
    # START
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "eco_retire: $start is not routed"
    }
    dict set state rewired {}
    dict set state patch_cells {}
    dict set state scan_cells {}
    dict set state chains_start [lmap chain [trace_chains] { llength [lindex $chain 1] }]
    extract_scenes start
    record_slacks start

    set fill_masters [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict set fill_masters [[$inst getMaster] getName] 1
        }
    }
    dict set state fill_masters [lsort [dict keys $fill_masters]]
    remove_fillers

    set before [snapshot]
    dict set state start_cells [dict map {name record} $before { lrange $record 0 2 }]
    dict set state die [box_edges [$block getDieArea]]
    dict set state pins [pin_boxes]

    # PATCH
    # The JSON file is read into lines of tab-separated fields, which keep the escaped
    # names of the database as they are.
    set records [exec python3 -c {
import json, sys
patch = json.load(open(sys.argv[1]))
print("start", patch.get("start", ""), sep="\t")
for name in patch.get("nets_new", []):
    print("net", name, sep="\t")
for cell in patch.get("cells_add", []):
    print("cell", cell["name"], cell["master"], int(bool(cell.get("scan"))), cell.get("reference", ""), sep="\t")
    for pin, net in cell["pins"].items():
        print("pin", cell["name"], pin, net, sep="\t")
for item in patch.get("connect", []):
    print("connect", item["inst"], item["pin"], item["net"], sep="\t")
for name in patch.get("cells_remove", []):
    print("remove", name, sep="\t")
for cell, names in patch.get("near", {}).items():
    for name in names:
        print("near", cell, name, sep="\t")
} $patch_file]

    set patch [dict create start "" net {} cell {} pin {} connect {} remove {} near {}]
    foreach line [split $records "\n"] {
        set fields [split $line "\t"]
        dict lappend patch [lindex $fields 0] [lrange $fields 1 end]
    }
    set patch_start [lindex [dict get $patch start] 0 0]
    if {[file tail $patch_start] ne [file tail $start]} {
        error "eco_retire: the patch was computed on $patch_start, not on $start"
    }

    set faults {}
    set given_pins [dict create]
    foreach pin [dict get $patch pin] {
        dict set given_pins [lindex $pin 0] [lindex $pin 1] 1
    }
    foreach cell [dict get $patch cell] {
        lassign $cell name master_name scan reference
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            lappend faults "$name: no master $master_name"
        } elseif {$master_name in $banned} {
            lappend faults "$name: $master_name is banned"
        } elseif {[$block findInst $name] ne "NULL"} {
            lappend faults "$name: the instance exists"
        } elseif {$scan} {
            set reference_inst [$block findInst $reference]
            if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
                lappend faults "$name: $master_name is not a scan flop"
            } elseif {$reference_inst eq "NULL" || [$reference_inst findITerm SCD] eq "NULL"
                      || [[$reference_inst findITerm SCD] getNet] eq "NULL"} {
                lappend faults "$name: reference '$reference' is no stitched scan flop"
            } elseif {[dict exists $given_pins $name SCD] || [dict exists $given_pins $name SCE]} {
                lappend faults "$name: the patch connects SCD or SCE, which stitching owns"
            }
        } elseif {[$master isSequential]} {
            lappend faults "$name: new register $master_name without the scan flag"
        }
    }
    foreach name [dict get $patch net] {
        if {[$block findNet [lindex $name 0]] ne "NULL"} {
            lappend faults "net [lindex $name 0] exists"
        }
    }
    if {[llength $faults] > 0} {
        error "eco_retire: patch refused: [join $faults {; }]"
    }

    global_route -start_incremental
    foreach name [dict get $patch net] {
        odb::dbNet_create $block [lindex $name 0]
    }

    proc patch_net {name} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco_retire: no net $name"
        }
        return $net
    }

    foreach cell [dict get $patch cell] {
        lassign $cell name master_name
        odb::dbInst_create $block [$db findMaster $master_name] $name
        dict lappend state patch_cells $name
    }
    foreach pin [dict get $patch pin] {
        lassign $pin name pin_name net_name
        set iterm [[$block findInst $name] findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco_retire: $name has no pin $pin_name"
        }
        $iterm connect [patch_net $net_name]
    }

    # Scan stitching
    # A new scan flop goes into the chain of its reference, just ahead of it: it takes the
    # reference's scan input and enable, and the reference then shifts from its output.
    # The reference must be on the same clock, and must not follow a synchronizer's first
    # stage, whose output may reach only the flop that it feeds.
    foreach cell [dict get $patch cell] {
        lassign $cell name master_name scan reference
        if {!$scan} {
            continue
        }
        set flop [$block findInst $name]
        set reference_inst [$block findInst $reference]
        set clock [clock_port [$flop findITerm CLK]]
        if {$clock eq "" || $clock ne [clock_port [$reference_inst findITerm CLK]]} {
            error "eco_retire: $name is clocked from '$clock', its reference $reference is not"
        }
        set chain_net [[$reference_inst findITerm SCD] getNet]
        foreach driver [$chain_net getITerms] {
            if {[$driver isOutputSignal] && [string match {*.stage1*} [[$driver getInst] getName]]} {
                error "eco_retire: $reference follows the synchronizer stage [[$driver getInst] getName]"
            }
        }
        [$flop findITerm SCE] connect [[$reference_inst findITerm SCE] getNet]
        [$flop findITerm SCD] connect $chain_net
        [$reference_inst findITerm SCD] disconnect
        [$reference_inst findITerm SCD] connect [[$flop findITerm Q] getNet]
        dict set state scan_cells $name $reference
        dict lappend state rewired $reference/SCD
        puts "eco_retire: $name stitched ahead of $reference on $clock"
    }

    foreach cell [dict get $patch cell] {
        foreach iterm [[$block findInst [lindex $cell 0]] getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "eco_retire: [lindex $cell 0] leaves pin [[$iterm getMTerm] getName] open"
            }
        }
    }

    # Endpoint pins
    foreach item [dict get $patch connect] {
        lassign $item name pin_name net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
            error "eco_retire: no pin $pin_name on $name"
        }
        $iterm disconnect
        $iterm connect [patch_net $net_name]
        dict lappend state rewired $name/$pin_name
    }

    # Dead logic
    # A cell to remove must have no load left once the endpoints are rewired, other than
    # cells that are removed with it.
    set removing [dict create]
    foreach item [dict get $patch remove] {
        dict set removing [lindex $item 0] 1
    }
    set loaded {}
    foreach item [dict get $patch remove] {
        set name [lindex $item 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_retire: no instance $name to remove"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {![dict exists $removing [[$other getInst] getName]]} {
                    incr loads
                }
            }
            incr loads -1
            if {$loads > 0} {
                lappend loaded "$name ([$net getName], $loads loads)"
            }
        }
    }
    if {[llength $loaded] > 0} {
        error "eco_retire: cells to remove still have loads: [join $loaded {, }]"
    }
    foreach item [dict get $patch remove] {
        odb::dbInst_destroy [$block findInst [lindex $item 0]]
    }

    # Every net that the patch touched has one driver for its loads, and a net left with
    # no pin at all is removed.
    set bad_nets {}
    foreach name [changed_nets $before] {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers == 0 && $loads == 0} {
            odb::dbNet_destroy $net
        } elseif {$drivers != 1} {
            lappend bad_nets "$name ($drivers drivers, $loads loads)"
        }
    }
    if {[llength $bad_nets] > 0} {
        error "eco_retire: patched nets without exactly one driver: [join $bad_nets {, }]"
    }
    puts "eco_retire: patch of [llength [dict get $patch cell]] cells, [llength [dict get $patch connect]] pins\
        rewired, [llength [dict get $patch remove]] cells removed"

    # NEW CELL PLACES
    # Each new cell goes to the mean of the pins that it connects to, each net counting
    # once: the driver of an input, and the middle of the loads of its output. The cells
    # of a cone that reach only new cells wait for those, and repeated passes then spread
    # a chain of new cells evenly between its ends. A median would put the cells of a
    # chain together at one end and leave a single long wire, which a weak gate drives.
    set new_cells [dict create]
    foreach cell [dict get $patch cell] {
        dict set new_cells [lindex $cell 0] 1
    }
    proc centre {box} {
        lassign $box x0 y0 x1 y1
        return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }

    set hints [dict create]
    foreach item [dict get $patch near] {
        lassign $item name other
        set inst [$block findInst $other]
        if {$inst ne "NULL"} {
            dict lappend hints $name [centre [box_edges [$inst getBBox]]]
        }
    }

    proc mean_point {points} {
        set points [lsearch -all -inline -not -exact $points ""]
        if {[llength $points] == 0} {
            return ""
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }

    proc pin_point {iterm targets} {
        set owner [[$iterm getInst] getName]
        if {[dict exists $::new_cells $owner]} {
            return [expr {[dict exists $targets $owner] ? [dict get $targets $owner] : ""}]
        }
        return [centre [box_edges [$iterm getBBox]]]
    }

    proc target_of {inst targets} {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set output [$iterm isOutputSignal]
            set ends {}
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isOutputSignal] != $output} {
                    lappend ends [pin_point $other $targets]
                }
            }
            foreach bterm [$net getBTerms] {
                if {([$bterm getIoType] eq "INPUT") != $output} {
                    lappend ends [centre [box_edges [$bterm getBBox]]]
                }
            }
            lappend points [mean_point $ends]
        }
        if {[dict exists $::hints [$inst getName]]} {
            lappend points [mean_point [dict get $::hints [$inst getName]]]
        }
        return [mean_point $points]
    }

    # A new scan flop goes beside its reference, whose leaf clock net and chain it shares.
    set targets [dict create]
    dict for {name reference} [dict get $state scan_cells] {
        dict set targets $name [centre [box_edges [[$block findInst $reference] getBBox]]]
    }
    set waiting [lmap name [dict keys $new_cells] { expr {[dict exists $targets $name] ? [continue] : $name} }]
    while {[llength $waiting] > 0} {
        set left {}
        foreach name $waiting {
            set point [target_of [$block findInst $name] $targets]
            if {$point eq ""} {
                lappend left $name
            } else {
                dict set targets $name $point
            }
        }
        if {[llength $left] == [llength $waiting]} {
            error "eco_retire: [llength $left] new cells reach no placed pin, such as [lindex $left 0]"
        }
        set waiting $left
    }
    set tolerance [expr {$dbu / 2}]
    set settling [lmap name [dict keys $new_cells] { expr {[dict exists $state scan_cells $name] ? [continue] : $name} }]
    for {set pass 0} {$pass < 200} {incr pass} {
        set largest 0
        foreach name $settling {
            set point [target_of [$block findInst $name] $targets]
            set old [dict get $targets $name]
            set largest [expr {max($largest, abs([lindex $point 0] - [lindex $old 0]), abs([lindex $point 1] - [lindex $old 1]))}]
            dict set targets $name $point
        }
        if {$largest < $tolerance} {
            break
        }
    }
    puts "eco_retire: new cell places settled in [expr {$pass + 1}] passes"

    set core [$block getCoreArea]
    dict for {name point} $targets {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        lassign $point x y
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    legalize patch
    global_connect

    set report $retire_dir/1_patch.rpt
    set distances {}
    set far {}
    dict for {name point} $targets {
        lassign [centre [box_edges [[$block findInst $name] getBBox]]] x y
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1]) / $dbu}]
        lappend distances $distance
        if {$distance > 20.0} {
            lappend far [format "%s %.1f um" $name $distance]
        }
    }
    set channel [open $report w]
    puts $channel "patch $patch_file on $start"
    if {[llength $distances] > 0} {
        puts $channel [format "new cells %d, distance from target mean %.1f um, largest %.1f um" [llength $distances] \
            [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
    }
    puts $channel "over 20 um: [llength $far]"
    foreach line $far {
        puts $channel "  $line"
    }
    dict for {name reference} [dict get $state scan_cells] {
        lassign [centre [box_edges [[$block findInst $name] getBBox]]] x y
        lassign [dict get $targets $name] x0 y0
        puts $channel [format "scan flop %s at (%.2f, %.2f) um, %.1f um from its reference %s" $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {hypot($x - $x0, $y - $y0) / $dbu}] $reference]
    }
    close $channel

    # REPAIR BEFORE ROUTING
    # The patch comes with the sizes of synthesis and no buffers, and its cones span the
    # die between the reorder buffer, the lookup and the owner SRAMs, so their long
    # wires are sized and buffered on estimates before the route. The wires of the
    # changed nets are taken out first, so that estimates time them.
    foreach name [changed_nets $before] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    record_slacks "patch, placed"
    protect_start 1
    protect_nets 1 [changed_nets $before]
    repair_design -slew_margin 10 -cap_margin 10
    protect_nets 0 {}
    repair_timing -setup -setup_margin 0.05 -skip_placing_again
    protect_start 0
    legalize "patch repair"
    global_connect

    # GLOBAL ROUTE
    route_nets [changed_nets $before] patch
    record_slacks "patch, global route"
    report_paths $report "patch, global route"

    # DETAILED ROUTE
    detailed_route_again 1_patch
    repair_antennas_again 1_patch
    drop_spef start
    write_db $retire_dir/1_patch.odb
    save_state
}

repair {
    extract_scenes 1_patch
    record_slacks routed
    set report $retire_dir/2_repair.rpt
    write_file $report "repair on $retire_dir/1_patch.odb\n"
    report_paths $report routed

    # HOLD AND SETUP
    # Hold is repaired to 0.03 ns, the frozen flow's margin on routed wires, in both modes
    # at once, and only where it misses that margin, so the paths that the patch did not
    # touch get no padding. Setup keeps 0.05 ns for the detours of the route that follows.
    # The banned cells stay barred. Slew and load are repaired only where a limit is
    # broken, since the repair otherwise also buffers nets of the start that meet every
    # limit.
    set before [snapshot]
    global_route -start_incremental
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    dict set state limits_before_repair $limits
    protect_start 1
    if {$limits > 0} {
        protect_nets 1 [dict keys [dict merge {*}[dict values [dict get $state rerouted]]]]
        repair_design -slew_margin 10 -cap_margin 10
        protect_nets 0 {}
    }
    repair_timing -hold -hold_margin 0.03 -hold_missed_only
    repair_timing -setup -setup_margin 0.05 -skip_placing_again
    protect_start 0
    legalize repair
    global_connect
    set added [lmap name [dict keys [snapshot]] { expr {[dict exists $before $name] ? [continue] : $name} }]
    dict set state repair_cells $added
    puts "eco_retire: repair added [llength $added] cells"

    route_nets [changed_nets $before] repair
    record_slacks "repair, global route"
    report_paths $report "repair, global route"
    detailed_route_again 2_repair
    repair_antennas_again 2_repair
    drop_spef 1_patch
    write_db $retire_dir/2_repair.odb
    save_state
}

finish {
    # FILL
    filler_placement [dict get $state fill_masters]
    global_connect
    check_placement

    # FROZEN FEATURES
    set faults {}
    set start_cells [dict get $state start_cells]
    dict for {name record} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]
                && ([lindex $record 1] ne [$inst getLocation] || [lindex $record 2] ne [$inst getOrient])} {
            lappend faults "macro $name moved"
        }
    }
    if {[box_edges [$block getDieArea]] ne [dict get $state die]} {
        lappend faults "die area changed"
    }
    if {[pin_boxes] ne [dict get $state pins]} {
        lappend faults "pins changed"
    }
    set banned_cells [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $banned ? [$inst getName] : [continue]}
    }]
    if {[llength $banned_cells] > 0} {
        lappend faults "[llength $banned_cells] banned cells, such as [lindex $banned_cells 0]"
    }
    foreach label {1_patch 2_repair} {
        if {[file size $retire_dir/${label}_drc.rpt] > 0} {
            lappend faults "router violations remain after $label"
        }
    }

    # CELL FIGURES
    set now [snapshot]
    set patch_cells [dict get $state patch_cells]
    set added [lmap name [dict keys $now] { expr {[dict exists $start_cells $name] ? [continue] : $name} }]
    set removed [lmap name [dict keys $start_cells] { expr {[dict exists $now $name] ? [continue] : $name} }]
    set resized {}
    set moved {}
    dict for {name record} $now {
        if {![dict exists $start_cells $name]} {
            continue
        }
        lassign [dict get $start_cells $name] master location orient
        if {$master ne [lindex $record 0]} {
            lappend resized $name
        }
        if {$location ne [lindex $record 1] || $orient ne [lindex $record 2]} {
            lappend moved $name
        }
    }
    set hold_pattern {^hold[0-9]+$}
    set hold_area 0.0
    set hold_added_area 0.0
    set hold_added 0
    set diodes 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set name [$inst getName]
        if {[regexp $hold_pattern $name] || [string match sg13g2_dlygate* [$master getName]]} {
            set hold_area [expr {$hold_area + $area}]
            if {![dict exists $start_cells $name]} {
                set hold_added_area [expr {$hold_added_area + $area}]
                incr hold_added
            }
        }
        if {[$master getName] eq "sg13g2_antennanp" && ![dict exists $start_cells $name]} {
            incr diodes
        }
    }
    lassign [cell_area] cells macros utilization

    # SCAN CHAINS
    # The lengths are printed in the form of the flow's stitching log, which the scan
    # shift check reads, and kept beside the database.
    set chains [trace_chains]
    set chains_start [dict get $state chains_start]
    set chained 0
    set chain_lines {}
    set chain_of [dict create]
    set channel [open $retire_dir/scan_chains.txt w]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lassign [lindex $chains $chain] clock flops
        incr chained [llength $flops]
        puts $channel "scan_out\[$chain\] [llength $flops]"
        puts "scan: chain $chain on $clock, [llength $flops] flops"
        lappend chain_lines [format "%-12s %-10s %8d %8d" "scan_out\[$chain\]" $clock [lindex $chains_start $chain] [llength $flops]]
        set position 0
        foreach flop $flops {
            incr position
            if {[dict exists $state scan_cells $flop]} {
                dict set chain_of $flop [list $chain $position [llength $flops]]
            }
        }
    }
    close $channel
    set scan_flops [llength [lmap inst [$block getInsts] { expr {[$inst findITerm SCD] ne "NULL" ? 1 : [continue]} }]]
    if {$chained != $scan_flops} {
        lappend faults "[expr {$scan_flops - $chained}] scan flops are in no chain"
    }
    if {$chained - [tcl::mathop::+ {*}$chains_start] != [dict size [dict get $state scan_cells]]} {
        lappend faults "the chains grew by [expr {$chained - [tcl::mathop::+ {*}$chains_start]}] flops,\
            the patch has [dict size [dict get $state scan_cells]]"
    }
    dict for {name reference} [dict get $state scan_cells] {
        if {![dict exists $chain_of $name]} {
            lappend faults "scan flop $name is in no chain"
        }
    }

    # ROUTED TIMING
    extract_scenes fcrx_eco_retire
    record_slacks after
    set antennas [check_antennas -report_file $retire_dir/fcrx_eco_retire_antenna.rpt]
    if {$antennas > 0} {
        lappend faults "$antennas antenna violations"
    }

    # REPORT
    set report $retire_dir/fcrx_eco_retire.rpt
    set channel [open $report w]
    puts $channel "start [dict get $state start], patch [dict get $state patch]"
    puts $channel [format "cells added %d (patch %d, repair %d, antenna diodes %d)" [llength $added] \
        [llength $patch_cells] [expr {[llength $added] - [llength $patch_cells] - $diodes}] $diodes]
    puts $channel "cells removed [llength $removed]"
    puts $channel "cells resized [llength $resized]"
    puts $channel "cells moved [llength $moved]"
    set reasons [dict merge {*}[dict values [dict get $state moved]]]
    foreach name $moved {
        set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "no reason recorded"}]
        puts $channel "  $name: $reason"
    }
    puts $channel "nets routed again [dict size [dict merge {*}[dict values [dict get $state rerouted]]]]"
    puts $channel [format "hold cells %.2f%% of cell area, %d added by this stage (%.1f um2, %.3f%%)" \
        [expr {100.0 * $hold_area / $cells}] $hold_added $hold_added_area [expr {100.0 * $hold_added_area / $cells}]]
    puts $channel [format "cell area %.0f um2, utilization %.1f%%" $cells $utilization]
    puts $channel "router markers [dict get $state markers], antenna violations [dict get $state antennas], final $antennas"
    puts $channel "\nscan chains (traced from scan_out to scan_in)"
    puts $channel [format "%-12s %-10s %8s %8s" port clock start now]
    foreach line $chain_lines {
        puts $channel $line
    }
    dict for {name reference} [dict get $state scan_cells] {
        if {[dict exists $chain_of $name]} {
            lassign [dict get $chain_of $name] chain position length
            puts $channel "new scan flop $name: scan_out\[$chain\], flop $position of $length from scan_in, ahead of $reference"
        }
    }
    set labels {start "patch, placed" "patch, global route" routed "repair, global route" after}
    puts $channel "\nslack ns (worst / changed paths)"
    puts $channel [format "%-20s %s" "" [join [lmap label $labels { format %-22s $label }] ""]]
    foreach {mode corner scene} $scenes {
        foreach check {setup hold} {
            set key "$mode $corner $check"
            puts $channel [format "%-20s %s" $key [join [lmap label $labels {
                format %-22s "[dict get $state slack $label $key] / [dict get $state changed $label $key]"
            }] ""]]
        }
    }
    close $channel
    report_paths $report after
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [read_file $report]

    write_db $retire_dir/fcrx_eco_retire.odb
    write_def $retire_dir/fcrx_eco_retire.def
    write_verilog $retire_dir/fcrx_eco_retire.v

    # GDS
    # Streamed as the frozen design's is, with the kit's cell and SRAM layouts in place.
    # The SRAMs' bit-cell kit cells hold no shapes of their own.
    set cell_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    set cell_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach macro [list $owner_macro $descriptor_macro] {
        lappend cell_gds $kit/sg13g2_sram/gds/$macro.gds
        lappend cell_lefs [macro_lef $macro]
    }
    puts [exec python3 flow/lib/gds.py --def $retire_dir/fcrx_eco_retire.def --tech $platform/sg13g2.lyt \
        --lef {*}$cell_lefs --gds {*}$cell_gds --top $design \
        --allow-empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} --out $retire_dir/fcrx_eco_retire.gds 2>@1]

    save_state
    if {[llength $faults] > 0} {
        puts "eco_retire: [join $faults {, }]"
        exit 1
    }
}
}
