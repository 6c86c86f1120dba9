source flow/fcrx/setup.tcl
source flow/lib/scan.tcl
set_thread_count 8

read_libraries
read_verilog $flow_dir/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA AFTER SCAN REPLACEMENT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The keep-out counts only where it overlaps the core.
lassign $core_margin margin_x margin_y
set keepout_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_core}]
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    set die_width [expr {ceil($core_width / 0.48) * 0.48 + 2 * $margin_x}]
    set die_height [expr {ceil($core_width / $aspect_ratio / 3.78) * 3.78 + 2 * $margin_y}]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set fill [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_core)}]
puts [format "outline: die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100 * $fill}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
# The kit's own pitches on Metal1 to Metal5 miss the cell pins. Tracks on the site width
# and on a ninth of the row height line up with them.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# MACRO ARRAY
# Strips have their pins on the south edge at R0. Rows 0 and 2 face north (MX, R180),
# rows 1 and 3 face south (R0, MY), so each pair of rows shares one channel. The east
# column is flipped left to right so that the high data bits sit next to the centre.
set owner_master [$db findMaster $owner_macro]
set macro_width [expr {double([$owner_master getWidth]) / $dbu}]
set macro_height [expr {double([$owner_master getHeight]) / $dbu}]

set free_width [expr {$core_x1 - $core_x0 - 2 * $macro_width - $column_channel}]
set free_height [expr {$core_y1 - $core_y0 - 4 * $macro_height - $frame_channel - $row_gap - $owner_channel}]
set column_x(0) [expr {$core_x0 + round($west_share * $free_width / 0.48) * 0.48}]
set column_x(1) [expr {$column_x(0) + $macro_width + $column_channel}]
set row_y(0) [expr {$core_y0 + round($south_share * $free_height / 3.78) * 3.78}]
set row_y(1) [expr {$row_y(0) + $macro_height + $frame_channel}]
set row_y(2) [expr {$row_y(1) + $macro_height + $row_gap}]
set row_y(3) [expr {$row_y(2) + $macro_height + $owner_channel}]
set facing {0 {MX R180} 1 {R0 MY} 2 {MX R180} 3 {R0 MY}}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_frame\\?\[(\d+)\\?\]\.u_bank\.u_macro$} $name -> bank]} {
        set row [expr {$bank / 2}]
    } elseif {[regexp {^g_owner\\?\[(\d+)\\?\]\.u_way\.u_macro$} $name -> way]} {
        set row [expr {2 + $way / 2}]
        set bank $way
    } else {
        continue
    }
    set column [expr {$bank % 2}]
    place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
        -orientation [lindex [dict get $facing $row] $column]
}

# The descriptor RAM stays unrotated so its supply pins run north to south under the
# Metal5 straps. It faces north, into the east end of the frame-store channel.
set descriptor_x [expr {$column_x(1) + $macro_width + $descriptor_gap}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $descriptor_macro} {
        place_macro -macro_name [$inst getName] -location [list $descriptor_x $row_y(0)] -orientation MX
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every macro must lie inside the core, clear of the keep-out and of the other macros.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMax] > ($die_width - $keepout_size) * $dbu && [$box yMax] > ($die_height - $keepout_size) * $dbu} {
        error "floorplan: [$inst getName] reaches into the keep-out"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# KEEP-OUT
# The monitor corner takes no cells, pins or wires on any layer.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
    }
}

# CHANNEL BLOCKAGES
# The slot between bank 1 and the descriptor RAM is too narrow for useful logic.
# The column channel beside the strips stays soft, so the placer keeps its tracks for
# the wires between the columns and fills it only when it must.
proc blockage {x0 y0 x1 y1 {soft 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} {
        $box setSoft
    }
}
blockage [expr {$column_x(1) + $macro_width}] $row_y(0) $descriptor_x [expr {$row_y(0) + $macro_height}]
set channel_x0 [expr {$column_x(0) + $macro_width}]
set channel_x1 $column_x(1)
blockage $channel_x0 $row_y(0) $channel_x1 [expr {$row_y(0) + $macro_height}] 1
blockage $channel_x0 $row_y(1) $channel_x1 [expr {$row_y(2) + $macro_height}] 1
blockage $channel_x0 $row_y(3) $channel_x1 [expr {$row_y(3) + $macro_height}] 1

# PINS
# Each interface is kept together in the order of its bus bits. MAC ports enter on the
# west edge, the fabric stream leaves on the east edge beside the frame-store channel, and the
# register port, clocks, resets and scan sit on the south edge with clk_core at its centre.
proc port_list {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}
proc pin_group {edge from to patterns} {
    set names [port_list $patterns]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
    set_io_pin_constraint -pin_names $names -group -order
}
set mac_port {valid data* keep* sof* eof* crc_ok}
pin_group left [expr {0.18 * $die_height}] [expr {0.46 * $die_height}] [lmap field $mac_port { string cat mac0_ $field }]
pin_group left [expr {0.48 * $die_height}] [expr {0.52 * $die_height}] {clk_mac rst_mac_n}
pin_group left [expr {0.54 * $die_height}] [expr {0.82 * $die_height}] [lmap field $mac_port { string cat mac1_ $field }]
pin_group right [expr {$row_y(0) + $macro_height / 2}] [expr {$row_y(1) + $macro_height / 2}] \
    {fab_valid fab_ready fab_data* fab_keep* fab_first fab_last fab_queue* fab_marker fab_error*}
pin_group bottom [expr {0.15 * $die_width}] [expr {0.40 * $die_width}] \
    {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_error}
pin_group bottom [expr {0.42 * $die_width}] [expr {0.46 * $die_width}] {clk_reg rst_reg_n}
pin_group bottom [expr {0.49 * $die_width}] [expr {0.51 * $die_width}] {clk_core rst_core_n}
pin_group bottom [expr {0.55 * $die_width}] [expr {0.75 * $die_width}] {test_mode scan_en scan_in* scan_out*}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude right:[expr {$die_height - $keepout_size}]-$die_height \
    -exclude top:* -min_distance 4 -min_distance_in_tracks

# A grade that drops into the block's place takes every signal pin from a list.
if {[info exists pin_placement]} {
    source $pin_placement
}

# SCAN FLOPS
replace_scan_flops $scan_twins scan_en

# POWER GRID
source flow/fcrx/pdn.tcl

save_stage 2_floorplan
