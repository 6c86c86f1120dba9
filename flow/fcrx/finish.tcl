source flow/fcrx/setup.tcl
source flow/fcrx/corners.tcl
set_thread_count 8
set start [clock seconds]

read_corner_libraries
read_db $flow_dir/5_route.odb
source $layer_rc

# FINAL DATABASE
save_stage 6_final
write_verilog $flow_dir/6_final.v

# ROUTING CHECKS
set antennas [check_antennas -report_file $flow_dir/6_final_antenna.rpt]
drt::check_drc -output_file $flow_dir/6_final_drc.rpt
set markers [regexp -all {violation type:} [read_file $flow_dir/6_final_drc.rpt]]

# PARASITICS
read_extracted 6_final

# CONSTRAINTS
# Read after extraction, so the port budgets count from the routed clock arrivals.
set ::clock_tree_built 1
set_mode func
read_mode_constraints func
add_shift_scenes 6_final
regexp {routing overflow\s+(\S+)} [read_file $flow_dir/5_route.rpt] -> overflow
report_corners 6_final $overflow "$markers, antenna nets $antennas"
write_hold_endpoints 6_final {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

# GDS
# The kit's cell and SRAM layouts are read where they lie. The SRAMs' bit-cell kit
# cells hold no shapes of their own.
set cell_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
set cell_lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro [list $owner_macro $descriptor_macro] {
    lappend cell_gds $kit/sg13g2_sram/gds/$macro.gds
    lappend cell_lefs [macro_lef $macro]
}
puts [exec python3 flow/lib/gds.py --def $flow_dir/6_final.def --tech $platform/sg13g2.lyt \
    --lef {*}$cell_lefs --gds {*}$cell_gds --top $design \
    --allow-empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} --out $flow_dir/6_final.gds 2>@1]

puts "6_final: wall [expr {[clock seconds] - $start}] s"
