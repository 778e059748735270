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
# since TopMetal2 belongs to the chip. A pair of straps every pitch puts VDD and VSS
# over every strip and over the channel.
set core [$block getCoreArea]
set strap_width $::env(STRAP_WIDTH)
set strap_offset [expr {$::env(STRAP_VDD_X) - double([$core xMin]) / $dbu}]
set strap_spacing [expr {$::env(STRAP_VSS_X) - $::env(STRAP_VDD_X) - $strap_width}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $::env(STRAP_PITCH) \
    -spacing $strap_spacing -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# sram straps
# Metal5 pairs cross the Metal4 supply pins of each macro from east to west and meet
# TopMetal1, the first VDD strap a few micrometres from the pin edge so that it crosses
# the short VDD! stripes there; each macro and orientation has its own offset
set sram_width $::env(SRAM_STRAP_WIDTH)
set sram_pitch $::env(SRAM_STRAP_PITCH)
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set kinds [list [$master getName] [$inst getOrient]] [expr {double([$master getHeight]) / $dbu}]
    }
}
dict for {kind height} $kinds {
    lassign $kind master orientation
    if {$orientation eq "MX"} {
        set offset [expr {fmod($height - $::env(SRAM_STRAP_START), $sram_pitch)}]
    } else {
        set offset $::env(SRAM_STRAP_START)
    }
    set name sram_[string tolower $orientation]_[regsub -all {[^A-Za-z0-9]} $master _]
    define_pdn_grid -macro -name $name -cells $master -orient $orientation -voltage_domains CORE -starts_with POWER \
        -halo [list $::env(HALO_OTHER) $::env(HALO_OTHER) $::env(HALO_OTHER) $::env(HALO_OTHER)] -grid_over_boundary
    add_pdn_stripe -grid $name -layer Metal5 -width $sram_width -pitch $sram_pitch \
        -spacing [expr {$sram_pitch / 2 - $sram_width}] -offset $offset
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

write_db $build/3_grid.odb
write_def $build/3_grid.def
