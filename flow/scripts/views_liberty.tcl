# Helicon-GRF timing model

set stage_start [clock seconds]
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set corner $::env(VIEWS_CORNER)

# Read the libraries of one corner alone, from the same set-up as the flow session.
# The flow session loads both corners, and a model written with several corners loaded
# takes the slow clock to output at the fast corner too.
source $flow_build/tech/tech.tcl
set_thread_count 4
suppress_message STA 1140
suppress_message STA 1212
define_corners $corner
foreach lib $tech(lib_$corner) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

# Read the constraints with the clock trees propagated, then the wires, as the final stage does
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef -corner $corner $::env(VIEWS_SPEF)
puts "views_liberty: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]] ps\
    and hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]] ps at the $corner corner"

# Write the model
write_timing_model -scene $corner -library_name $::env(VIEWS_LIBRARY) -cell_name helicon_grf $::env(VIEWS_LIB)
puts "views_liberty: $::env(VIEWS_LIB) written at the $corner corner in [expr {[clock seconds] - $stage_start}] s"

# The model takes each output's arrival with no load at the port and adds the load through the table of
# the cell that drives the port, as if the load sat on that cell's pin. The route from that cell to the
# port is left out of the load's delay (R18: 1.25 kOhm to disp_data[58], 5.1 ps short with 10 fF at the
# fast corner), so the output tables are timed again on the block with each load at the port itself.
set library_file [open $::env(VIEWS_LIB)]
set library [split [read $library_file] \n]
close $library_file
set axis {}
foreach line $library {
    if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> points]} {
        set axis [split [string map {" " ""} $points] ,]
        break
    }
}
if {[llength $axis] < 2} {
    error "views_liberty: no load axis in $::env(VIEWS_LIB)"
}

# Keep the template's number of points: no load, then its own loads from the second on
set port_loads [concat 0 [lrange $axis 1 end]]

# Time the outputs without the derates, which the model sets aside
unset_timing_derate
set outputs [all_outputs]
set port_timing {}
foreach load $port_loads {
    # Read the SPEF again after each new load. Once delays have been calculated, the reduced parasitics
    # of a net keep the port load they were made with, so a new load alone is ignored up to about 20 fF
    # and drops the route beyond.
    if {$load > 0} {
        set_load $load $outputs
        read_spef -corner $corner $::env(VIEWS_SPEF)
    }
    foreach port $outputs {
        set port_pin [sta::get_port_pin $port]
        foreach rf {rise fall} {
            set arrival [get_property $port_pin arrival_max_$rf]
            set slew [get_property $port_pin slew_max_$rf]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                dict set port_timing [get_full_name $port] $rf $load [list $arrival $slew]
            }
        }
    }
    puts "views_liberty: outputs timed with $load fF at the ports, [expr {[clock seconds] - $stage_start}] s in"
}

proc table_value {axis values load} {
    set segment 0
    while {$segment < [llength $axis] - 2 && $load > [lindex $axis $segment+1]} {
        incr segment
    }
    lassign [lrange $axis $segment $segment+1] load0 load1
    lassign [lrange $values $segment $segment+1] value0 value1
    return [expr {$value0 + ($value1 - $value0) * ($load - $load0) / ($load1 - $load0)}]
}

# Rewrite each output table on the pin's capacitance plus the port loads. A delay is the model's own at
# no port load plus the block's change under the load, and a slew is the block's own at the port.
set library_new [open $::env(VIEWS_LIB).new w]
set pin ""
set table ""
set index ""
set rewritten 0
foreach line $library {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
        set capacitance ""
        set table ""
    }
    regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        puts $library_new $line
        continue
    }
    if {$table ne "" && [regexp {^\s*index_1\(} $line]} {
        set index $line
        continue
    }
    if {$table ne "" && $index ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent points]} {
        if {![dict exists $port_timing $pin] || $capacitance eq ""} {
            error "views_liberty: output $pin has a $table table but no timing at its port"
        }
        set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
        regexp {index_1\("([^"]*)"\)} $index -> table_axis
        set table_axis [split [string map {" " ""} $table_axis] ,]
        set values [split [string map {" " ""} $points] ,]
        set base [table_value $table_axis $values $capacitance]
        set no_load [lindex [dict get $port_timing $pin $rf 0] 0]
        set loads {}
        set figures {}
        foreach load $port_loads {
            lassign [dict get $port_timing $pin $rf $load] arrival slew
            lappend loads [format %.5f [expr {$capacitance + $load}]]
            if {[string match cell_* $table]} {
                lappend figures [format %.5f [expr {$base + $arrival - $no_load}]]
            } else {
                lappend figures [format %.5f $slew]
            }
        }
        puts $library_new "${indent}index_1(\"[join $loads {, }]\");"
        puts $library_new "${indent}values(\"[join $figures ,]\");"
        set table ""
        set index ""
        incr rewritten
        continue
    }
    if {$index ne ""} {
        puts $library_new $index
        set index ""
    }
    if {[regexp {^\s*values\(} $line]} {
        set table ""
    }
    puts $library_new $line
}
close $library_new
file rename -force $::env(VIEWS_LIB).new $::env(VIEWS_LIB)
puts "views_liberty: $rewritten output tables timed at the ports, $::env(VIEWS_LIB) done in [expr {[clock seconds] - $stage_start}] s"
