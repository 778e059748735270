read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# extraction
# the kit's rules describe nominal wires only, so each corner scales the extracted
# capacitance by the same factor as sign-off (1.12 for max wires, 0.88 for min, 1.0 at typical)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -gndc_factor $::env(HANDOFF_CAP_SCALE) -cc_factor $::env(HANDOFF_CAP_SCALE)
write_spef $::env(HANDOFF_SPEF)
