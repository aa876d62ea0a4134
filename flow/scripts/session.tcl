# Helicon-GRF session set-up

set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
source $flow_build/tech/tech.tcl
set_thread_count 4

# The kit's slow and fast views differ in the arcs of a few XOR, XNOR and half-adder cells (STA-1111),
# each macro has one typical view that both corners read (STA-1140), and one view times an output pin
# (STA-1212, which the platform also suppresses). All three are expected.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# Read libraries at the slow and fast corners
define_corners slow fast
foreach lib $tech(lib_slow) {
    read_liberty -corner slow $lib
}
foreach lib $tech(lib_fast) {
    read_liberty -corner fast $lib
}

# Connect the supplies of every cell and stop on any supply pin left open
proc connect_supplies {stage} {
    global_connect
    set open_supplies 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supplies
            }
        }
    }
    if {$open_supplies} {
        error "$stage: $open_supplies supply pins are unconnected"
    }
}
