# Helicon-GRF placement map

# Write each placed instance's box and unit for the placement picture
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(MAP_DATABASE)] ? $::env(MAP_DATABASE) : "$flow_build/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $flow_build/reports/placement_map.csv w]

# Take the unit from the first level of the instance name
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    set unit [lindex [split $name "."] 0]
    if {$unit eq $name} {
        set unit [string tolower [[$inst getMaster] getType]]
    }
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $unit \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $out
set die [$block getDieArea]
puts "placement_map: [llength [$block getInsts]] instances, die [expr {[$die xMax] / double($units)}] x [expr {[$die yMax] / double($units)}] um"
