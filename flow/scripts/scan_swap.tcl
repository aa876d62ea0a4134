# Helicon-GRF scan flop swap

source flow/scripts/session.tcl
read_db $flow_build/2_1_floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# Swap every DFFHQN flop for the scan flop, keeping its name and nets.
# Each scan input is tied to the flop's own output until the chains are stitched, which keeps a realistic load on it.
set swapped 0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
    incr swapped
}

# Report flops left without scan
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        continue
    }
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
puts "scan_swap: $swapped flops swapped to [$scan_master getName], [llength $plain] left without scan"
foreach entry $plain {
    puts "scan_swap:   $entry"
}

write_db $flow_build/2_2_scan.odb
