# Helicon-GRF detailed route

set stage_start [clock seconds]
source flow/scripts/session.tcl
read_db $flow_build/4_groute.odb
set report_dir $flow_build/reports
file mkdir $report_dir

# Route at eight threads, pinned so that runs repeat exactly
set_thread_count 8

# Route signals and clocks on M2 to M7 along the global route's guides
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $report_dir/5_route_antenna.rpt

# Fill the empty sites and connect the fill to the supplies.
# Only filler cells go in here, because decap cells added after routing can break spacing to the wires.
filler_placement [lsearch -all -inline $tech(fill_cells) FILLER*]
connect_supplies route
check_placement -verbose

write_db $flow_build/5_route.odb
puts "route: run time [expr {[clock seconds] - $stage_start}] s"
