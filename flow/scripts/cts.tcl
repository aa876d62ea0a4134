# Helicon-GRF clock tree

set stage_start [clock seconds]
source flow/scripts/session.tcl
read_db $flow_build/3_place.odb
read_sdc flow/constraints/func.sdc
source $tech(set_rc)
set_dont_use $tech(dont_use)
set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir

# Estimate clock wires on M5, which has about a third of the platform's default resistance
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so the tree builder puts them on no macro tree of their own.
# They are hung on the nearest leaf of the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts: macro [$inst getName] has no connected clock pin"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"
if {[llength $sram_clock_pins] != 9} {
    error "cts: expected 9 SRAM clock pins"
}

# Build the trees of clk and hclk.
# No non-default rule is applied, because with one the later repair_timing can stop on ODB-0445.
# Leaf clusters are held to 40 um across and 20 sinks. Without the limit, leaves in the channels between
# the vertex macros spanned up to 112 um and their clock pins reached 197 ps of slew at the slow corner.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tech(clock_buffers) -apply_ndr none \
    -sink_clustering_enable -sink_clustering_max_diameter 40 -sink_clustering_size 20

# Put a buffer of its own beside each clock port, driving the port's loads, so that the port's driving cell
# sees one short wire. In run R11 the clk port drove the root buffers of both trees over 49 fF, and their
# inputs saw 465 ps of slew at the slow corner against the limit of 320.
set dbu [$block getDbUnitsPerMicron]
foreach port_name {clk hclk} {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "clkbuf_port_$port_name"]
    set buffered_net [odb::dbNet_create $block "clknet_port_$port_name"]
    $buffered_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s drives %d loads through its own buffer at (%.1f, %.1f)" $port_name [llength $loads] \
        [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
}

# Hang each SRAM on the nearest leaf net of the register tree of clk
set leaf_drivers {}
foreach net [$block getNets] {
    if {![regexp {^clknet_.*_clk(_regs)?$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_drivers [[$net getFirstOutput] getInst]
            break
        }
    }
}
puts "cts: [llength $leaf_drivers] leaf buffers on the register tree of clk"
if {![llength $leaf_drivers]} {
    error "cts: no leaf buffer found on the register tree of clk"
}
# Give each SRAM a buffer of its own beside its clock pin, fed from the net above its nearest leaf buffer,
# so that it is clocked near the leaves' own arrival and not through up to 50 um of leaf wire.
set sram_levels_up 0
set sram_index 0
foreach iterm $sram_clock_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set parent_net ""
    set upper $nearest
    for {set level 0} {$level <= $sram_levels_up} {incr level} {
        foreach input [$upper getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set parent_net [$input getNet]
            }
        }
        set driver [$parent_net getFirstOutput]
        if {$driver eq "NULL" || $level == $sram_levels_up} break
        set upper [$driver getInst]
    }
    if {$parent_net eq ""} {
        error "cts: leaf buffer [$nearest getName] has no input net"
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$sram_index"]
    set sram_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
    $sram_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $parent_net
        } elseif {[$pin isOutputSignal]} {
            $pin connect $sram_net
        }
    }
    $iterm connect $sram_net
    $buffer setLocation [expr {$pin_x - 200}] [expr {$pin_y - 135}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk on its own buffer from %s, whose leaf buffer is %.1f um away" [[$iterm getInst] getName] \
        [$parent_net getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
    incr sram_index
}

# Legalize the clock buffers
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Move each clock buffer with three loads or more that stands over 20 um from the centre of its loads beside the
# load nearest that centre, and legalize again. The tree builder puts such a buffer at a branching point of its H-tree, which
# for the registers in the north-west channels lay 80 um south of its loads and clocked them 85 ps after the mean.
# Buffers of two loads are the H-tree's own branch points, and a buffer driven by a clock gate or a port keeps
# its short wire to the driver, so both stay where they are.
set dbu [$block getDbUnitsPerMicron]
set moved_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output ""
    set driver ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
        }
    }
    if {$output eq "" || $output eq "NULL"} continue
    if {$driver eq "" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y]
        }
    }
    if {[llength $loads] < 3} continue
    lassign [$inst getLocation] buffer_x buffer_y
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set nearest_load ""
    foreach load $loads {
        lassign $load x y
        set to_centre [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest_load eq "" || $to_centre < $nearest_load} {
            set nearest_load $to_centre
            set target $load
        }
    }
    set off_centre [expr {abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y)}]
    if {$off_centre > 20 * $dbu} {
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
        incr moved_buffers
        puts [format "cts: %s moved from %.1f um off the centre of its loads" [$inst getName] [expr {$off_centre / double($dbu)}]]
    }
}
puts "cts: $moved_buffers clock buffers moved beside their loads"
detailed_placement

# Balance the clock gates of clk with the free registers. The tree builder puts the 128 clock gates on a tree
# of their own and balances it against the registers' tree by a chain of delay buffers, sized from an estimate
# of the gates' insertion delay: in run R12 the gates' clock pins spread from 280 to 383 ps at the slow corner
# and their registers from 359 to 499 ps, against 376 to 431 ps for the free registers. Here the chain is first
# shortened by as much as the gated registers are late on average. Then the mean latency of each gate's
# registers is measured against the mean of the free registers, and a gate whose registers are early by more
# than half a delay stage gets as many delay buffers before its clock pin as cover the difference; a second
# pass adds one where the first fell short. Before that, a gate whose registers are late is tapped one level
# higher in the tree, in up to three rounds (retap_late_gates); one still late is reported.
source flow/scripts/clock_gates.tcl
place_gate_enables $block cts
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
trim_register_delay $block clknet_port_clk
foreach round {1 2 3} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    if {![retap_late_gates $block $round]} break
}
foreach pass {1 2} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    balance_clock_gates $block $pass
    detailed_placement
}

# Clock the registers that input ports reach short of the guard band later, where they are early and what they
# launch has the slack (useful_skew.tcl)
source flow/tables/guard_bands.tcl
source flow/scripts/useful_skew.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
delay_port_captures $block $guard_band(cts)
detailed_placement
trim_port_capture_delays $block

# Order each scan chain by clock leaf, so that the shift paths need fewer hold buffers (scan_reorder.tcl)
source flow/scripts/scan_reorder.tcl
reorder_scan_chains $block $report_dir/3_scan_chains.csv $report_dir/4_scan_chains.csv

# Read the constraints again, so clocks are propagated and port budgets count from the mean arrival.
# The mean is taken when the constraints are read, so the wires are estimated on the legalized tree first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

# Repair setup to the stage's guard band, then hold with a small margin.
# The scan enable is released for hold repair, so that the shift paths along the chains are repaired too.
source flow/tables/guard_bands.tcl
repair_timing -setup -setup_margin $guard_band(cts) -max_iterations 1000
# Keep hold buffers off the setup_ready port's distribution during the hold repair (hold_guard.tcl)
source flow/scripts/hold_guard.tcl
guard_setup_ready $block cts 1
set cells_before_hold [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
guard_setup_ready $block cts 0
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "cts: $hold_buffers hold buffers added"

# Legalize, with a search reach of 80 um across and 100 um along the macros.
# Hold buffers at the SRAM pins crowd the channels between the macros of a pair, and the
# default reach of 27 um does not get the last of them out past a macro (DPL-0036).
detailed_placement -max_displacement {80 100}

# Repair the setup that legalization lost, and legalize the few cells that this moves
estimate_parasitics -placement
repair_timing -setup -setup_margin $guard_band(cts) -max_iterations 300
detailed_placement -max_displacement {80 100}
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new cells and stop on any left open
connect_supplies cts

write_db $flow_build/4_cts.odb

# Report timing with propagated clocks, setup at the slow corner and hold at the fast corner.
# The constraints are read once more, so the port budgets are those that a new session reads from this database.
estimate_parasitics -placement
read_sdc flow/constraints/func.sdc
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/4_cts_hold.rpt
puts "cts: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ps at the slow corner"
puts "cts: setup TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]] ps at the slow corner"
puts "cts: hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]] ps at the fast corner"

# Report skew and latency for each clock.
# Skew is reported for both clocks at once, because report_clock_skew -clocks fails in this OpenROAD
# (it reads a variable that it never sets).
set clock_report $report_dir/4_cts_clocks.rpt
report_clock_skew -setup -scenes slow -digits 1 > $clock_report
report_clock_skew -hold -scenes fast -digits 1 >> $clock_report
foreach clock_name {clk hclk} {
    foreach corner {slow fast} {
        report_clock_latency -clocks $clock_name -scenes $corner -digits 1 >> $clock_report
    }
}
# Report the worst slew at the clock gates' clock pins, which the tapping rounds load
set worst_gate_slew 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    if {$slew > $worst_gate_slew} { set worst_gate_slew $slew }
}
puts [format "cts: worst clock gate clock pin slew %.1f ps, estimated" $worst_gate_slew]
report_design_area
puts "cts: run time [expr {[clock seconds] - $stage_start}] s"
