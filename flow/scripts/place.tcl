# Helicon-GRF placement

source flow/scripts/session.tcl
read_db $flow_build/2_floorplan.odb
read_sdc flow/constraints/func.sdc
source $tech(set_rc)
set_dont_use $tech(dont_use)

# Stop on an unconstrained endpoint or an unclocked register. This OpenSTA counts an endpoint that only an input
# port without input delay reaches as unconstrained even where a set_max_delay from the port bounds it (rst_n into
# the first stage of the bridge's hclk synchronizer), so such an endpoint passes when a bounded path from a port
# ends on it. Every other endpoint that check_setup lists stops the stage.
set setup_report $flow_build/logs/place_check_setup.txt
set setup_met [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report]
set setup_lines [split [string trim [read [set report_file [open $setup_report]]]] "\n"]
close $report_file
set setup_errors 0
set in_unconstrained 0
foreach line $setup_lines {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        set in_unconstrained 1
        puts $line
        continue
    }
    if {[string match "Warning:*" $line]} {
        set in_unconstrained 0
    }
    if {$in_unconstrained && [string match "  *" $line]} {
        set pin_name [string trim $line]
        set bounded 0
        foreach path_end [find_timing_paths -to [get_pins -quiet $pin_name] -path_delay max] {
            set start [get_property $path_end startpoint]
            if {[get_property $start is_port] && [get_property $path_end slack] ne "INF"} {
                set bounded 1
            }
        }
        puts "  $pin_name: [expr {$bounded ? {bounded by a set_max_delay from a port} : {unconstrained}}]"
        if {!$bounded} {
            incr setup_errors
        }
        continue
    }
    puts $line
    incr setup_errors
}
if {!$setup_met && $setup_errors == 0 && [llength $setup_lines] == 0} {
    set setup_errors 1
}
if {$setup_errors} {
    error "place: check_setup found unconstrained or unclocked logic ($setup_errors findings)"
}

# Place globally, timing-driven, with the pins and macros fixed. The pins are placed at the floorplan stage, so the
# placer reads them. With -skip_io the placer silently leaves out its timing-driven iterations: every run up to
# R16 placed by wirelength alone, and in R16 the lookup compare's path crossed the die twice, from the tag's west
# end to a gate 75 um east and back, for -55.1 ps at this stage. A trial of this line on R16's floorplan ran two
# timing-driven iterations and ended the stage at +27.3 ps.
global_placement -timing_driven -density 0.60

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Put the enable logic of each of assembly's 16 output clock gates beside its gate (clock_gates.tcl). Global
# placement leaves those cells beside the two registers that feed each one, in the middle of the band, while the
# gates sit with their registers over the band's whole width: on R13's trial tree they stood up to 107 um apart,
# and setup_ready reached the enables through an AOI21x1 driving 21 fF (-71 ps at the gates).
set block [ord::get_db_block]
source flow/scripts/clock_gates.tcl
place_gate_enables $block place

# Limit fanout, because without a limit repair_design strings the loads of the index and select nets
# into long chains of buffers instead of trees
set_max_fanout 16 [current_design]

# Buffer the ports, repair slew, capacitance and fanout, and give each tied input its own cell.
# The scan enable is released from its case analysis meanwhile, because repair_design skips a constant net
# and would leave scan_en driving every flop from its port.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 1.0 [lindex $tech(tie_high) 0]/[lindex $tech(tie_high) 1]
repair_tie_fanout -separation 1.0 [lindex $tech(tie_low) 0]/[lindex $tech(tie_low) 1]

# Repair setup at the slow corner to the stage's guard band, the slack that this block lost from placement
# to extracted sign-off. The effort is bounded to keep the stage within the CI budget, and what is left
# goes on to the clock tree stage.
source flow/tables/guard_bands.tcl
repair_timing -setup -setup_margin $guard_band(place) -max_iterations 1000

# Put the one buffer or inverter that an input port drives beside the port. buffer_ports leaves a port alone when
# it already drives a single buffer, and the placer pulls that buffer towards its loads: in run R13 the
# setup_ready port, driven by the constraints' BUFx2, reached its first buffer over 28 fF and took 110 ps.
set dbu [$block getDbUnitsPerMicron]
set moved_port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] eq "CLOCK"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [$cell getLocation] cell_x cell_y
    if {abs($pin_x - $cell_x) + abs($pin_y - $cell_y) > 10 * $dbu} {
        $cell setLocation $pin_x $pin_y
        $cell setPlacementStatus PLACED
        incr moved_port_buffers
        puts [format "place: %s moved beside port %s from %.1f um away" [$cell getName] [$bterm getName] \
            [expr {(abs($pin_x - $cell_x) + abs($pin_y - $cell_y)) / double($dbu)}]]
    }
}
puts "place: $moved_port_buffers input port buffers moved beside their ports"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new cells and stop on any left open
connect_supplies place

write_db $flow_build/3_place.odb

# Report timing at the slow corner for setup and the fast corner for hold
estimate_parasitics -placement
set report_dir $flow_build/reports
file mkdir $report_dir
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $report_dir/3_place_hold.rpt
puts "place: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ps at the slow corner"
puts "place: setup TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]] ps at the slow corner"
puts "place: hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]] ps at the fast corner"
report_design_area
