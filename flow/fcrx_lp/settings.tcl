# TIMING VIEWS
# The revision is laid out on the kit's late release, as the chip's database was.
set kit_update $::env(KIT_UPDATE_DIR)
set liberty_dir $kit_update
set layer_rc $kit_update/setRC.tcl
set rcx_rules $kit_update/IHP_rcx_patterns.rules

# PINS
# The pins of the chip's database, so that the revision drops into its place.
set pin_placement flow/fcrx_133/pins.tcl

# HOLD ON GLOBAL ROUTES
# The global routes put the leaves behind the revision's clock gates up to 1.9 ns late
# at the fast corner, which the routed wires do not, and hold repaired there took 6,592
# buffers. Hold is repaired after the tree and on the routed wires only.
set global_route_hold 0
