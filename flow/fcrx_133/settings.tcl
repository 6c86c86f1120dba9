# TIMING VIEWS
# The grade is laid out on the kit's late release, as the chip's database was.
set kit_update $::env(KIT_UPDATE_DIR)
set liberty_dir $kit_update
set layer_rc $kit_update/setRC.tcl
set rcx_rules $kit_update/IHP_rcx_patterns.rules
set constraints_dir constraints/fcrx_133

# PINS
# The pins of the chip's database, so that the grade drops into its place.
set pin_placement flow/fcrx_133/pins.tcl

# FRAME CHANNEL ADVANCE
# The frame-store SRAMs' inputs had over 1.7 ns of setup to spare in the first run, while
# their read paths had 0.30 ns and their write data took 960 hold buffers at the fast
# corner. The placement estimate read 0.15 ns less advance than the routed wires gave.
set frame_advance_target 0.9

# HOLD ON GLOBAL ROUTES
# The global routes put some leaves of the core tree up to 0.5 ns late, which the routed
# wires do not. Hold repaired there ran to 16 buffers on paths that end 0.7 ns clear of
# hold once routed, so hold is repaired after the tree and on the routed wires only.
set global_route_hold 0
