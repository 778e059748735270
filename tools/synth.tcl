set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)
set_dont_use $::env(DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# design
read_rtl -top $::env(DESIGN) {*}$::env(SYNTH_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(FUNC_SDC)

# the higher effort gave 0.6% less cell area and 0.28 points of utilization after layout
synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/1_synth_cells.txt
report_design_area >> $out/1_synth_cells.txt
write_netlist $out/1_synth.v
