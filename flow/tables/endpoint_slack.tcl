# Helicon-GRF endpoint setup slack

set start_time [clock seconds]
set stage $::env(SLACK_STAGE)
if {$stage ni {place cts groute signoff}} {
    error "endpoint_slack: unknown stage $stage"
}
source flow/scripts/session.tcl
read_db $::env(SLACK_DB)

# Propagate clocks once the tree is built.
# This comes before the estimate, which skips the nets of ideal clocks.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
set rc_table [expr {[info exists ::env(SLACK_RC)] && $::env(SLACK_RC) ne "" ? $::env(SLACK_RC) : $tech(set_rc)}]
source $rc_table
puts "endpoint_slack: $stage stage from $::env(SLACK_DB), wire RC from $rc_table"

# Stop on a database without a clock tree where clocks are to be propagated
if {$stage ne "place"} {
    foreach net [sta::find_all_clk_nets] {
        set loads [llength [$net getITerms]]
        if {$loads > 500} {
            error "endpoint_slack: clock net [$net getName] has $loads pins, so $::env(SLACK_DB) holds no clock tree"
        }
    }
}

# Estimate clock wires on the clock tree stage's own layer
if {[info exists ::env(SLACK_CLOCK_LAYER)] && $::env(SLACK_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(SLACK_CLOCK_LAYER)
}

# Load the parasitics of the stage.
# The global route is estimated from the guides stored in the database, because guides read from a
# file carry no vias and the router refuses to estimate from them (GRT-0008).
switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    groute {
        set guided_nets 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]]} {
                incr guided_nets
            }
        }
        if {!$guided_nets} {
            error "endpoint_slack: $::env(SLACK_DB) holds no global route guides"
        }
        puts "endpoint_slack: global route guides of $guided_nets nets read from the database"
        estimate_parasitics -global_routing
    }
    signoff {
        read_spef -corner slow $::env(SLACK_SPEF_SLOW)
        read_spef -corner fast $::env(SLACK_SPEF_FAST)

        # Stop when the SPEF leaves many drivers bare, as one of another netlist would.
        # Unconnected outputs are always listed, so a tenth of the nets is allowed.
        sta::redirect_string_begin
        report_parasitic_annotation
        set annotation [sta::redirect_string_end]
        regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
        set net_count [llength [[ord::get_db_block] getNets]]
        puts "endpoint_slack: $unannotated of $net_count nets have drivers without extracted parasitics"
        if {$unannotated > 0.1 * $net_count} {
            error "endpoint_slack: the SPEF does not cover the netlist of $::env(SLACK_DB)"
        }
    }
}

# Read the constraints again, so port budgets count from the mean clock arrival with these parasitics.
# The SPEF is then read once more, because loads that the constraints set after it are timed wrongly until it is.
if {$stage ne "place"} {
    read_sdc $::env(SLACK_SDC)
}
if {$stage eq "signoff"} {
    read_spef -corner slow $::env(SLACK_SPEF_SLOW)
    read_spef -corner fast $::env(SLACK_SPEF_FAST)
}

# Dump the worst setup path of every constrained endpoint at the slow corner
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {1e12 * [$path_end slack]}]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
    }
}
set dump [open $::env(SLACK_OUT) w]
puts $dump "endpoint,slack_ps"
dict for {pin slack} $worst {
    puts $dump [format "%s,%.2f" $pin $slack]
}
close $dump
puts "endpoint_slack: [dict size $worst] endpoints written to $::env(SLACK_OUT)"
puts "endpoint_slack: setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]] ps at the slow corner"

# Dump the netlist without filler, tap and decap cells, so two stages can be compared
if {[info exists ::env(SLACK_NETLIST)] && $::env(SLACK_NETLIST) ne ""} {
    set skipped_masters [concat $tech(fill_cells) $tech(tap_cell)]
    set block [ord::get_db_block]
    set netlist [open $::env(SLACK_NETLIST) w]
    set skipped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master getName] in $skipped_masters} {
            incr skipped
            continue
        }
        puts $netlist "inst [$inst getName] [$master getName]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terminals {}
        foreach iterm [$net getITerms] {
            lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend terminals [$bterm getName]
        }
        puts $netlist "net [$net getName] [lsort $terminals]"
    }
    close $netlist
    puts "endpoint_slack: netlist written to $::env(SLACK_NETLIST), $skipped filler, tap and decap cells left out"
}
puts "endpoint_slack: run time [expr {[clock seconds] - $start_time}] s"
