# Helicon-GRF layer RC sample

set start_time [clock seconds]
source flow/scripts/session.tcl
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Load the flow's table.
# OpenRCX takes wire resistance and capacitance from its rules but via resistance from the database, which this sets.
source $tech(set_rc)

# List the routing layers and the cut layer above each
set routing_layers {}
set cut_above [dict create]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend routing_layers [$layer getName]
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
        dict set cut_above [$layer getName] [$upper getName]
    }
}
set cut_layers [dict values $cut_above]

# Write the via resistance that the extraction will use
set via_table [open $::env(RC_VIAS) w]
puts $via_table "cut,ohm"
foreach cut $cut_layers {
    puts $via_table "$cut,[[[$block getTech] findLayer $cut] getResistance]"
}
close $via_table

# Mark the nets of the clock networks
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

# Walk each routed wire and sum its centre-line length per layer and its vias per cut layer.
# A path, junction or short starts a new run of points, so no length is counted across it.
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set end_op $odb::dbWireDecoder_END_DECODE
set decoder [odb::dbWireDecoder]

set table [open $::env(RC_NETS) w]
puts $table [join [concat net kind pins $routing_layers $cut_layers] ,]
set counts [dict create signal 0 clock 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set length [dict create]
    set vias [dict create]
    set layer_name ""
    set last_point {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $end_op} {
        if {$op in $point_ops} {
            set point [$decoder getPoint]
            if {[llength $last_point]} {
                lassign $point x y
                lassign $last_point last_x last_y
                dict incr length $layer_name [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_point $point
        } elseif {$op in $via_ops} {
            set lower_layer $layer_name
            set layer_name [[$decoder getLayer] getName]
            if {[lsearch $routing_layers $layer_name] < [lsearch $routing_layers $lower_layer]} {
                set lower_layer $layer_name
            }
            dict incr vias [dict get $cut_above $lower_layer]
        } elseif {$op in $path_ops} {
            set layer_name [[$decoder getLayer] getName]
            set last_point {}
        }
    }
    set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    dict incr counts $kind
    set row [list $name $kind [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    foreach layer $routing_layers {
        lappend row [format %.4f [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0) / $dbu}]]
    }
    foreach cut $cut_layers {
        lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    puts $table [join $row ,]
}
close $table
puts "rc_sample: [dict get $counts signal] signal and [dict get $counts clock] clock nets written to $::env(RC_NETS)"

# Extract every routed net with the platform rules.
# This comes after the walk, because extraction drops the router's patches from the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "rc_sample: extracted parasitics written to $::env(RC_SPEF)"
puts "rc_sample: run time [expr {[clock seconds] - $start_time}] s"
