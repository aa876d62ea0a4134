# Helicon-GRF timing ECO on the routed database

# The stage runs this script twice, each time in a session of its own: round 1 (ECO_ROUND=1) from the routed
# database and its extraction to 5_eco_1.odb, and round 2 from those to 5_eco.odb, so that each round starts from a
# database and a SPEF as a later session reads them.
set stage_start [clock seconds]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : ""}]
if {$round ni {1 2}} {
    error "eco: ECO_ROUND must be 1 or 2, not '$round'"
}
source flow/scripts/session.tcl
read_db [expr {$round == 1 ? "$flow_build/5_route.odb" : "$flow_build/5_eco_1.odb"}]
set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir
set eco_dir $flow_build/eco
file mkdir $eco_dir
set_thread_count 8
set_dont_use $tech(dont_use)
source $tech(set_rc)

# Margins of the repair above the extracted figures that the sign-off command reads: setup and hold in ps, slew in percent
set setup_margin 20
set hold_margin 10
# Slew is repaired 10% inside the limit. With 5%, run R11 left 12 data pins up to 10% over the limit in sign-off's
# own extraction, which reads longer wires than this stage's; with 15%, run R12 put weak BUFx2 buffers on
# dispatch's fanout trees, and setup went from -79.6 to -108.7 ps.
set slew_margin 10

# Time on the routed wires, extracted in a session of their own, one SPEF for each corner. The SPEF is read before
# the constraints, because the port budgets count from the mean clock arrival at the moment the constraints are
# read: in run R18 the first round read them on a fresh session without wires, took the mean 14 ps low, and its
# repairs saw the disp_ready input paths 15 ps better than they were (+1.0 ps, then -23.8 ps on the next round's
# reading). The SPEF is read once more after the constraints, because loads that they set after it are timed
# wrongly until it is.
proc time_on {spef} {
    set ::clock_tree_built 1
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc flow/constraints/func.sdc
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Count the pins over their slew limit at the slow corner
proc slew_misses {file} {
    report_check_types -max_slew -violators -scenes slow > $file
    set stream [open $file]
    set count [regexp -all -line {VIOLATED} [read $stream]]
    close $stream
    return $count
}

# Hold repair leaves a few endpoints short of its margin (RSZ-0064). In run R15 the one hold miss at sign-off,
# -1.4 ps at the fast corner, was a scan input whose chain neighbour's output also drives the setup_ready select
# of an assembly output gate's enable: a buffer on that net would slow the select, and repair_timing left it.
# Each register input still short of the hold margin whose setup slack can take a buffer (the setup margin and
# 30 ps, about one BUFx2 at the slow corner) gets a delay buffer of its own beside it, which loads the shared net
# by one buffer input in place of the register's; a second pass adds one where the first fell short.
set hold_mend_cell BUFx2_ASAP7_75t_R
set hold_mend_setup_cost 30
proc mend_hold {block} {
    global hold_margin setup_margin hold_mend_cell hold_mend_setup_cost
    set mended 0
    foreach pass {1 2} {
        set pins {}
        set left {}
        foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 1000 \
                -endpoint_path_count 1] {
            set pin [$path_end pin]
            if {[get_property $pin slack_max] >= $setup_margin + $hold_mend_setup_cost} {
                lappend pins $pin
            } else {
                lappend left [get_full_name $pin]
            }
        }
        foreach pin [lsort -unique $pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no connected register input [get_full_name $pin] in the database" }
            insert_buffer -buffer_cell $hold_mend_cell -load_pins [list $pin] \
                -location [lmap coordinate [lrange [$iterm getAvgXY] 1 2] {expr {$coordinate / 1000.0}}] \
                -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
            incr mended
        }
        puts "eco: hold mending pass $pass: [llength [lsort -unique $pins]] register inputs within $hold_margin ps of a hold miss\
            buffered, [llength [lsort -unique $left]] left for want of setup slack: [lsort -unique $left]"
        if {![llength $pins]} break
    }
}

proc report_stage {tag} {
    global report_dir
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set slews [slew_misses $report_dir/5_eco_${tag}_slew.rpt]
    puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner, %d slew misses" \
        $tag $setup $tns $hold $slews]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc repair_slew {} {
    global slew_margin
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
}

proc repair_setup_by_sizing {} {
    global setup_margin
    repair_timing -setup -setup_margin $setup_margin -max_iterations 500 -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal
}

# Whether a cell kept its size, place and orientation, and changed at most its threshold voltage
proc same_footprint {before inst} {
    set base_before [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $before 0] {}]
    set base_now [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    return [expr {$base_before eq $base_now && [lrange $before 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
}

# One round of the ECO: time on the extracted wires of the spef given, repair, legalize, reroute the changed nets and
# fill, then extract the result into the spef named for the round. Each round repairs what the routed wires of
# the round before show: in run R15 the one round left hold at -1.5 ps, on nets that it had rerouted.
proc eco_round {round spef out_db} {
    global block report_dir eco_dir tech flow_build hold_margin setup_margin
    global cell_before pins_before
    array unset cell_before
    array unset pins_before
    time_on $spef
    report_stage round${round}_before
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $report_dir/5_eco_round${round}_before_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/5_eco_round${round}_before_hold.rpt

    # Record the master, place and orientation of every cell and the pins of every signal net
    array set cell_before {}
    foreach inst [$block getInsts] {
        set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    array set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins_before([$net getName]) [net_pins $net]
    }

    # Take out the fill and start an incremental global route, so that only the changed nets are routed again
    remove_fillers
    global_route -start_incremental

    # Repair slew and capacitance, then setup, then hold with the scan enable free, on the extracted wires.
    # Nets that a repair creates have no wires and are timed without them until the next extraction, so setup is
    # repaired by sizing and threshold swaps alone, which keep every net, and to a margin of 20 ps for the slew
    # buffers' nets. In run R10 the default repair split a fanout-10 net of the lookup compare onto a far clone,
    # which looked better without wires and came out 260 ps worse once routed. Setup cannot be repaired ahead of
    # slew here, because repair_design then stops on the resized cells' stale global routes (RSZ-0074, run R11).
    # The scan enable is released from its case analysis for the slew repair, because repair_design skips a
    # constant net: run R15 left the 9 pins over the limit at sign-off, all on the scan enable's fanout tree,
    # untouched by this stage.
    repair_slew
    repair_setup_by_sizing
    # Hold is repaired with the setup margin, so that no hold buffer takes a path below it. In run R15 hold repair
    # without it split the tag entries' output nets that feed the lookup compare, and setup went from +11.5 ps
    # before the stage to -8.1 ps after it.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    mend_hold $block
    set_case_analysis 0 [get_ports scan_en]
    # Repair the setup that the hold buffers lost. Slew is not repaired again here: after the sizing, repair_design
    # stops on the resized cells' stale global routes (RSZ-0074, a trial of this stage on run R15's routed database),
    # and the next round repairs it on the extracted wires.
    repair_setup_by_sizing

    # Legalize the new and resized cells only. Every other cell is locked meanwhile.
    set unchanged {}
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists cell_before($name)] || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
            incr changed_cells
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: $changed_cells cells new or resized"

    # Remove the wires of every net whose pins changed, or whose cells were resized or moved. A cell swapped to
    # another threshold voltage of the same size keeps its place and its pin shapes, so its nets keep their wires.
    # In run R12 setup repair swapped registers, every leaf clock net that held one was routed again, and the
    # clock latencies that this changed left hold at -36 ps at the fast corner after the stage.
    set rerouted 0
    set stale_nets 0
    set kept_for_swaps 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set stale [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
        if {!$stale} {
            set swapped 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set before $cell_before([$inst getName])
                if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq $before} continue
                if {[same_footprint $before $inst]} {
                    set swapped 1
                    continue
                }
                set stale 1
                break
            }
            if {!$stale && $swapped} {
                incr kept_for_swaps
            }
        }
        if {$stale} {
            incr stale_nets
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    # A trial on R15's routed database found no wire left to remove on the changed nets of the second round, whose
    # wires the first round's detailed route had made; its route still ended with no violation and every net wired.
    puts "eco: $stale_nets nets changed, the wires of $rerouted of them removed for rerouting, and $kept_for_swaps nets kept\
        whose cells changed threshold voltage only"

    # Route the changed nets globally and in detail
    global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Route again when the router stops on a pin without an access point (DRT-1231). In run R12 it stopped twice,
    # in its second search-and-repair pass, on the scan enable pins of two registers that the stage had not touched
    # and whose neighbours were unchanged; the cause was not found. The wires of that pin's own net are removed and
    # the route is run again. Only that net is taken up, and never a clock net, so no leaf net of the tree is routed
    # again by a restart.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt == 3 || ![llength $pins]} {
            error "eco: detailed route failed: $message"
        }
        foreach {match pin} $pins {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm $pin]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: no connected pin $pin"
            }
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK"} {
                error "eco: clock pin $pin has no access point"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: $pin has no access point, so the wires of [$net getName] are removed and the route is run again"
        }
    }
    check_antennas -report_file $report_dir/5_eco_antenna.rpt

    # Fill the empty sites again and connect the supplies
    filler_placement [lsearch -all -inline $tech(fill_cells) FILLER*]
    connect_supplies eco
    check_placement -verbose

    # Write the database before the extraction, which drops the router's patches. In run R18 the stage wrote it after,
    # and the sign-off routing and DRC checks failed on thousands of corner spacing errors (M2 to M6), where the
    # routed database before the stage passed; the sign-off command notes that no wire had a patch.
    write_db $out_db

    # Time the result on freshly extracted wires
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $eco_dir/round$round.spef
    puts "eco: round $round ended"
}

define_process_corner -ext_model_index 0 X
if {$round == 1} {
    eco_round 1 $eco_dir/routed.spef $flow_build/5_eco_1.odb
    puts "eco: round 1 run time [expr {[clock seconds] - $stage_start}] s"
    exit
}
eco_round 2 $eco_dir/round1.spef $flow_build/5_eco.odb
file copy -force $eco_dir/round2.spef $eco_dir/repaired.spef
time_on $eco_dir/repaired.spef
report_stage after
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/5_eco_after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/5_eco_after_hold.rpt
report_design_area
puts "eco: run time [expr {[clock seconds] - $stage_start}] s"
