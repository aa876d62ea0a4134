# Helicon-GRF power grid

source flow/scripts/session.tcl
read_db $flow_build/2_2_scan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Find the first channel and the pair pitch from the placed vertex store
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend macro_edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
    }
}
set macro_edges [lsort -real -index 0 $macro_edges]
set channel_left [lindex $macro_edges 0 1]
set pair_pitch [expr {[lindex $macro_edges 2 0] - [lindex $macro_edges 0 0]}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Set the M9 pitch to a ninth of the pair pitch, rounded to the 0.054 um site, and start it in the first
# channel, so that the short rows of every channel hold one VDD and one VSS strap.
# A strap wider than 1.0 um needs 1.0 um to its neighbour, which the 2.646 um half pitch leaves at 1.6 um.
set strap_pitch [expr {round($pair_pitch / 9.0 / 0.054) * 0.054}]
set strap_offset [expr {fmod($channel_left + 2.5 - $core_left, $strap_pitch)}]
set strap_width 1.6
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# Rails on M1 and M2 and straps on M9 over the core
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Stack a single cut from each rail to M9 so that every stack blocks one track on each layer from M3 to M8
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# Lay an M8 strap over every rail of the die, on the rail's own net, and tie it to each M9 strap it crosses.
# The first row is R0, so the VDD rails lie an odd number of rows above the core edge.
# Straps 0.23 um wide on rails 0.27 um apart keep the 0.04 um M8 spacing, and every stack lands in its own strap.
# Each crossing gets one V8 cut at its centre, where the rail's stack puts its own, so that the two coincide.
# Run R11 tied the straps with arrays at a 0.114 um cut pitch, whose cuts stood beside the stacks' and broke
# the 57 nm V8 spacing 30,327 times in the drawn windows.
set mesh_width 0.23
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing [expr {$row_height - $mesh_width}] \
    -pitch [expr {2 * $row_height}] -offset $row_height -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -max_rows 1 -max_columns 1

# Strap the SRAM supply pins on M4 to the mesh through vertical M5 straps.
# The primitive store has twice the straps of a vertex macro for its width, since it lies outside the corridor.
set sram_halo 1.0
define_pdn_grid -name vertex -macro -cells fakeram_256x128 -orient {R0 R180 MX MY} \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid vertex -layer M5 -width 0.12 -spacing 1.08 -pitch 4.32 -offset 1.0
add_pdn_connect -grid vertex -layers {M4 M5}
add_pdn_connect -grid vertex -layers {M5 M8} -max_rows 1 -max_columns 1

define_pdn_grid -name primitive -macro -cells fakeram7_256x32 -orient {R0 R180 MX MY} \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid primitive -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid primitive -layers {M4 M5}
add_pdn_connect -grid primitive -layers {M5 M8} -max_rows 1 -max_columns 1

# Block M7 over the macros while the grid is built, except at every ninth pair of mesh straps.
# pdngen puts no stack under a routing obstruction, so the M5 to M8 stacks over a macro stay 4.86 um apart
# on each net and block no more M6 and M7 tracks than the former 4.8 um macro straps did.
set m7 [[ord::get_db_tech] findLayer M7]
set stack_pitch [expr {18 * $row_height}]
set window [expr {$mesh_width / 2.0 + 0.1}]
set build_blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {round([$box xMin] - $sram_halo * $dbu)}]
    set right [expr {round([$box xMax] + $sram_halo * $dbu)}]
    set bottom [expr {[$box yMin] / double($dbu) - $sram_halo}]
    set top [expr {[$box yMax] / double($dbu) + $sram_halo}]
    set vdd_strap [expr {$core_bottom + $row_height + floor(($bottom - $core_bottom) / $stack_pitch) * $stack_pitch}]
    set from $bottom
    while {$from < $top} {
        set to [expr {min($vdd_strap - $window, $top)}]
        if {$to > $from} {
            lappend build_blocks [odb::dbObstruction_create $block $m7 $left [expr {round($from * $dbu)}] \
                $right [expr {round($to * $dbu)}]]
        }
        set from [expr {max($from, $vdd_strap + $row_height + $window)}]
        set vdd_strap [expr {$vdd_strap + $stack_pitch}]
    }
}

# Build the grid and lift the blocks
pdngen
foreach obstruction $build_blocks {
    odb::dbObstruction_destroy $obstruction
}
puts "grid: M9 straps $strap_width um wide at a pitch of $strap_pitch um from $strap_offset um"
puts [format "grid: M8 straps %.2f um wide on every rail, SRAM stacks every %.2f um" $mesh_width $stack_pitch]

# Reserve M7 over the full height in the middle of the die for the L2 return bus.
# The corridor is added after pdngen, which puts no stack under a routing obstruction, and it is widened
# until its free tracks, those that no stack touches, make up one third of the M7 tracks of the die.
set m7_tracks {}
foreach track [[$block findTrackGrid $m7] getGridX] {
    lappend m7_tracks [expr {$track / double($dbu)}]
}
set m7_keepout [expr {([$m7 getWidth] / 2.0 + [$m7 getSpacing]) / $dbu}]

# Collect the x extent of every supply via that lands on M7
set stack_edges {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
                set via [$wire getBlockVia]
            }
            if {$m7 in [list [$via getBottomLayer] [$via getTopLayer]]} {
                lappend stack_edges [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
            }
        }
    }
}
set stack_edges [lsort -unique $stack_edges]

# Widen the corridor about the die centre until enough of its tracks are free
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set needed [expr {int(ceil([llength $m7_tracks] / 3.0))}]
set half_width [expr {$die_width / 6.0}]
while 1 {
    set corridor_left [expr {$die_width / 2.0 - $half_width}]
    set corridor_right [expr {$die_width / 2.0 + $half_width}]
    set free 0
    foreach track $m7_tracks {
        if {$track < $corridor_left || $track > $corridor_right} {
            continue
        }
        set blocked 0
        foreach edges $stack_edges {
            if {$track > [lindex $edges 0] - $m7_keepout && $track < [lindex $edges 1] + $m7_keepout} {
                set blocked 1
                break
            }
        }
        incr free [expr {!$blocked}]
    }
    if {$free >= $needed} {
        break
    }
    set half_width [expr {$half_width + ($needed - $free) * [$m7 getPitch] / 2.0 / $dbu}]
}
odb::dbObstruction_create $block $m7 [expr {round($corridor_left * $dbu)}] [$die yMin] \
    [expr {round($corridor_right * $dbu)}] [$die yMax]
puts [format "grid: M7 corridor %.3f to %.3f um, %d free tracks of %d needed" $corridor_left $corridor_right $free $needed]

# Stop on any supply shape or cell left unconnected
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/2_floorplan.odb
