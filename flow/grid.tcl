set design_input $::env(BUILD)/2_floorplan.odb
source flow/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and block pins
# TopMetal1 straps run north to south over the whole core and are the supply pins,
# since TopMetal2 belongs to the chip
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset [expr {$::env(STRAP_PITCH) / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# sram straps
# Metal5 crosses the Metal4 supply pins of each macro from east to west and meets TopMetal1
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
define_pdn_grid -macro -name sram_grid -instances $macros -voltage_domains CORE \
    -halo [list $::env(HALO_OTHER) $::env(HALO_OTHER) $::env(HALO_OTHER) $::env(HALO_OTHER)] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) \
    -offset [expr {$::env(SRAM_STRAP_PITCH) / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $build/3_grid.odb
write_def $build/3_grid.def
