# libraries
define_corners slow fast
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# design
set build $::env(BUILD)
if {[file extension $design_input] eq ".v"} {
    read_verilog $design_input
    link_design $::env(DESIGN)
} else {
    read_db $design_input
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# constraints
# a name that matches nothing is only a warning to the timer, so the flow stops on it here
with_output_to_variable messages { read_sdc $::env(FUNC_SDC) }
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
    error "setup: $::env(FUNC_SDC) did not read cleanly"
}

# wires and cells
source $::env(RC_FILE)
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
    source $::env(ROUTER_HOOK)
}
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
