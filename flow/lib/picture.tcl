source flow/fcrx/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $owner_macro $descriptor_macro] {
    read_lef [macro_lef $macro]
}
read_def $::env(DEF)

# A small picture for the documents is drawn at a fixed width.
if {[info exists ::env(WIDTH)]} {
    save_image -width $::env(WIDTH) $::env(PNG)
} else {
    save_image -resolution 2 $::env(PNG)
}
