read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

# the database is written ahead of extraction, which drops the router's patches
write_db $::env(CLOCK_DB)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_SPEF)
