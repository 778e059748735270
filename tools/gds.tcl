read_db $::env(BUILD)/6_final.odb

# the macros' bit-cell kit cells carry no layout of their own
write_gds -tech $::env(LAYOUT_TECH) -cells [list $::env(CELL_GDS) {*}$::env(MACRO_GDS)] \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $::env(BUILD)/6_final.gds
