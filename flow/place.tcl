set design_input $::env(BUILD)/3_grid.odb
source flow/setup.tcl

# scan enable stays free in the layout, so that shift paths are timed and get hold repair
unset_case_analysis [get_ports scan_en]

# first placement for the chain order
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

# placement of the stitched netlist
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
repair_tie_fanout -separation 2 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring

# the regions have placed their registers; they go now, since the cells that later
# repairs add to a region's nets would otherwise have to stand inside it as well
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
check_placement -verbose

# checks
# an unconstrained endpoint or an unconnected supply stops the flow here
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "placement: the constraints leave gaps"
}
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
