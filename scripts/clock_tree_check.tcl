# Clock tree check: latency of each clock sink of clk by group against the targets of the floorplan document
#
# Run as TREE_DB=db [TREE_SPEF=spef] [TREE_COUNT_HOLD=1] [TREE_BREAK=1] [TREE_GATES=1] openroad -threads 4 -no_init -exit \
#     scripts/clock_tree_check.tcl, or through make clock-tree-check (flow/flow.mk).
# Wires are estimated from placement, or read from TREE_SPEF when it is given. The hold buffer count is judged
# with TREE_COUNT_HOLD=1, on the clock tree stage's database, and TREE_GATES=1 lists each clock gate. Groups: registers behind a clock gate
# (gated) and the others (free); registers on a path from or to a data port (port) and the others (inner); the SRAM
# clock pins; the clock gates' own clock pins. The mean is that of every register of clk, as for the port budgets.
# With TREE_BREAK=1, three delay buffers are put before the clock pin of assembly's first output clock gate before
# measuring, so the check is seen to fail on a tree whose port registers are clocked late.

source flow/scripts/session.tcl
read_db $::env(TREE_DB)
source $tech(set_rc)
source flow/tables/clock_tree_targets.tcl
set block [ord::get_db_block]

if {[info exists ::env(TREE_BREAK)] && $::env(TREE_BREAK)} {
    set gate [$block findInst {u_assembly.g_setup\[0\].u_gate.u_icg}]
    if {$gate eq "NULL"} { set gate [$block findInst {u_assembly.g_setup[0].u_gate.u_icg}] }
    if {$gate eq "NULL"} { error "clock_tree_check: no clock gate to break" }
    set previous [[$gate findITerm CLK] getNet]
    foreach stage {0 1 2} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "tree_break_$stage"]
        set net [odb::dbNet_create $block "tree_break_net_$stage"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        set previous $net
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $previous
    global_connect
    puts "clock_tree_check: three delay buffers put before [$gate getName] (TREE_BREAK)"
}

if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef -corner slow $::env(TREE_SPEF)
    read_spef -corner fast $::env(TREE_SPEF)
    set wires "extracted ($::env(TREE_SPEF))"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} { error "clock_tree_check: clk reaches no register through a propagated tree" }

# Registers on a path from or to a data port of clk. The scan chains' inputs and outputs count, because the
# sign-off command's port window counts the registers at the chain ends in the functional mode too: in runs R20 and
# R22 its only registers beyond the window were chain heads behind late tag clock gates, which this check left out.
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    set port_name [get_name $port]
    if {$port_name in {clk hclk rst_n hresetn scan_en} || [string match ahb_* $port_name]} continue
    lappend data_inputs $port
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
    set port_name [get_name $port]
    if {[string match ahb_* $port_name]} continue
    lappend data_outputs $port
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of [get_property $path endpoint]]] input
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
        -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [get_cells -of [get_property $path startpoint]]] output
}
puts "clock_tree_check: [dict size $port_registers] registers on data port paths"

# A register is gated when its clock net is driven, through clock buffers only, by a clock gate
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return [[$driver getInst] getName] }
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { return "" }
        set net ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}

proc ps {seconds} { expr {$seconds * 1e12} }
set corners [dict keys $means]
set groups {}
set gate_sinks {}
dict for {pin corner_times} $pins {
    set inst_name [sta::get_full_name [$pin instance]]
    set iterm [sta::sta_to_db_pin $pin]
    set gate [expr {$iterm ne "NULL" ? [gate_of $iterm] : ""}]
    set gated [expr {$gate ne ""}]
    if {$gated} { dict for {corner time} $corner_times { dict lappend gate_sinks $gate,$corner [ps $time] } }
    set kind [expr {[dict exists $port_registers $inst_name] ? "port" : "inner"}]
    set side [expr {$kind eq "port" ? "port_[dict get $port_registers $inst_name]" : "inner"}]
    foreach group [lsort -unique [list all [expr {$gated ? "gated" : "free"}] $kind $side]] {
        dict for {corner time} $corner_times { dict lappend groups $group,$corner [list [ps $time] $inst_name] }
    }
}

# SRAM and clock gate clock pins, at the middle of their early and late arrival
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group sram; set pin_name clk
    } elseif {[string match ICG* [$master getName]]} {
        set group gate; set pin_name CLK
    } else continue
    set pin [get_pins "[$inst getName]/$pin_name"]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corner_times} [::clock_arrival::at_vertex $vertex rise 1] {
        if {$clock ne "clk"} continue
        dict for {corner time} $corner_times { dict lappend groups $group,$corner [list [ps $time] [$inst getName]] }
    }
}

puts "clock_tree_check: $::env(TREE_DB), wires $wires"
puts [format "%-7s %-5s %6s %8s %8s %8s %8s" group corner count min mean max spread]
set failures {}
foreach group {all free gated port port_input port_output inner sram gate} {
    foreach corner $corners {
        if {![dict exists $groups $group,$corner]} {
            if {$group in {all free port sram}} { lappend failures "$group: no pins found" }
            continue
        }
        set rows [lsort -real -index 0 [dict get $groups $group,$corner]]
        set values [lmap row $rows {lindex $row 0}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-7s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $group $corner [llength $values] [lindex $values 0] $mean \
            [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}

# Targets: spread of all registers at the slow corner; port registers and SRAM pins within their windows of the mean
set spread_slow [expr {[lindex [lsort -real [lmap row [dict get $groups all,slow] {lindex $row 0}]] end]
    - [lindex [lsort -real [lmap row [dict get $groups all,slow] {lindex $row 0}]] 0]}]
if {$spread_slow > $tree_target(spread_ps)} {
    lappend failures [format "register spread %.1f ps at the slow corner, target %.1f" $spread_slow $tree_target(spread_ps)]
}
foreach {group window} [list port $tree_target(port_window_ps) sram $tree_target(sram_window_ps)] {
    foreach corner $corners {
        set mean [ps [dict get $means $corner]]
        set outside [lmap row [dict get $groups $group,$corner] {
            expr {abs([lindex $row 0] - $mean) > $window ? $row : [continue]}
        }]
        if {[llength $outside]} {
            set worst [lindex [lsort -real -decreasing -index 0 [lmap row $outside {
                list [expr {abs([lindex $row 0] - $mean)}] [lindex $row 1]}]] 0]
            lappend failures [format "%d %s pins beyond %.1f ps of the mean at %s, worst %s at %.1f ps" \
                [llength $outside] $group $window $corner [lindex $worst 1] [lindex $worst 0]]
        }
    }
}
# Each clock gate's own arrival against the mean of its registers, at the slow corner
if {[info exists ::env(TREE_GATES)] && $::env(TREE_GATES)} {
    set register_mean [ps [dict get $means slow]]
    foreach row [lsort -index 1 [dict get $groups gate,slow]] {
        lassign $row arrival gate
        if {![dict exists $gate_sinks $gate,slow]} continue
        set values [dict get $gate_sinks $gate,slow]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "GATE %-50s clk %6.1f registers %3d mean %6.1f (%+.1f) min %6.1f max %6.1f" $gate $arrival \
            [llength $values] $mean [expr {$mean - $register_mean}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
# The latest and earliest pins of each group at the slow corner, with TREE_LIST=n
if {[info exists ::env(TREE_LIST)] && $::env(TREE_LIST) > 0} {
    foreach group {port sram} {
        set rows [lsort -real -index 0 [dict get $groups $group,slow]]
        foreach row [lrange $rows 0 [expr {$::env(TREE_LIST) - 1}]] { puts [format "EARLY %-5s %7.1f %s" $group {*}$row] }
        foreach row [lrange $rows end-[expr {$::env(TREE_LIST) - 1}] end] { puts [format "LATE  %-5s %7.1f %s" $group {*}$row] }
    }
}
foreach corner $corners { puts [format "mean register latency at %s: %.1f ps" $corner [ps [dict get $means $corner]]] }
set hold_buffers [llength [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]]
puts "hold buffers: $hold_buffers"
if {[info exists ::env(TREE_COUNT_HOLD)] && $::env(TREE_COUNT_HOLD) && $hold_buffers > $tree_target(hold_buffers)} {
    lappend failures "$hold_buffers hold buffers, target $tree_target(hold_buffers) at the clock tree stage"
}
foreach failure $failures { puts "MISS $failure" }
if {[llength $failures]} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
