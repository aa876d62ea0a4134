# Helicon-GRF global route

set stage_start [clock seconds]
source flow/scripts/session.tcl
read_db $flow_build/4_cts.odb
set ::clock_tree_built 1
source $tech(set_rc)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc flow/constraints/func.sdc
set_dont_use $tech(dont_use)
set block [ord::get_db_block]
set report_dir $flow_build/reports
file mkdir $report_dir

# Disconnect macro outputs that nothing reads, so the detailed router looks for no access to them.
# This is done before the global route, so the routed database holds the same netlist as this one.
# The primitive store leaves rd_out[5:0] unread.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            puts "groute: [$inst getName]/[[$iterm getMTerm] getName] is unread and is disconnected"
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
}

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the lower layers for pin access and give the long buses room on M5 to M7.
# The values and the track budget behind them are in the floorplan document.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

global_route -congestion_report_file $report_dir/4_groute_congestion.rpt -allow_congestion -verbose

# Report timing on the route before any repair
estimate_parasitics -global_routing
puts "groute: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ps before repair"

# Repair slew and capacitance, then setup and hold, on the routed estimate, and reroute the nets that moved.
# Slew and capacitance are repaired 10% inside their limits, as the ECO stage repairs them, because the routed
# wires are longer than this estimate: run R12 came to its ECO stage with 217 pins over the slew limit.
# Hold is repaired to 15 ps, because run R10 lost 16 ps of hold at the fast corner from this estimate to
# the extracted wires, and each hold buffer left to the ECO stage costs a detailed reroute.
# The scan enable is released from its case analysis for each slew repair, because repair_design skips a constant
# net: in run R15 its fanout tree held the 9 pins over the slew limit at sign-off.
proc repair_slew {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
}
repair_slew
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/4_groute_congestion_repair.rpt
estimate_parasitics -global_routing
source flow/tables/guard_bands.tcl
repair_timing -setup -setup_margin $guard_band(groute) -max_iterations 500
source flow/scripts/hold_guard.tcl
guard_setup_ready $block groute 1
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
guard_setup_ready $block groute 0
# Legalize the hold buffers with the tree stage's reach of 80 um across and 100 um along the macros. In run R17
# the stage's 3,208 hold buffers crowded the channels between the vertex macros, and the default reach left four
# cells unplaced (DPL-0036), among them an SRAM's clock buffer; the reach only matters to a cell that the default
# cannot place.
global_route -start_incremental
detailed_placement -max_displacement {80 100}
global_route -end_incremental -congestion_report_file $report_dir/4_groute_congestion_hold.rpt

# Repair the setup that the hold buffers' legalization lost, keeping every buffer.
# In run R12 the stage's 2,272 hold buffers pushed input buffers and repair buffers in the channels up to
# 23 um along their rows, and setup went from -27.6 ps after its repair to -183.6 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $guard_band(groute) -max_iterations 300 -skip_buffer_removal
# Repair slew and capacitance once more, on the nets that the hold buffers and the setup repair changed. In run
# R12 the worst pins over the slew limit before the ECO stage were the inputs of hold buffers and the loads of
# weak drivers that the repairs after the first slew repair had left, at up to 524 ps against 320.
global_route -start_incremental
repair_slew
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/4_groute_congestion_final.rpt
check_placement -verbose

# Repair antennas by the technology LEF's rules
repair_antennas
check_antennas -report_file $report_dir/4_groute_antenna.rpt

connect_supplies groute
write_guides $flow_build/4_groute.guide
write_db $flow_build/4_groute.odb

# Report timing on the routed estimate
estimate_parasitics -global_routing
read_sdc flow/constraints/func.sdc
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/4_groute_setup.rpt
puts "groute: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ps at the slow corner"
puts "groute: setup TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]] ps at the slow corner"
puts "groute: hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]] ps at the fast corner"

# Dump the congestion map and the macro outlines for the picture, when the session has the GUI module
if {[gui::enabled]} {
    gui::dump_heatmap Routing $report_dir/4_groute_congestion.csv
    set outlines [open $report_dir/4_groute_macros.csv w]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $outlines [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
                [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    close $outlines
}
report_design_area
puts "groute: run time [expr {[clock seconds] - $stage_start}] s"
