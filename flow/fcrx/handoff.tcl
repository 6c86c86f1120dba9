source flow/fcrx/setup.tcl
source flow/fcrx/corners.tcl
set_thread_count $::env(HANDOFF_THREADS)

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set work $out/work
set lib_dir $::env(HANDOFF_LIB_DIR)

# The SRAMs' fast view is characterized at -55 C and stands for the fast corner.
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

# The standard cells are read first, so their conditions head a timing view.
proc read_corner {corner {scene ""}} {
    global lib_dir kit owner_macro descriptor_macro sram_corners
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$option $lib_dir/sg13g2_stdcell_$corner.lib
    foreach macro [list $owner_macro $descriptor_macro] {
        read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# PARASITICS, ABSTRACT AND PIN ORDER
if {$step eq "layout"} {
    read_db $::env(HANDOFF_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sign-off spreads the nominal extraction by 12% of capacitance to its slow and fast
    # corners. The views take the same spread, so they time as sign-off does.
    restore_via_resistance
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $out/${design}_typ_1p20V_25C.spef
    set spef [read_file $out/${design}_typ_1p20V_25C.spef]
    foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
        write_file $out/${design}_$corner.spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    }
    unset spef

    # The abstract's own obstructions cover every layer over the whole die. They are
    # replaced by Metal1 to Metal5 over the die less the keep-out, so the monitor corner,
    # TopMetal1 between the supply pins and all of TopMetal2 stay free for the chip. The
    # OVERLAP shapes give the placer the same outline.
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef
    set die [$block getDieArea]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set die_y [expr {double([$die yMax]) / $dbu}]
    set keepout_x [expr {$die_x - $keepout_size}]
    set keepout_y [expr {$die_y - $keepout_size}]
    set outline [format "      RECT 0 0 %.3f %.3f ;\n      RECT 0 %.3f %.3f %.3f ;\n" \
        $die_x $keepout_y $keepout_y $keepout_x $die_y]
    set obstruction "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 OVERLAP} {
        append obstruction "    LAYER $layer ;\n$outline"
    }
    append obstruction "  END\n"
    set lef [read_file $work/abstract.lef]
    set first [string first "\n  OBS\n" $lef]
    set last [string first "\nEND $design\n" $lef]
    if {$first < 0 || $last < $first} {
        error "handoff: no obstruction section in the abstract"
    }
    write_file $out/$design.lef "[string range $lef 0 $first]$obstruction[string range $lef $last+1 end]"

    # Pins by edge in placement order: west and east from south to north, south and
    # north from west to east.
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] == [$die xMin]} {
            lappend rows [list west 0 $y [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
        } elseif {[$box xMax] == [$die xMax]} {
            lappend rows [list east 2 $y [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
        } elseif {[$box yMin] == [$die yMin]} {
            lappend rows [list south 1 $x [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
        } elseif {[$box yMax] == [$die yMax]} {
            lappend rows [list north 3 $x [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
        } else {
            error "handoff: pin [$bterm getName] is not on the die edge"
        }
    }
    set rows [lsort -integer -index 1 [lsort -real -index 2 $rows]]
    set table [format "%-6s %5s  %-20s %-7s %-7s %10s %10s\n" side order pin dir layer x_um y_um]
    set order 0
    set side ""
    foreach row $rows {
        lassign $row edge rank position name direction layer x y
        set order [expr {$edge eq $side ? $order + 1 : 1}]
        set side $edge
        append table [format "%-6s %5d  %-20s %-7s %-7s %10.3f %10.3f\n" \
            $edge $order $name [string tolower $direction] $layer $x $y]
    }
    write_file $out/$design.pins $table
    puts "handoff: [llength $rows] signal pins, [llength [$block getBTerms]] in all"
}

# CONSTRAINTS
# Each mode is read as sign-off reads it, with the tree propagated and both sign-off
# corners loaded, and written out as plain SDC. The port budgets then stand against the
# reference register that sign-off's helper picked on this layout.
if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    define_corners slow fast
    read_corner slow_1p08V_125C slow
    read_corner fast_1p32V_m40C fast
    read_db $::env(HANDOFF_DB)
    read_spef -corner slow $out/${design}_slow_1p08V_125C.spef
    read_spef -corner fast $out/${design}_fast_1p32V_m40C.spef

    set ::clock_tree_built 1
    read_sdc $constraints_dir/${design}_$mode.sdc
    write_sdc $out/${design}_$mode.sdc
}

# TIMING VIEW
# One corner a session, because with several loaded every view gets the slow corner's
# clock-to-output. The driving cells are left out, since the view would count the clock
# port's driver into every arc.
if {$step eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    read_corner $corner
    read_db $::env(HANDOFF_DB)
    read_spef $out/${design}_$corner.spef

    set lines [split [read_file $out/${design}_func.sdc] "\n"]
    write_file $work/func_undriven.sdc [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
    read_sdc $work/func_undriven.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}
