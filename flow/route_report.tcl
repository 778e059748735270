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
set build $::env(BUILD)
read_def $build/6_final.def

# extraction
# the routed DEF is read with the kit's LEF alone, so each cut keeps the LEF's resistance
# (20 ohm on Via1 to Via4) and not the tenth of it that the wire estimates set.
# The rules are nominal, and each corner scales the capacitance as sign-off does:
# 1.12 for the slow corner, 0.88 for the fast one. Each adjust_rc scales the extracted values,
# not those of the call before.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $build/6_final_slow.spef
adjust_rc -gndc_factor 0.88 -cc_factor 0.88
write_spef $build/6_final_fast.spef

# constraints
# the parasitics go in before the constraints, so that the port budgets' reference pins
# are chosen on extracted clock arrivals, and again after them for the port loads
proc read_parasitics {} {
    read_spef -corner slow $::build/6_final_slow.spef
    read_spef -corner fast $::build/6_final_fast.spef
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# closing report
# setup is worst at the slow corner and hold at the fast one
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -digits 4
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
