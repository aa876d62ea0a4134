# Free and gated register latency of clk

# Run as PROBE_DB=db [PROBE_SPEF=spef] openroad -threads 2 -no_init -exit scripts/probes/clock_groups.tcl.
# Without PROBE_SPEF the wires are estimated from the global route guides stored in the database.
# The clocks are propagated before the estimate, which skips the nets of ideal clocks.
source flow/scripts/session.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
source $tech(set_rc)
source flow/scripts/clock_gates.tcl

# Load the wires, then read the constraints again on them
if {[info exists ::env(PROBE_SPEF)]} {
    read_spef -corner slow $::env(PROBE_SPEF)
    read_spef -corner fast $::env(PROBE_SPEF)
} else {
    estimate_parasitics -global_routing
}
read_sdc flow/constraints/func.sdc

lassign [clock_group_means] free gated
puts [format "clock_groups: mean latency at the slow corner, free registers %.1f ps, gated registers %.1f ps" $free $gated]
