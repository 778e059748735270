foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# the load goes in ahead of the parasitics, which a later load would miss
source scripts/port_figures.tcl
port_constraints
set_load $::env(CHECK_LOAD) [get_ports -filter "direction == output" *]
read_spef $::env(CHECK_SPEF)

set figures [port_figures ""]
set stream [open $::env(CHECK_FIGURES) w]
dict for {key value} $figures {
    puts $stream [format "%s %.4f" $key $value]
}
close $stream
puts "[dict size $figures] figures of the routed layout"
