# TIMING VIEWS
# The grade is laid out on the kit's late release, as the chip's database was.
set kit_update $::env(KIT_UPDATE_DIR)
set liberty_dir $kit_update
set layer_rc $kit_update/setRC.tcl
set rcx_rules $kit_update/IHP_rcx_patterns.rules
set constraints_dir constraints/fcrx_133
