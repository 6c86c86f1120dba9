source flow/fcrx/setup.tcl
source flow/lib/scan.tcl
source flow/lib/seed.tcl
set_thread_count 8

read_libraries
read_db $flow_dir/2_floorplan.odb
read_constraints

# SEED
# A layout of a small RTL change may start from the placement of the layout before it, which
# keeps the arrangement that met timing. The first placement then goes on from the seeded
# registers and places the rest among them.
set first_options {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    seed_placement $::env(PLACE_SEED)
    set first_options -incremental
}

# FIRST PLACEMENT
# A quick placement gives the flops the places by which the chains are stitched.
global_placement -density $place_density -skip_routability {*}$first_options

# SCAN CHAINS
source constraints/scan_chains.tcl
if {[llength $scan_chain_clocks] != $scan_chains} {
    error "place: the constraints give [llength $scan_chain_clocks] chains, the flow $scan_chains"
}
stitch_scan_chains $scan_chain_clocks 40.0

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -skip_initial_place
estimate_parasitics -placement
report_stage 3_place_global

# REPAIR AND LEGALIZATION
# Every port gets a buffer of its own, so no port drives or loads the logic directly.
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement
global_connect

# CHECKS
# Every cell added since the floorplan must sit on both supplies, and every endpoint must
# be timed.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} {
                error "place: [$inst getName] has its supply pin [[$iterm getMTerm] getName] open"
            }
        }
    }
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock }
if {[string match *Warning* $unconstrained]} {
    error "place: $unconstrained"
}
estimate_parasitics -placement
report_stage 3_place

save_stage 3_place
write_verilog $flow_dir/3_place.v
