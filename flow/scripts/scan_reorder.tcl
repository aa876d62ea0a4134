# Helicon-GRF scan chain order by clock leaf
#
# Sourced by the clock tree stage once the tree is built and balanced, before timing repair. The placement stage
# stitches each chain along a serpentine of the placed flops (scan_stitch.tcl), so chain neighbours often sit on
# different leaves of the tree, and the shift path between them needs hold buffers: in run R17, 2,484 of the tree
# stage's 3,163 hold buffers stood on scan paths. reorder_scan_chains keeps each chain's members, its first and its
# last unit, and orders the units between by leaf: the leaves in the order in which the serpentine first reaches
# them, and each leaf's units in serpentine order. A synchronizer's first stage stays followed by its second, so
# no chain ends on a first stage. Repair buffers that the reorder leaves without a load are removed.
#
# A chain's first flop is a port register for sign-off's window, since scan_in reaches it. Where the stitch made a
# flop behind a clock gate the head, the nearest flop of the chain that no gate clocks takes its place: in run R22
# the head of chain 11 sat behind a late tag gate and came out 70.7 ps after the mean at SS, against 55.55 ps.

# The net that clocks a flop's clock pin, which after the tree is its leaf net
proc scan_leaf_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_reorder: [$flop getName] has an unconnected clock pin"
    }
    return [$net getName]
}

# Whether a clock gate lies between the clock root and a flop's clock pin
proc scan_gated {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# The index of the unit to head a chain: the first unit if no gate clocks it, else the nearest single flop that no
# gate clocks, or the first unit where the chain has none
proc scan_head_unit {units} {
    set head [lindex $units 0 0]
    if {![scan_gated $head]} {
        return 0
    }
    lassign [$head getLocation] head_x head_y
    set best 0
    set best_distance {}
    for {set index 1} {$index < [llength $units] - 1} {incr index} {
        set unit [lindex $units $index]
        if {[llength $unit] != 1 || [scan_gated [lindex $unit 0]]} continue
        lassign [[lindex $unit 0] getLocation] x y
        set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# Remove a buffer whose output drives nothing, and the buffers before it that this leaves without a load
proc scan_remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} return
    set source [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_buffers_removed
    scan_remove_unloaded $source
}

proc reorder_scan_chains {block chain_file out_file} {
    set ::scan_buffers_removed 0
    set stream [open $chain_file]
    set header [gets $stream]
    if {$header ne "chain,clock,position,flop"} {
        error "scan_reorder: $chain_file does not start with the chain header"
    }
    set chains {}
    while {[gets $stream line] >= 0} {
        if {$line eq ""} continue
        lassign [split $line ,] chain clock position name
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "scan_reorder: chain $chain lists $name, which is not in the database"
        }
        dict lappend chains $chain [list $clock $position $flop]
    }
    close $stream

    set report [open $out_file w]
    puts $report "chain,clock,position,flop"
    set moved 0
    set heads_moved 0
    set before_breaks 0
    set after_breaks 0
    dict for {chain entries} $chains {
        set entries [lsort -integer -index 1 $entries]
        set clock [lindex $entries 0 0]
        set flops [lmap entry $entries {lindex $entry 2}]
        # Units: a synchronizer's first stage with its second, every other flop alone
        set units {}
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set flop [lindex $flops $index]
            if {[regexp {_sync\.stage\$} [$flop getName]] && $index + 1 < [llength $flops]} {
                lappend units [list $flop [lindex $flops [incr index]]]
            } else {
                lappend units [list $flop]
            }
        }
        if {[llength $units] < 4} {
            set order $units
        } else {
            # Head the chain with a flop that no gate clocks, fed from the old head's scan input net
            set head_index [scan_head_unit $units]
            if {$head_index != 0} {
                set new_head [lindex $units $head_index 0]
                set head_net [[[lindex $flops 0] findITerm SI] getNet]
                set new_head_input [$new_head findITerm SI]
                set new_head_old [$new_head_input getNet]
                $new_head_input disconnect
                $new_head_input connect $head_net
                scan_remove_unloaded $new_head_old
                set units [list [lindex $units $head_index] {*}[lreplace $units $head_index $head_index]]
                incr heads_moved
                incr moved
            }
            set leaves {}
            foreach unit [lrange $units 1 end-1] {
                dict lappend leaves [scan_leaf_of [lindex $unit 0]] $unit
            }
            set order [list [lindex $units 0]]
            dict for {leaf members} $leaves {
                lappend order {*}$members
            }
            lappend order [lindex $units end]
        }
        set new_flops [concat {*}$order]
        if {[llength $new_flops] != [llength $flops]} {
            error "scan_reorder: chain $chain has [llength $new_flops] flops after the reorder, [llength $flops] before"
        }
        # Count the leaf changes along the chain before and after
        for {set index 1} {$index < [llength $flops]} {incr index} {
            if {[scan_leaf_of [lindex $flops $index]] ne [scan_leaf_of [lindex $flops [expr {$index - 1}]]]} {
                incr before_breaks
            }
            if {[scan_leaf_of [lindex $new_flops $index]] ne [scan_leaf_of [lindex $new_flops [expr {$index - 1}]]]} {
                incr after_breaks
            }
        }
        # Stitch the scan inputs from the second flop on to the output of the flop before
        for {set index 1} {$index < [llength $new_flops]} {incr index} {
            set flop [lindex $new_flops $index]
            set previous [lindex $new_flops [expr {$index - 1}]]
            set target [[$previous findITerm QN] getNet]
            if {$target eq "NULL"} {
                error "scan_reorder: [$previous getName] has no output net"
            }
            set scan_input [$flop findITerm SI]
            set old [$scan_input getNet]
            if {$old ne $target} {
                $scan_input disconnect
                $scan_input connect $target
                scan_remove_unloaded $old
                incr moved
            }
        }
        set position 0
        foreach flop $new_flops {
            puts $report "$chain,$clock,$position,[$flop getName]"
            incr position
        }
    }
    close $report
    puts "scan_reorder: [dict size $chains] chains, $heads_moved heads behind a clock gate replaced, $moved scan inputs\
        moved, leaf changes along the chains $before_breaks before and $after_breaks after, $::scan_buffers_removed repair\
        buffers left without a load removed"
}
