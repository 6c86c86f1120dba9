set design fcrx
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set site CoreSite
set corner slow_1p08V_125C
set owner_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set descriptor_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set liberty_dir $kit/sg13g2_stdcell/lib
set layer_rc $platform/setRC.tcl
set rcx_rules $platform/IHP_rcx_patterns.rules
set constraints_dir constraints

# OUTLINE
# Frozen with the RTL. The die was sized so that 1,254,723 um2 of standard cells after
# scan replacement and the macros filled 53% of the core less the keep-out, at 1.6:1.
# An empty DIE_SIZE sizes it from the netlist again.
set utilization 0.53
set aspect_ratio 1.6
set core_margin {10.08 11.34}          ;# x on the site, y on the row grid
set keepout_size 250.0
set die_size [expr {[info exists ::env(DIE_SIZE)] ? $::env(DIE_SIZE) : {2803.20 1765.26}}]

# MACRO ARRAY
# The width beside the two columns is shared between the west region (ports, FIFOs,
# parsers, frame writers) and the east region (descriptor RAM, lists, scheduler). The
# height beside the four rows is shared between the south band (register port, counters,
# reset synchronizers) and the strip north of the owner table.
set west_share 0.36
set south_share 0.64
set column_channel 80.0
set frame_channel 200.0
set owner_channel 180.0
set row_gap 20.0
set descriptor_gap 40.0               ;# between bank 1 and the descriptor RAM
set macro_halo 10.0

# ROUTING
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# POWER GRID
set rail_width 0.44
set strap_width 2.2                   ;# TopMetal1
set core_strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# SCAN
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# PLACEMENT
set place_density 0.70

# SPEED GRADE
# A grade's own settings file is read over these, and names its constraints and views.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

source flow/lib/stage.tcl
