# Helicon-GRF block map

set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(BLOCK_IMAGE_DB)] ? $::env(BLOCK_IMAGE_DB) : "$flow_build/final/helicon_grf.odb"}]
set out_dir $flow_build/reports
if {![file exists $database]} {
    puts "block_map: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $out_dir

# Convert boxes and centres to microns
proc microns {value} {
    return [format "%.3f" [expr {$value / $::dbu}]]
}

proc box_row {box} {
    return [join [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] ","]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Write the die, the macros and the M7 obstructions
set outline [open $out_dir/block_outline.csv w]
puts $outline "die,[box_row [$block getDieArea]],die"
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_attr\\?\[([0-9]+)\\?\]} $name -> index]} {
        set label "vertex attribute $index"
    } elseif {[string match u_primitive_store.* $name]} {
        set label "primitive store"
    } else {
        set label [lindex [split $name "."] 0]
    }
    puts $outline "macro,[box_row [$inst getBBox]],$label"
    incr macros
}
set corridors 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        puts $outline "corridor,[box_row $box],M7"
        incr corridors
    }
}
close $outline

# Write every logic cell with its unit, leaving out fillers and taps
set units {u_tag u_builder u_queue u_fetch u_dispatch u_return u_commit u_assembly
    u_primitive_store u_vertex_store u_regs u_ahb}
set cells [open $out_dir/block_cells.csv w]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name "."] 0]
    if {[regexp {^(clkbuf_|delaybuf_|clkload)} $name]} {
        set unit clock
    } elseif {$unit ni $units} {
        set unit other
    }
    puts $cells "$unit,[box_row [$inst getBBox]]"
    incr cell_count
}
close $cells

# Walk the clk tree through every cell that drives a clock net
set clock [open $out_dir/block_clock.csv w]
set root [$block findNet clk]
if {$root eq "NULL"} {
    puts "block_map: no net clk"
    exit 1
}
set port [lindex [[lindex [$root getBTerms] 0] getBPins] 0]
set port_box [lindex [$port getBoxes] 0]
set drivers [dict create clk [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]] \
    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]]]]
set pending [list $root]
set seen [dict create clk 1]
set tree_nets 0
set edges 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set from [dict get $drivers [$net getName]]
    incr tree_nets
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set kind sink
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[[$output getMTerm] getIoType] ne "OUTPUT" || $next eq "NULL" || [$next getSigType] ne "CLOCK"} {
                continue
            }
            set kind tree
            if {![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                dict set drivers [$next getName] [centre $inst]
                lappend pending $next
            }
        }
        puts $clock "$kind,$tree_nets,[join $from ,],[join [centre $inst] ,]"
        incr edges
    }
}
close $clock

# With BLOCK_IMAGE_PATH set, time the database at the slow corner, on wires estimated from placement or on the
# SPEF that BLOCK_IMAGE_SPEF names, and write the cells of the worst setup path of clk in order
set path_file $out_dir/block_path.csv
file delete $path_file
if {[info exists ::env(BLOCK_IMAGE_PATH)] && $::env(BLOCK_IMAGE_PATH) ne ""} {
    source $flow_build/tech/tech.tcl
    define_corners slow
    foreach lib $tech(lib_slow) {
        read_liberty -corner slow $lib
    }
    source $tech(set_rc)
    set ::clock_tree_built [expr {[$block findInst clkbuf_port_clk] ne "NULL"}]
    # Load the wires before the constraints, so that port budgets count from the mean clock arrival on them, and
    # read a SPEF once more after the constraints' loads
    set spef [expr {[info exists ::env(BLOCK_IMAGE_SPEF)] ? $::env(BLOCK_IMAGE_SPEF) : ""}]
    if {$spef ne ""} {
        read_spef -corner slow $spef
    } else {
        estimate_parasitics -placement
    }
    read_sdc flow/constraints/func.sdc
    if {$spef ne ""} {
        read_spef -corner slow $spef
    }
    set path_ends [find_timing_paths -path_delay max -path_group clk -group_path_count 1]
    if {![llength $path_ends]} {
        puts "block_map: no timed path of clk"
        exit 1
    }
    set path_end [lindex $path_ends 0]
    set stream [open $path_file w]
    set previous ""
    set steps 0
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} continue
        set inst [$iterm getInst]
        if {$inst eq $previous} continue
        set previous $inst
        puts $stream "[$inst getName],[join [centre $inst] ,]"
        incr steps
    }
    close $stream
    puts [format "block_map: worst setup path of clk, %.1f ps at the slow corner, through %d cells, written to block_path.csv" \
        [expr {1e12 * [$path_end slack]}] $steps]
}

puts "block_map: $macros macros, $corridors M7 obstructions, $cell_count cells, $tree_nets clock nets with $edges loads"
puts "block_map: wrote block_outline.csv, block_cells.csv and block_clock.csv to $out_dir"
