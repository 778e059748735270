foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# constraints
# the model would count the constraints' driving cells and loads into every arc on top
# of its own input slews and load points, and the chip drives and loads the pins with
# cells of its own, so set_driving_cell and set_load are no-ops here
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN)_$::env(HANDOFF_CORNER) -cell_name $::env(DESIGN) $::env(HANDOFF_LIBERTY)
