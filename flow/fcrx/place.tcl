source flow/fcrx/setup.tcl
source flow/lib/scan.tcl
set_thread_count 8

read_libraries
read_db $flow_dir/2_floorplan.odb
read_constraints

# FIRST PLACEMENT
# A quick placement gives the flops the places by which the chains are stitched.
global_placement -density $place_density -skip_routability

# SCAN CHAINS
source constraints/scan_chains.tcl
stitch_scan_chains $scan_chain_clocks 40.0

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -skip_initial_place
estimate_parasitics -placement
report_stage 3_place_global

# REPAIR AND LEGALIZATION
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 3_place

save_stage 3_place
write_verilog $flow_dir/3_place.v
