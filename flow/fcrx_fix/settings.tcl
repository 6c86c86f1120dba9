# TIMING VIEWS
# The database is laid out on the kit's late release, as the earlier chip database was.
set kit_update $::env(KIT_UPDATE_DIR)
set liberty_dir $kit_update
set layer_rc $kit_update/setRC.tcl
set rcx_rules $kit_update/IHP_rcx_patterns.rules

# PINS
# The pins of the frozen layout, which every chip database has kept.
set pin_placement flow/fcrx_133/pins.tcl

# HOLD ON GLOBAL ROUTES
# As in the grade and the low-power revision, hold is repaired after the tree and on the
# routed wires only. The global routes put some leaves late that the routed wires do not.
set global_route_hold 0

# FRAME CHANNEL ADVANCE
# The frame-store SRAMs' inputs keep setup to spare while their write data take most of
# the hold cells at the fast corner, so their clock comes early, as in the grade.
set frame_advance_target 0.9
