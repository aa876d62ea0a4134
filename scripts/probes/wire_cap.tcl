# Wire capacitance by pin count

# Run as PROBE_DB=db PROBE_OUT=csv [PROBE_SPEF=spef] openroad -threads 2 -no_init -exit scripts/probes/wire_cap.tcl.
# Without PROBE_SPEF the wires are estimated from the global route guides stored in the database, as at the
# global route stage; with it they are read from the SPEF. Up to 300 nets are sampled for each class of pin count
# and clock or signal (signal nets by name length, so both runs on one netlist take the same nets), and nets
# whose names hold brackets or escapes are left out.
source flow/scripts/session.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
source $tech(set_rc)

# Load the wires
if {[info exists ::env(PROBE_SPEF)]} {
    read_spef -corner slow $::env(PROBE_SPEF)
    read_spef -corner fast $::env(PROBE_SPEF)
} else {
    estimate_parasitics -global_routing
}

# Sample the nets
set out [open $::env(PROBE_OUT) w]
puts $out "net,pins,clock,wire_ff"
set taken {}
foreach name [lsort [lmap net [[ord::get_db_block] getNets] {$net getName}]] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [llength [$net getITerms]]
    if {$pins < 2} continue
    set class [expr {$pins <= 2 ? 2 : $pins <= 4 ? 4 : $pins <= 8 ? 8 : $pins <= 16 ? 16 : 99}]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {[dict exists $taken $class,$clock] && [dict get $taken $class,$clock] >= 300} continue
    if {!$clock && [string length $name] % 7 != 0} continue
    dict incr taken $class,$clock
    if {[string first "\[" $name] >= 0 || [string first "\\" $name] >= 0} continue
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.e+-]+)} $text -> wire]} {
        error "wire_cap: no wire capacitance reported for $name"
    }
    puts $out "$name,$pins,$clock,[lindex [split $wire -] 0]"
}
close $out
puts "wire_cap: [tcl::mathop::+ {*}[dict values $taken]] nets written to $::env(PROBE_OUT)"
