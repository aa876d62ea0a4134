# Helicon-GRF scan chain stitching

# Sourced by the placement stage after global placement. Chains 0 to 38 take the flops of clk and chain 39
# those of hclk, so no chain mixes clocks and none needs a lock-up latch.
set block [ord::get_db_block]
set chain_limit 300
set core_chains 39
set fabric_chain 39

# Trace a clock pin back through clock gates and buffers to its port
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getName] in {CLK A}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            error "scan_stitch: cannot trace the clock through [$inst getName]"
        }
        set net $input
    }
    error "scan_stitch: clock trace too deep from [$net getName]"
}

# Sort flops along a serpentine of horizontal bands
proc scan_serpentine {flops band_height} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Collect scan flops by clock, keeping each synchronizer's second stage out of the sort
set domain_flops(clk) {}
set domain_flops(hclk) {}
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[regexp {^(.*_sync)\.q\$} [$inst getName]]} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk hclk}} {
        error "scan_stitch: [$inst getName] is clocked from $root"
    }
    lappend domain_flops($root) $inst
}

# Follow each synchronizer's first stage with its second, so no chain ends on a first stage
proc scan_with_synchronizers {order block} {
    set result {}
    foreach flop $order {
        if {[regexp {^(.*_sync)\.stage(\$.*)$} [$flop getName] -> prefix suffix]} {
            set partner ""
            foreach inst [$block getInsts] {
                if {[string match "${prefix}.q\$*" [$inst getName]]} {
                    set partner $inst
                }
            }
            if {$partner eq ""} {
                error "scan_stitch: no second stage for [$flop getName]"
            }
            lappend result [list $flop $partner]
        } else {
            lappend result [list $flop]
        }
    }
    return $result
}

# Order each domain and cut it into chains of nearly equal length
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {int(10.8 * $dbu)}]
set chains {}
foreach {domain count first} [list clk $core_chains 0 hclk 1 $fabric_chain] {
    set units [scan_with_synchronizers [scan_serpentine $domain_flops($domain) $band_height] $block]
    set total [llength [concat {*}$units]]
    set chain $first
    set members {}
    set placed 0
    foreach unit $units {
        lappend members {*}$unit
        incr placed [llength $unit]
        if {$placed >= round(double($chain - $first + 1) * $total / $count)} {
            lappend chains [list $chain $domain $members]
            incr chain
            set members {}
        }
    }
    if {[llength $members]} {
        lappend chains [list $chain $domain $members]
        incr chain
    }
    if {$chain != $first + $count} {
        error "scan_stitch: $domain gave [expr {$chain - $first}] chains, expected $count"
    }
}

# Remove a constant net and its tie cell or buffer, once nothing else reads it
proc scan_remove_constant {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match BUF* $master]} {
            set source [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            scan_remove_constant $source
        } else {
            error "scan_stitch: [$net getName] is driven by [$driver getName] ($master)"
        }
    }
    odb::dbNet_destroy $net
}

# Connect each chain from its scan_in port to its scan_out port
set report [open $flow_build/reports/3_scan_chains.csv w]
puts $report "chain,clock,position,flop"
foreach entry $chains {
    lassign $entry chain domain members
    if {[llength $members] > $chain_limit} {
        error "scan_stitch: chain $chain has [llength $members] flops, over $chain_limit"
    }

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $net
    }
    set position 0
    foreach flop $members {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        puts $report "$chain,$domain,$position,[$flop getName]"
        incr position
    }

    # Take the constant off the output port and drive the port from the last flop
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output_port getNet]
    $output_port disconnect
    if {$old_net ne "NULL"} {
        scan_remove_constant $old_net
    }
    $output_port connect $net
    puts [format "scan_stitch: chain %2d on %-4s %3d flops, first %s" $chain $domain [llength $members] \
        [[lindex $members 0] getName]]
}
close $report
puts "scan_stitch: [llength $chains] chains, [llength [concat {*}[lmap entry $chains {lindex $entry 2}]]] flops"
