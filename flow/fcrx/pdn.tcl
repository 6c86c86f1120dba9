# SUPPLY NETS
# The SRAMs have VDD! for the periphery and VDDARRAY! for the array, both on the one
# core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails feed straight up to vertical TopMetal1 straps, which are the block's supply pins.
# Metal5 runs parallel to the rails, which the grid builder cannot tie to it, so Metal5
# straps are kept for the SRAMs and the rest of Metal5 for signals. TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $core_strap_pitch \
    -offset [expr {$core_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north to south on Metal4, so Metal5 straps across each strip
# reach them. The pitch puts at least two straps over the periphery's VDD! pins, which
# cover only the 39 um next to the pin edge.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $flow_dir/2_floorplan_$net.grid.rpt
}
