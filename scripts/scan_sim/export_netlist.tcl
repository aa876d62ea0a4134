# Scan simulation netlist export

source flow/scripts/session.tcl

set database $::env(SCAN_ODB)
set out_dir $::env(SCAN_OUT)
read_db $database
set block [ord::get_db_block]

# Collect masters without signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

# Count the physical-only instances that the netlist leaves out
set dropped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        incr dropped
    }
}
puts "export: $dropped physical-only instances left out of the netlist"

# Write the netlist and the Liberty files that model its cells
write_verilog -remove_cells $physical_only $out_dir/netlist.v
set liberty_list [open $out_dir/liberty_files.txt w]
puts $liberty_list [join $tech(lib_slow) \n]
close $liberty_list
puts "export: [llength [$block getInsts]] instances in [$block getName] from $database"
