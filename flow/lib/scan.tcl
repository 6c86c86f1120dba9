# SCAN REPLACEMENT
# Each flop is rebuilt as its scan twin under the same name and nets, with its enable on
# the scan enable port. The scan data inputs stay open until the chains are stitched.
proc replace_scan_flops {twins enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $enable]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable_net
        incr count
    }
    puts "scan: $count flops replaced"
}

# CLOCK DOMAINS
# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach pin {CLK A} {
                set term [[$driver getInst] findITerm $pin]
                if {$term ne "NULL"} {
                    set input $term
                    break
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Removes the tie cells and buffers that drove a port before it was taken over.
proc remove_unloaded_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# STITCHING
# Chains are stitched by location along a serpentine of horizontal strips, and each
# clock's flops are cut into its chains of equal length. A synchronizer's first stage
# is followed at once by the flop that it feeds, so no chain ends on it and its output
# reaches only the next flop. No chain ends on an SRAM's read register either, because
# it follows the macro's output in every cycle, so scan_out would carry the memory's
# unknown contents in functional mode.
proc stitch_scan_chains {chain_clocks strip} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {round($strip * $dbu)}]

    # Flops by clock, first stages with their followers
    set followers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || ![string match {*.stage1*} [$inst getName]]} {
            continue
        }
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                dict set followers [$inst getName] [$load getInst]
            }
        }
    }
    set followed {}
    dict for {name follower} $followers {
        dict set followed [$follower getName] 1
    }
    set units {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $followed [$inst getName]]} {
            continue
        }
        set clock [clock_port [$inst findITerm CLK]]
        if {[lsearch -exact $chain_clocks $clock] < 0} {
            error "scan: [$inst getName] is clocked from '$clock', which has no chain"
        }
        set flops [list $inst]
        if {[dict exists $followers [$inst getName]]} {
            lappend flops [dict get $followers [$inst getName]]
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend units $clock [list $row $key $flops]
    }

    # Chains of each clock
    dict for {clock list} $units {
        set order {}
        foreach unit [lsort -command compare_units $list] {
            lappend order {*}[lindex $unit 2]
        }
        set chains [lsearch -all -exact $chain_clocks $clock]
        set length [expr {double([llength $order]) / [llength $chains]}]
        set start 0
        set done 0
        foreach chain $chains {
            incr done
            set stop [expr {round($done * $length)}]
            set flops [lrange $order $start [expr {$stop - 1}]]
            # a pair is never split between two chains
            while {[dict exists $followers [[lindex $flops end] getName]]
                   || [string match {*.read_data*} [[lindex $flops end] getName]]} {
                incr stop
                set flops [lrange $order $start [expr {$stop - 1}]]
            }
            connect_chain $chain $flops
            puts "scan: chain $chain on $clock, [llength $flops] flops"
            set start $stop
        }
    }
}

proc compare_units {a b} {
    foreach index {0 1} {
        set difference [expr {[lindex $a $index] - [lindex $b $index]}]
        if {$difference != 0} {
            return [expr {$difference < 0 ? -1 : 1}]
        }
    }
    return 0
}

proc connect_chain {chain flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[$flop getId]"]
        }
        set previous [$output getNet]
    }

    # The RTL ties the scan outputs low, so the tie is cut off first.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    remove_unloaded_drivers $tie
    if {[llength [$previous getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm X] connect $previous
    }
    $port connect $previous
}
