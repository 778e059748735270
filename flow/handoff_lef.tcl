read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# every layer that the block draws on is closed over the whole outline, so the chip
# crosses the block on TopMetal2 only and meets the supply pins from there
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
