source flow/fcrx/setup.tcl
source flow/fcrx/corners.tcl
set_thread_count 8
set start [clock seconds]

read_corner_libraries
read_db $flow_dir/4_cts.odb
source $layer_rc

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival as it stands when the
# SDC is read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
set_mode func
read_mode_constraints func

# GLOBAL ROUTE
# Capacity is cut most on Metal2, whose crowding slows detailed routing most, and
# least on the upper layers. The tracks are on the site width and on a ninth of the
# row height since the floorplan.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Later incremental routes write the same congestion file, so the first one is kept.
set congestion_report $flow_dir/5_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    file copy -force $congestion_report $flow_dir/5_1_grt_congestion.rpt
}
set overflow [routing_overflow $congestion_report]
estimate_parasitics -global_routing
report_corners 5_1_grt $overflow

# REPAIR ON GLOBAL ROUTES
# Routed nets come out longer than the placement estimate, and some small drivers are
# left on them. Hold is repaired with the same margin as after the tree, because the
# routed clock wires move the arrivals at the port registers.
set hold_margin 0.1
set setup_margin 0.15
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# A grade may leave hold to the repair on the routed wires, where the global routes
# misjudge the arrivals at some of its leaves.
if {![info exists global_route_hold] || $global_route_hold} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -end_incremental
set overflow [routing_overflow $congestion_report]
estimate_parasitics -global_routing
write_hold_endpoints 5_1_grt {func slow slow func fast fast}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
global_connect

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/5_route_drc.rpt

read_extracted 5_2_droute
add_shift_scenes 5_2_droute
report_corners 5_2_droute $overflow [drt::detailed_route_num_drvs]
write_hold_endpoints 5_2_droute {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

# REPAIR ON ROUTED WIRES
# Some small drivers end up on long detours in detailed routing, which no estimate
# showed. They are sized up on the extracted wires, and only the nets of the cells that
# changed are routed again. Setup keeps 0.05 ns for the detours of the second detailed
# route. Hold is repaired in both modes at once, because the shift scenes are timed
# beside the functional ones. Its margin is smaller here, since the extraction is
# sign-off's own but for the wires that the repair itself adds.
set routed_hold_margin 0.03
set routed_setup_margin 0.05
global_route -start_incremental

# ROUTED BALANCE
# The root delays of the MAC and register trees are trimmed on the extracted wires, where
# the core tree's mean is known at both corners. A buffer is added at the root, or the
# first one taken off, while that narrows the larger of the two gaps to the core mean.
proc first_delay_buffer {clock} {
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
        if {[string match ${clock}_delay* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc add_delay_buffer {clock} {
    insert_buffer -net $clock -buffer_cell sg13g2_buf_4 -buffer_name ${clock}_delay -net_name ${clock}_delay
}

foreach clock {clk_mac clk_reg} {
    set gaps [balance_gaps $clock]
    set added 0
    while {true} {
        set buffer [add_delay_buffer $clock]
        set next [balance_gaps $clock]
        if {[worst_gap $next] >= [worst_gap $gaps]} {
            remove_buffers [get_full_name $buffer]
            break
        }
        set gaps $next
        incr added
    }
    set removed 0
    while {$added == 0 && [set buffer [first_delay_buffer $clock]] ne "NULL"} {
        remove_buffers [$buffer getName]
        set next [balance_gaps $clock]
        if {[worst_gap $next] >= [worst_gap $gaps]} {
            add_delay_buffer $clock
            break
        }
        set gaps $next
        incr removed
    }
    puts [format "routed balance: %s %d buffers added, %d taken off, %+.3f ns slow and %+.3f ns fast from the core mean" \
        $clock $added $removed {*}[lmap gap [balance_gaps $clock] { expr {-$gap} }]]
}

repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
write_hold_endpoints 5_3_repair {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/5_route_drc.rpt
set markers [drt::detailed_route_num_drvs]

# FILL
# Plain fill cells only, since the kit's decap cells break the Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database is saved before extraction, which drops the router's patches.
save_stage 5_route

# ROUTED TIMING
set antennas [check_antennas -report_file $flow_dir/5_route_antenna.rpt]
read_extracted 5_route
report_corners 5_route $overflow "$markers, antenna nets $antennas"
puts "5_route: wall [expr {[clock seconds] - $start}] s"
