# PLACEMENT SEED
# Registers and clock gates keep their names from the RTL, so an earlier layout of the same
# block gives each of them a place. Cells that synthesis named are left unplaced.
proc seed_placement {def} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED PLACED}} {
            dict set insts [$inst getName] $inst
        }
    }

    set file [open $def]
    set components 0
    set placed 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$components && [regexp {^\s*- (\S+) \S+ .*PLACED \( (\d+) (\d+) \)} $line -> name x y]} {
            if {![dict exists $insts $name]} {
                set name [string map {"\\" ""} $name]
            }
            if {[regexp {[.\[$]} $name] && [dict exists $insts $name]} {
                set inst [dict get $insts $name]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr placed
            }
        }
    }
    close $file
    puts "seed: $placed cells placed as in [file tail [file dirname [file dirname $def]]]"
}
