# Helicon-GRF threshold-voltage closure on the repaired database
#
# The ECO stage's repairs move and resize cells, and the nets that they touch are routed again. On a long net that
# route can come out slower than the estimate that chose the repair: in run R22 its first round upsized
# place7120 (BUFx6f to BUFx12f), the far load of a 100 um net from the queue to the tag's lookup compare, the net
# was routed again, and the buffer's arc grew from 89.5 to 125.4 ps; setup went from -4.8 to -17.9 ps, and the
# second round, by sizing alone, could not take it back. This stage closes what is left without touching a wire:
# it swaps the combinational cells on the failing paths from RVT to the LVT cell of the same size, whose outline
# and pin shapes are the same, so every net keeps its route and the extraction of the ECO stage stays exact. It
# runs in a session of its own on the database that the ECO stage wrote, which still holds the router's patches,
# and writes no extraction.

set stage_start [clock seconds]
source flow/scripts/session.tcl
read_db $flow_build/5_eco.odb
set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir
set_thread_count 8
set_dont_use $tech(dont_use)
source $tech(set_rc)

# Setup is closed to 10 ps above zero at the slow corner; the extraction of the ECO stage read R20's final setup
# to the tenth of a picosecond of the sign-off command's figure. A swap stands only if hold through the cell keeps
# 10 ps at the fast corner, the ECO stage's hold margin, with the scan enable free so that shift paths count.
set setup_target 10.0
set hold_margin 10.0
set max_passes 20
set endpoints_per_pass 200

# Time on the wires that the ECO stage extracted from this database, as that stage does
set spef $flow_build/eco/repaired.spef
if {![file exists $spef]} {
    error "eco_vt: $spef is missing"
}
set ::clock_tree_built 1
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc flow/constraints/func.sdc
read_spef -corner slow $spef
read_spef -corner fast $spef

proc worst_setup {} { return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] }
proc total_setup {} { return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] }
proc worst_hold {} { return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}] }

# The LVT twin of an RVT cell, or nothing: registers, clock gates, cells of the clock network, cells without an
# LVT twin and twins on the don't-use list are left alone
proc lvt_twin {inst} {
    global tech
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_R $name] || [$master isSequential] || [string match ICG* $name]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set twin [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L}]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    foreach pattern $tech(dont_use) {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    return $twin
}

# Worst hold slack through a cell's outputs at the fast corner, in ps; 1e6 where nothing is timed
proc hold_through {cell} {
    set worst 1e6
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && [string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

puts [format "eco_vt: before: setup WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner" \
    [worst_setup] [total_setup] [worst_hold]]

# Swap the RVT cells of the worst path to each endpoint under the target, pass by pass, until the target is met or
# no path offers a cell
array set original {}
array set cell_of {}
set swapped {}
for {set pass 1} {$pass <= $max_passes && [worst_setup] < $setup_target} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
            -group_path_count $endpoints_per_pass -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[info exists original($name)] || [info exists cell_of($name)]} continue
            if {[lvt_twin $inst] ne ""} {
                set cell_of($name) [get_cells -of_objects $pin]
                lappend candidates $name
            }
        }
    }
    if {![llength $candidates]} {
        puts "eco_vt: pass $pass: no RVT cell left on a path under $setup_target ps"
        break
    }
    foreach name $candidates {
        set inst [$block findInst $name]
        set original($name) [[$inst getMaster] getName]
        replace_cell $cell_of($name) [lvt_twin $inst]
        lappend swapped $name
    }
    puts [format "eco_vt: pass %d: %d cells swapped to LVT, setup WNS %.1f ps, TNS %.1f ps" \
        $pass [llength $candidates] [worst_setup] [total_setup]]
}

# Undo the swaps that take hold through a cell under the margin, with the scan enable free
unset_case_analysis [get_ports scan_en]
set reverted {}
foreach name $swapped {
    if {[hold_through $cell_of($name)] < $hold_margin} {
        replace_cell $cell_of($name) $original($name)
        lappend reverted $name
    }
}
set shift_hold [worst_hold]
set_case_analysis 0 [get_ports scan_en]
puts "eco_vt: [llength $swapped] cells swapped to LVT, [llength $reverted] swapped back for hold under $hold_margin ps:\
    $reverted"

# The database is written without an extraction in this session, so the router's patches stay
write_db $flow_build/5_eco_vt.odb

# Report on the same wires
set lvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_L [$master getName]]} {
        incr lvt
    }
}
report_check_types -max_slew -violators -scenes slow > $report_dir/5_eco_vt_slew.rpt
set stream [open $report_dir/5_eco_vt_slew.rpt]
set slews [regexp -all -line {VIOLATED} [read $stream]]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/5_eco_vt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report_dir/5_eco_vt_hold.rpt
puts [format "eco_vt: after: setup WNS %.1f ps, TNS %.1f ps at the slow corner, hold WNS %.1f ps at the fast corner\
    (%.1f ps with the scan enable free), %d slew misses" [worst_setup] [total_setup] [worst_hold] $shift_hold $slews]
puts [format "eco_vt: %d of %d core cells LVT (%.1f%%)" $lvt $cells [expr {100.0 * $lvt / $cells}]]
puts "eco_vt: run time [expr {[clock seconds] - $stage_start}] s"
