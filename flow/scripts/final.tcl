# Helicon-GRF final views

set stage_start [clock seconds]
source flow/scripts/session.tcl
read_db $flow_build/5_eco_vt.odb
set final_dir $flow_build/final
file mkdir $final_dir
set report_dir $flow_build/reports

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $final_dir/helicon_grf.odb
write_def $final_dir/helicon_grf.def
write_verilog $final_dir/helicon_grf.v

# Extract the routed wires with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final_dir/helicon_grf.spef

# Report timing on the extracted wires, setup at the slow corner and hold at the fast corner.
# The wires are read before the constraints, because the port budgets count from the mean clock arrival at the
# moment the constraints are read: in run R18 this stage read them first, on no wires, took the mean 14 ps low and
# reported -2.0 ps where the ECO stage's last reading gave -17.3 ps. The wires are read again after the
# constraints, because loads set after a SPEF are timed wrongly until it is read again.
set ::clock_tree_built 1
read_spef -corner slow $final_dir/helicon_grf.spef
read_spef -corner fast $final_dir/helicon_grf.spef
read_sdc flow/constraints/func.sdc
read_spef -corner slow $final_dir/helicon_grf.spef
read_spef -corner fast $final_dir/helicon_grf.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/6_final_hold.rpt
puts "final: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ps at the slow corner"
puts "final: setup TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]] ps at the slow corner"
puts "final: hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]] ps at the fast corner"
report_design_area
puts "final: run time [expr {[clock seconds] - $stage_start}] s"
