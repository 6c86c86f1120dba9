source flow/fcrx/setup.tcl
source flow/fcrx/corners.tcl
set_thread_count 8
set start [clock seconds]

read_corner_libraries
read_db $flow_dir/3_place.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The SRAM clock pins leave the core clock before the tree is built, so the registers
# are balanced among themselves. They are clocked from an earlier level afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        lappend srams $inst
    }
}

# CLOCK GATES
# A configuration may move each clock gate to the centre of the registers that it
# drives, so that its branch reaches them evenly. Placement leaves a gate near the logic
# of its enable, which can lie far from registers spread along a datapath.
if {[info exists gates_to_registers] && $gates_to_registers} {
    foreach inst [$block getInsts] {
        set gated [$inst findITerm GCLK]
        if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[$gated getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
    detailed_placement
}

# CLOCK TREES
# The kit's fanout limit of 8 binds every tree net, so leaf clusters hold 8 sinks at
# most. The single-drive buffers are left out of the tree. Skew is bounded because the
# builder would otherwise spend it on data paths and move the port registers off the
# mean that their budgets count from.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size 8 -max_skew 0.25

# The port budgets now count from the registers' mean clock arrival, so the SDC is
# read again once the tree's wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints func

# SRAM CLOCK TREE
# Each channel gets a branch buffer between its outer pins, and a leaf buffer in the
# channel for the pins of each column, which face one another across it. The owner
# table and the frame store with the descriptor RAM are the two channels.
proc add_buffer {master name x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm X] connect $output
    return $inst
}

set channels {}
foreach inst $srams {
    set channel [expr {[string match g_owner* [$inst getName]] ? "owner" : "frame"}]
    set box [[$inst findITerm A_CLK] getBBox]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
    dict lappend channels $channel [list $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}

set branches {}
dict for {channel pins} $channels {
    set ys [lmap pin $pins { lindex $pin 1 }]
    set xs [lmap pin $pins { lindex $pin 0 }]
    set channel_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set branch_net [odb::dbNet_create $block sram_clock_$channel]
    set branch [add_buffer sg13g2_buf_16 sram_clock_${channel}_branch $branch_x $channel_y NULL $branch_net]
    lappend branches $branch
    foreach x [lsort -unique -integer $xs] {
        set leaf_net [odb::dbNet_create $block sram_clock_${channel}_$x]
        add_buffer sg13g2_buf_8 sram_clock_${channel}_leaf_$x $x $channel_y $branch_net $leaf_net
        foreach pin $pins {
            if {[lindex $pin 0] == $x} {
                [[lindex $pin 2] findITerm A_CLK] connect $leaf_net
            }
        }
    }
}

# SRAM CLOCK ADVANCE
# The SRAMs should see the clock about 0.6 ns ahead of the registers' mean at the slow
# corner. The branches are tried in three sizes on each level of the core tree on the
# way from the root buffer to them, and the pair nearest that advance is kept. The port
# net itself is never tried, because the load of the branches would slow the whole tree.
set advance_target 0.6
set branch_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

proc next_level {net branches x y} {
    set next "NULL"
    set nearest inf
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst in $branches || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set next [[$inst findITerm X] getNet]
        }
    }
    return $next
}

proc hang_branches {branches net} {
    foreach branch $branches {
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $net
    }
}

set target_x [expr {[tcl::mathop::+ {*}[lmap inst $branches { lindex [$inst getLocation] 0 }]] / 2}]
set target_y [expr {[tcl::mathop::+ {*}[lmap inst $branches { lindex [$inst getLocation] 1 }]] / 2}]
set net [next_level [[$block findBTerm clk_core] getNet] $branches $target_x $target_y]
set level 1
set best {}
while {$net ne "NULL"} {
    if {[llength [$net getITerms]] + [llength $branches] <= 8} {
        hang_branches $branches $net
        foreach cell $branch_cells {
            foreach branch $branches {
                $branch swapMaster [$db findMaster $cell]
            }
            estimate_parasitics -placement
            set advance [lindex [sram_clock_advance] 0]
            puts [format "sram clock: level %d, net %s, %s, advance %.3f ns" $level [$net getName] $cell $advance]
            if {$best eq "" || abs($advance - $advance_target) < abs([lindex $best 0] - $advance_target)} {
                set best [list $advance $net $level $cell]
            }
        }
    }
    set net [next_level $net $branches $target_x $target_y]
    incr level
}
lassign $best advance tap level cell
hang_branches $branches $tap
foreach branch $branches {
    $branch swapMaster [$db findMaster $cell]
}
puts [format "sram clock: tap on level %d, net %s, branches %s" $level [$tap getName] $cell]

# FRAME CHANNEL ADVANCE
# A grade may give the frame-store channel an advance of its own. Its SRAM inputs keep
# setup to spare there, while the read paths out of it and the hold of its write data
# gain from an earlier clock. The frame branch alone is tried on each level again.
if {[info exists frame_advance_target]} {
    set frame_branch [$block findInst sram_clock_frame_branch]
    set frame_pins [get_pins {g_frame*.u_macro/A_CLK u_desc.u_macro/A_CLK}]
    proc frame_advance {pins} {
        set sram [expr {[tcl::mathop::+ {*}[lmap pin $pins { slow_arrival $pin }]] / [llength $pins]}]
        return [expr {[mean_clock_arrival clk_core slow] - $sram}]
    }
    lassign [$frame_branch getLocation] frame_x frame_y
    set net [next_level [[$block findBTerm clk_core] getNet] [list $frame_branch] $frame_x $frame_y]
    set level 1
    set best {}
    while {$net ne "NULL"} {
        if {$net eq $tap || [llength [$net getITerms]] + 1 <= 8} {
            hang_branches [list $frame_branch] $net
            foreach cell $branch_cells {
                $frame_branch swapMaster [$db findMaster $cell]
                estimate_parasitics -placement
                set advance [frame_advance $frame_pins]
                puts [format "frame clock: level %d, net %s, %s, advance %.3f ns" $level [$net getName] $cell $advance]
                if {$best eq "" || abs($advance - $frame_advance_target) < abs([lindex $best 0] - $frame_advance_target)} {
                    set best [list $advance $net $level $cell]
                }
            }
        }
        set net [next_level $net [list $frame_branch] $frame_x $frame_y]
        incr level
    }
    lassign $best advance frame_tap level cell
    hang_branches [list $frame_branch] $frame_tap
    $frame_branch swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    puts [format "frame clock: tap on level %d, net %s, branch %s, advance %.3f ns" $level [$frame_tap getName] $cell \
        [frame_advance $frame_pins]]
}

# SHIFT MODE BALANCE
# In shift mode the tester drives the three clock ports with one clock, so the paths
# between the domains and the port budgets need the MAC and register trees to reach
# their registers when the core tree does. Each gets buffers at its root until its mean
# arrival at the slow corner is within half a buffer of the core's. The routing stage
# trims the count on the extracted wires at both corners, because the placement
# estimate puts the core tree's mean up to 0.07 ns off the extracted one.
set core_arrival [mean_clock_arrival clk_core slow]
foreach clock {clk_mac clk_reg} {
    set gap [expr {$core_arrival - [mean_clock_arrival $clock slow]}]
    set step 0.0
    set stages 0
    while {$gap > $step / 2} {
        insert_buffer -net $clock -buffer_cell sg13g2_buf_4 -buffer_name ${clock}_delay -net_name ${clock}_delay
        estimate_parasitics -placement
        set next [expr {$core_arrival - [mean_clock_arrival $clock slow]}]
        set step [expr {$gap - $next}]
        set gap $next
        incr stages
    }
    puts [format "shift balance: %s behind %d buffers, %.3f ns from the core mean" $clock $stages $gap]
}

# TIMING REPAIR
# Hold is repaired with 0.1 ns in hand, which covers the largest loss of hold slack from
# here to sign-off, at the SRAM data pins.
# Setup is repaired 0.15 ns past zero, because sign-off times the slow corner with 12%
# more wire capacitance than these estimates, which cost the longest paths about that.
set hold_margin 0.1
set setup_margin 0.15
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners 4_cts

# HOLD BY ENDPOINT
# Shift mode is not repaired here. Its hold is repaired on the routed wires, where both
# modes are timed together, and is only recorded here for the margins. Setting the mode
# drops the functional constraints, so this comes after the report.
write_hold_endpoints 4_cts {func slow slow func fast fast}
set_mode shift
read_mode_constraints shift
estimate_parasitics -placement
write_hold_endpoints 4_cts_shift {shift slow slow shift fast fast}
puts [format "4_cts: shift hold %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]

save_stage 4_cts
puts "4_cts: wall [expr {[clock seconds] - $start}] s"
