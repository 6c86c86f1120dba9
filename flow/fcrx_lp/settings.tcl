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

# CLOCK GATES
# The revision's gates drive words whose bits lie along the datapath. Left near their
# enable logic, their branches took detours once routed and missed hold by up to 0.45 ns
# at the fast corner. Each gate is moved to the centre of its registers before the tree.
set gates_to_registers 1

# FRAME CHANNEL ADVANCE
# With the gates in place, the frame-store SRAMs' write data took a quarter of the hold
# cells at the fast corner (7,741 um2, against 2,268 in the chip's database), while their
# inputs keep setup to spare. An earlier frame clock, as in the 133 MHz grade, trades
# that spare for hold.
set frame_advance_target 0.9
