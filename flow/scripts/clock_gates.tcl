# Clock gate balancing for the clock tree stage
#
# Sourced by cts.tcl. balance_clock_gates measures, at the slow corner on the current parasitics, the mean
# clock latency of the registers behind each clock gate of clk against the mean of the registers behind no
# gate, and puts delay buffers before the clock pin of each gate whose registers are early.

# Delay stage: one buffer of the clock list, about 20 ps at the slow corner into a gate's clock pin (run R12's
# two stages before assembly's gates added about 40 ps)
set clock_gate_delay_cell BUFx4_ASAP7_75t_L
set clock_gate_delay_step_ps 20.0

# The clock gate that drives a register's clock pin through clock buffers only, or ""
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} { return $inst }
        if {![string match BUF* $master_name]} { return "" }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
        }
    }
    return ""
}

# Slow-corner clock latency in ps of the registers behind each clock gate of clk, as a dictionary from the gate's
# name to the list of its registers' latencies, and the mean of the registers behind no gate
proc clock_gate_latencies {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $pins]} { error "cts: clk reaches no register through a propagated tree" }
    set free {}
    set by_gate {}
    dict for {pin corners} $pins {
        if {![dict exists $corners slow]} { error "cts: no slow-corner latency at [sta::get_full_name $pin]" }
        set latency [expr {1e12 * [dict get $corners slow]}]
        set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
        if {$gate eq ""} {
            lappend free $latency
        } else {
            dict lappend by_gate [$gate getName] $latency
        }
    }
    if {![llength $free]} { error "cts: clk reaches no register behind no clock gate" }
    return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] $by_gate]
}

# Slow-corner clock arrival in ps at a pin given by name, or "" where no clock arrives
proc clock_arrival_ps {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk slow]} { return "" }
    return [expr {1e12 * [dict get $times clk slow]}]
}

# The net that feeds the clock buffer driving a net, or NULL at the top of the tree: a net with a port, or one
# that a clock port's own buffer drives, is never tapped
proc clock_parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getBTerms]]} { return NULL }
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || [string match clkbuf_port_* [[$parent_driver getInst] getName]]} { return NULL }
    return $parent
}

# Tap each clock gate of clk whose registers are late by more than half a delay stage one level higher in the
# tree: its clock pin is moved from its net to the net that feeds that net's buffer. The tree builder balances the
# gates as sinks, behind chains of delay buffers, and the registers behind a gate come out later by the gate's own
# delay and its branch below: in run R15 those of 8 of assembly's 16 output gates were 48 to 68 ps after the free
# registers' mean, which put 385 port registers beyond the window. A gate that comes out early is delayed by
# balance_clock_gates afterwards. One level a round: a trial that moved each gate at once to the net whose nearest
# load arrived early enough put 110 gates on the tree's top nets in its second round, whose added wire then made
# gates up to 179 ps late.
# A gate is tapped only onto a net with fewer than retap_net_loads loads, the latest gates first. In runs R19 and
# R20 three rounds put 36 of the tag's gates on the output of a delay buffer ahead of the gate tree, spread over
# 57 x 31 um, and their clock pins reached 385 to 405 ps of slew at the slow corner after routing, against the
# limit of 320. A trial that also kept each gate within 20 um of a pin of the net (R21) left assembly's output
# gates 10 and 11 untapped, and their registers 62 ps after the mean at the tree stage.
set retap_net_loads 16

proc retap_late_gates {block round} {
    global clock_gate_delay_step_ps retap_net_loads
    lassign [clock_gate_latencies] free_mean by_gate
    set retapped 0
    set stuck {}
    set crowded {}
    set late_gates {}
    dict for {gate_name latencies} $by_gate {
        set late [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $free_mean}]
        if {$late > $clock_gate_delay_step_ps / 2} { lappend late_gates [list $gate_name $late] }
    }
    foreach entry [lsort -real -decreasing -index 1 $late_gates] {
        lassign $entry gate_name late
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        set parent [clock_parent_net [$clock_pin getNet]]
        if {$parent eq "NULL"} {
            lappend stuck [format "%s %+.1f" $gate_name $late]
            continue
        }
        if {[llength [$parent getITerms]] > $retap_net_loads} {
            lappend crowded [format "%s %+.1f" $gate_name $late]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        incr retapped
    }
    puts [format "cts: gate tapping round %d: free registers' mean %.1f ps at the slow corner; %d gates tapped one level higher" \
        $round $free_mean $retapped]
    foreach entry $stuck { puts "cts: gate tapping round $round: late, with no higher level to tap, by ps: $entry" }
    foreach entry $crowded { puts "cts: gate tapping round $round: late, with the level above full, by ps: $entry" }
    return $retapped
}

proc balance_clock_gates {block pass} {
    global clock_gate_delay_cell clock_gate_delay_step_ps
    lassign [clock_gate_latencies] free_mean by_gate
    set delayed 0
    set buffers 0
    set late {}
    dict for {gate_name latencies} $by_gate {
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set early [expr {$free_mean - $mean}]
        if {$early < -$clock_gate_delay_step_ps / 2} { lappend late [format "%s %+.1f" $gate_name [expr {-$early}]] }
        set stages [expr {int(floor($early / $clock_gate_delay_step_ps + 0.5))}]
        if {$stages < 1} continue
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        set previous [$clock_pin getNet]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer_name "clkbuf_gate_p${pass}_${delayed}_$stage"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_delay_cell] $buffer_name]
            set net [odb::dbNet_create $block "clknet_gate_p${pass}_${delayed}_$stage"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
            set previous $net
            incr buffers
        }
        $clock_pin disconnect
        $clock_pin connect $previous
        incr delayed
    }
    global_connect
    puts [format "cts: gate balancing pass %d: free registers' mean %.1f ps at the slow corner; %d of %d gates delayed by %d buffers" \
        $pass $free_mean $delayed [dict size $by_gate] $buffers]
    foreach entry $late { puts "cts: gate balancing pass $pass: registers late by ps: $entry" }
}

# Mean slow-corner latency in ps of the registers behind no clock gate and of those behind one
proc clock_group_means {} {
    lassign [::clock_arrival::measure clk] name pins means
    set sums {free 0.0 gated 0.0}
    set counts {free 0 gated 0}
    dict for {pin corners} $pins {
        set group [expr {[clock_gate_of [sta::sta_to_db_pin $pin]] eq "" ? "free" : "gated"}]
        dict set sums $group [expr {[dict get $sums $group] + 1e12 * [dict get $corners slow]}]
        dict incr counts $group
    }
    if {![dict get $counts free] || ![dict get $counts gated]} { error "cts: clk has no free or no gated registers" }
    return [list [expr {[dict get $sums free] / [dict get $counts free]}] [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}

# Shorten the tree builder's chain of delay buffers ahead of the register tree of clk by as much as the gated
# registers are late. The builder puts the chain between the clock port's buffer and the register tree to
# match the gates' tree, whose insertion delay it overestimates: in the first trial of this stage on run R12's
# placement, 12 BUFx12f stood in the chain and the gated registers came out 20 to 30 ps after the free ones.
# The chain's buffers are taken out from the port side, as many as bring the free registers' mean nearest to
# the gated registers' mean, judged by the arrival at each buffer's output.
proc trim_register_delay {block port_net_name} {
    lassign [clock_group_means] free_mean gated_mean
    set late [expr {$gated_mean - $free_mean}]
    puts [format "cts: free registers' mean %.1f ps, gated registers' mean %.1f ps at the slow corner" $free_mean $gated_mean]
    set net [$block findNet $port_net_name]
    set chain {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    puts "cts: [llength $chain] delay buffers ahead of the register tree: [lmap inst $chain {$inst getName}]"
    if {$late <= 0 || ![llength $chain]} { return 0 }
    # Arrival at the chain's input and at each buffer's output, at the slow corner
    set arrivals {}
    foreach pin [concat [list "[[lindex $chain 0] getName]/A"] [lmap inst $chain {expr {"[$inst getName]/Y"}}]] {
        set arrival [clock_arrival_ps $pin]
        if {$arrival eq ""} { error "cts: no slow-corner clock arrival at $pin" }
        lappend arrivals $arrival
    }
    puts "cts: slow-corner arrival at the chain's input and after each buffer: [lmap time $arrivals {format %.1f $time}] ps"
    set best 0
    set best_error $late
    for {set count 1} {$count <= [llength $chain]} {incr count} {
        set saved [expr {[lindex $arrivals $count] - [lindex $arrivals 0]}]
        if {abs($late - $saved) < $best_error} {
            set best $count
            set best_error [expr {abs($late - $saved)}]
        }
    }
    if {!$best} { return 0 }
    # Feed the loads of the last removed buffer's output from the chain's input net, and delete the removed buffers
    set input_net [[[lindex $chain 0] findITerm A] getNet]
    set output_net [[[lindex $chain [expr {$best - 1}]] findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    foreach inst [lrange $chain 0 [expr {$best - 1}]] {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
    }
    puts [format "cts: %d delay buffers taken out ahead of the register tree, %.1f ps of the %.1f ps by which the gated registers were late" \
        $best [expr {[lindex $arrivals $best] - [lindex $arrivals 0]}] $late]
    return $best
}

# Put the enable logic of each of assembly's 16 output clock gates beside the gate: the cell that drives the enable,
# and the buffers and inverters ahead of it up to the cell that setup_ready selects. The placement stage does this
# too, but the tree builder then moves the clock gates: in run R14 it moved 122 of the 128 gates, assembly's by up
# to 114 um, and left an AOI21x1 driving 22 fF into the enable of the gate it had moved furthest (-23 ps).
proc place_gate_enables {block stage} {
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match "u_assembly.g_setup*u_gate.u_icg" [$gate getName]]} continue
        set net [[$gate findITerm ENA] getNet]
        for {set level 0} {$level < 3} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "$stage: the enable of [$gate getName] has no driver"
            }
            set cell [$driver getInst]
            $cell setLocation {*}[$gate getLocation]
            $cell setPlacementStatus PLACED
            incr moved
            if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
            set net [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        }
    }
    puts "$stage: $moved enable cells of assembly's output clock gates put beside their gates"
}
