# Helicon-GRF IR-drop feed points

# Prints the [power] sources for the sign-off configuration: one point for each rail under each bump,
# on the nearest M9 strap of that rail. Bumps are on a 40 um pitch about the die centre.
source flow/scripts/session.tcl
read_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pitch 40.0

# List the bump sites inside the die
set bumps {}
foreach column {-2 -1 0 1 2} {
    foreach row {-1 0 1} {
        lappend bumps [list [expr {$centre_x + $column * $pitch}] [expr {$centre_y + $row * $pitch}]]
    }
}

# Find the nearest M9 strap of each rail under each bump
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    if {![llength $straps]} {
        error "power_sources: $rail has no M9 strap"
    }
    set points {}
    foreach bump $bumps {
        lassign $bump x y
        set best ""
        foreach strap $straps {
            lassign $strap strap_x low high
            if {$y < $low || $y > $high} continue
            if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
                set best $strap_x
            }
        }
        if {$best eq ""} {
            error "power_sources: no $rail strap under the bump at $x, $y"
        }
        lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
    puts "sources.$rail = \[[join $points {, }]\]"
}
