# Useful skew for the registers that input ports reach
#
# Sourced by cts.tcl. A register whose setup slack from an input port of clk is under the stage's guard band, and
# whose clock arrives before the mean register latency, gets delay buffers before its clock pin: the input port's
# budget counts from the mean, so an early register loses that much of it. In run R18 the disp_ready port reached
# dispatch's held registers through 13 cells and 150 um; those registers sat next to the clock port and were the
# earliest on the tree (403.9 ps against a mean of 425.2 at this stage, about 58 ps early after routing), and they
# missed setup by 20 ps at sign-off, the only endpoints within 30 ps.
#
# The delay is bounded three ways: it covers the setup slack short of the guard band and no more; it keeps the
# register within delay_skew_late_ps after the mean, inside the port window of the clock tree targets; and it
# leaves the worst setup slack of the paths that the register launches at the guard band or above. Registers on
# the same leaf net that take the same number of stages share one chain. The hold paths into a delayed register
# lose as much margin, and the hold repair that follows in cts.tcl covers them.
#
# The stage count assumes one delay step a buffer, but a buffer's delay grows with its load. In run R26 a chain of
# two buffers drove 11 of fetch's beat_data registers and put them 57 ps after the mean at the end of the stage,
# past the port window. trim_port_capture_delays therefore measures each chain once it is built and placed, and
# takes stages off a chain whose latest register is past the bound.

set delay_skew_cell BUFx4_ASAP7_75t_L
set delay_skew_late_ps 40.0

proc delay_port_captures {block guard_band} {
    global clock_gate_delay_step_ps delay_skew_cell delay_skew_late_ps
    set ::useful_skew_chains {}
    # Mean slow-corner latency of every register of clk, gated or not
    lassign [::clock_arrival::measure clk] name pins means
    set latencies {}
    dict for {pin corners} $pins {
        if {![dict exists $corners slow]} { error "cts: no slow-corner latency at [sta::get_full_name $pin]" }
        lappend latencies [expr {1e12 * [dict get $corners slow]}]
    }
    if {![llength $latencies]} { error "cts: clk reaches no register through a propagated tree" }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set ::useful_skew_mean $mean
    # Register data pins reached from an input port with setup slack under the guard band, worst path each
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $guard_band -group_path_count 5000 \
            -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        if {[string first / $start] >= 0} continue
        if {[get_name [get_property $path_end endpoint_clock]] ne "clk"} continue
        set end_pin [$path_end pin]
        set inst [sta::sta_to_db_inst [$end_pin instance]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || ![string match "*DF*" [[$inst getMaster] getName]]} continue
        dict set endpoints [$inst getName] [list $start [get_property $path_end slack]]
    }
    set groups {}
    set skipped {}
    dict for {inst_name entry} $endpoints {
        lassign $entry start slack
        set inst [$block findInst $inst_name]
        set arrival [clock_arrival_ps "$inst_name/CLK"]
        if {$arrival eq ""} { error "cts: no slow-corner clock arrival at $inst_name/CLK" }
        # Worst setup slack of the paths that the register launches
        set launch ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin_slack [get_property [get_pins "$inst_name/[[$iterm getMTerm] getName]"] slack_max]
            if {$launch eq "" || $pin_slack < $launch} { set launch $pin_slack }
        }
        if {$launch eq ""} { error "cts: $inst_name drives no net" }
        set need [expr {int(ceil(($guard_band - $slack) / $clock_gate_delay_step_ps))}]
        set room [expr {int(floor(($mean + $delay_skew_late_ps - $arrival) / $clock_gate_delay_step_ps))}]
        set spare [expr {int(floor(($launch - $guard_band) / $clock_gate_delay_step_ps))}]
        set stages [tcl::mathfunc::min $need $room $spare]
        if {$stages < 1} {
            lappend skipped [format "%s (from %s, slack %.1f, arrival %+.1f, launch slack %.1f)" $inst_name $start $slack \
                [expr {$arrival - $mean}] $launch]
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend groups [list [$leaf getName] $stages] $inst
    }
    set buffers 0
    set delayed 0
    set index 0
    dict for {key members} $groups {
        lassign $key leaf_name stages
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        set previous [$block findNet $leaf_name]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_skew_cell] "clkbuf_skew_${index}_$stage"]
            set net [odb::dbNet_create $block "clknet_skew_${index}_$stage"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            set previous $net
            incr buffers
        }
        set member_names {}
        foreach inst $members {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $previous
            puts [format "cts: useful skew: %s clocked %d stages later from %s" [$inst getName] $stages $leaf_name]
            lappend member_names [$inst getName]
            incr delayed
        }
        lappend ::useful_skew_chains [list $index $leaf_name $stages $member_names]
        incr index
    }
    global_connect
    puts [format "cts: useful skew: mean %.1f ps; %d of %d registers under the %.0f ps guard band from input ports delayed by %d buffers" \
        $mean $delayed [dict size $endpoints] $guard_band $buffers]
    foreach entry $skipped { puts "cts: useful skew: left: $entry" }
}

proc trim_port_capture_delays {block} {
    global delay_skew_late_ps
    set limit [expr {$::useful_skew_mean + $delay_skew_late_ps}]
    set removed 0
    foreach round {1 2 3} {
        # Read the constraints again and update timing, so that the new clock nets are propagated and their
        # arrivals found
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_sdc flow/constraints/func.sdc
        sta::worst_slack_cmd max
        set round_removed 0
        set trimmed {}
        foreach chain $::useful_skew_chains {
            lassign $chain index leaf_name stages members
            if {$stages < 1} {
                lappend trimmed $chain
                continue
            }
            # Latest register on the chain
            set latest ""
            foreach name $members {
                set arrival [clock_arrival_ps "$name/CLK"]
                if {$arrival eq ""} { error "cts: no slow-corner clock arrival at $name/CLK" }
                if {$latest eq "" || $arrival > $latest} { set latest $arrival }
            }
            if {$latest <= $limit} {
                lappend trimmed $chain
                continue
            }

            # Take the last buffer off and clock the registers from the net before it
            set last [expr {$stages - 1}]
            set previous_name [expr {$last == 0 ? $leaf_name : "clknet_skew_${index}_[expr {$last - 1}]"}]
            set previous [$block findNet $previous_name]
            if {$previous eq "NULL"} { error "cts: no net $previous_name ahead of useful-skew chain $index" }
            foreach name $members {
                set clock_pin [[$block findInst $name] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $previous
            }
            odb::dbInst_destroy [$block findInst "clkbuf_skew_${index}_$last"]
            odb::dbNet_destroy [$block findNet "clknet_skew_${index}_$last"]
            puts [format "cts: useful skew: chain %d from %s cut to %d stages, its latest register was %.1f ps after the mean" \
                $index $leaf_name $last [expr {$latest - $::useful_skew_mean}]]
            lappend trimmed [list $index $leaf_name $last $members]
            incr round_removed
        }
        set ::useful_skew_chains $trimmed
        incr removed $round_removed
        if {!$round_removed} break
    }
    puts [format "cts: useful skew: %d buffers taken off chains whose latest register was over %.0f ps after the mean" \
        $removed $delay_skew_late_ps]
}
