# Helicon-GRF floorplan

source flow/scripts/session.tcl
foreach lef $tech(lefs) {
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design helicon_grf
read_sdc flow/constraints/func.sdc

# Outline from the synthesis at the chosen TAG_SLOTS, and macro row sizes, derived in the floorplan document
set die_width 211.95
set die_height 141.30
set core_margin 1.08
set halo 2.0
set channel 10.0
set pair_gap 4.0

# Create the die, rows and tracks
initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tech(make_tracks)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Record the synthesized standard-cell area, which sets the starting utilization
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
odb::dbDoubleProperty_create $block synth_cell_area $synth_area

# Find the macros by master
set vertex_macros {}
set primitive_macro ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {g_attr\\?\[(\d+)\\?\]} [$inst getName] -> attribute]} {
            error "floorplan: no attribute index in [$inst getName]"
        }
        dict set vertex_macros $attribute $inst
    } elseif {$master eq "fakeram7_256x32"} {
        set primitive_macro $inst
    }
}
if {[dict size $vertex_macros] != 8 || $primitive_macro eq ""} {
    error "floorplan: expected eight fakeram_256x128 and one fakeram7_256x32"
}
set macro_master [[dict get $vertex_macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Place the vertex store as four facing pairs along the north edge.
# Macro k is mirrored so that its pins face east into the channel, and macro k+4 keeps its pins facing west.
set pair_width [expr {2 * $macro_width + $channel}]
set row_left [expr {$core_right - 4 * $pair_width - 3 * $pair_gap}]

# place_macro snaps the origin to the M4 pitch, so round down to keep the row inside the core
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set row_bottom [expr {floor(($core_top - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]

# Place the pairs from the west
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$row_left + $pair * ($pair_width + $pair_gap)}]
    set right [expr {$left + $macro_width + $channel}]
    place_macro -macro_name [[dict get $vertex_macros $pair] getName] \
        -location [list $left $row_bottom] -orientation MY
    place_macro -macro_name [[dict get $vertex_macros [expr {$pair + 4}]] getName] \
        -location [list $right $row_bottom] -orientation R0
    lappend channels [list [expr {$left + $macro_width}] $right]
}

# Place the primitive store upright on the south edge, 20 um in from the east, with its pins facing west.
# Its pins are 24 nm squares on M4, which the router reaches only along M4, so the macro is never turned.
set primitive_master [$primitive_macro getMaster]
set primitive_width [expr {[$primitive_master getWidth] / double($dbu)}]
place_macro -macro_name [$primitive_macro getName] \
    -location [list [expr {$core_right - $primitive_width - 20.0}] $core_bottom] -orientation R0

# Stop on a macro outside the core, off the manufacturing grid or overlapping another
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat [dict values $vertex_macros] [list $primitive_macro]]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$macro getName] overlaps [$other getName]"
        }
    }
}

# Cut rows around the macros to leave keep-out halos, then add taps
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $halo -halo_width_y $halo

# Spread named pins evenly over the tracks of a stretch of one edge
proc spread_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer_object [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $layer_object]
    set width [expr {[$layer_object getWidth] / double($dbu)}]
    if {$edge in {top bottom}} {
        set tracks [$grid getGridX]
        set size [list $width [expr {4 * $width}]]
    } else {
        set tracks [$grid getGridY]
        set size [list [expr {4 * $width}] $width]
    }
    set usable {}
    foreach track $tracks {
        set position [expr {$track / double($dbu)}]
        if {$position >= $from && $position <= $to} {
            lappend usable $position
        }
    }
    set count [llength $names]
    if {$count > [llength $usable]} {
        error "spread_pins: $count pins on $layer between $from and $to, but only [llength $usable] tracks"
    }
    set step [expr {[llength $usable] / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
        set position [lindex $usable [expr {int(($index + 0.5) * $step)}]]
        switch $edge {
            top {set location [list $position [expr {[$die yMax] / double($dbu)}]]}
            bottom {set location [list $position [expr {[$die yMin] / double($dbu)}]]}
            left {set location [list [expr {[$die xMin] / double($dbu)}] $position]}
            right {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Return data above its channel
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [lindex $channels $pair] left right
    spread_pins [bus_bits ret_data [expr {128 * $pair}] [expr {128 * $pair + 127}]] top M5 \
        [expr {$left + 0.5}] [expr {$right - 0.5}]
}

# Setup data on M6 beside the macro row and on M4 beside the band
set row_pins {}
foreach attribute {2 3 6 7} {
    lappend row_pins {*}[bus_bits setup_data [expr {128 * $attribute}] [expr {128 * $attribute + 127}]]
}
set band_pins {setup_valid setup_ready setup_vertex[0] setup_vertex[1] setup_draw_end setup_tile_end}
foreach attribute {0 1 4 5} {
    lappend band_pins {*}[bus_bits setup_data [expr {128 * $attribute}] [expr {128 * $attribute + 127}]]
}
spread_pins [lreverse $row_pins] right M6 [expr {$row_bottom + 0.5}] [expr {$core_top - 0.5}]
spread_pins [lreverse $band_pins] right M4 [expr {$core_bottom + 0.5}] [expr {$row_bottom - 0.5}]

# Place the remaining pins by interface
suppress_message PPL 70
# Keep the dispatch pins above pair 0, west of the M7 corridor. Channel 1 lies in the corridor, with no M7, and its
# M3 and M5 already carry its pair's 404 wires. In run R26 the dispatch pins clustered above macro 5 beside its
# mouth, with their output buffers in it, and the first global route left 134 overflows there.
set_io_pin_constraint -pin_names [get_ports disp_*] -region top:$row_left-[expr {$row_left + $pair_width}]
set_io_pin_constraint -pin_names [get_ports {ret_valid ret_ready ret_beat ret_handle*}] \
    -region top:[expr {$row_left + 2 * $pair_width}]-$core_right
set_io_pin_constraint -pin_names [get_ports axi_*] \
    -region bottom:[expr {$die_width / 4.0}]-[expr {3.0 * $die_width / 4.0}]
set_io_pin_constraint -pin_names [get_ports {ahb_* clk rst_n hclk hresetn scan_*}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Report the starting utilization over the rows left beside the macros and their halos
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
puts [format "floorplan: die %.3f x %.3f um, %.1f um2 of rows, %.1f um2 of cells, starting utilization %.1f%%" \
    $die_width $die_height $row_area $synth_area [expr {100.0 * $synth_area / $row_area}]]
puts "floorplan: vertex row at y = $row_bottom um, channels $channels"

write_db $flow_build/2_1_floorplan.odb
