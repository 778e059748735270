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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# tied macro pins share a tie cell, in runs of up to eight neighbouring pins as the
# library's default fanout allows, where design repair gives each pin its own; the
# shared nets are kept from later repairs, which would split them again
set tie_masters [list [lindex $::env(TIE_HIGH) 0] [lindex $::env(TIE_LOW) 0]]
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
set ties_removed 0
foreach inst $macro_insts {
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {$other ne $iterm && [$master getName] in $tie_masters} {
                lassign [$iterm getAvgXY] found x y
                lappend tied [list [$master getName] $x $y $iterm [$other getInst] $net]
            }
        }
    }
    foreach master $tie_masters {
        set pins [lsort -integer -index 1 [lsort -integer -index 2 [lsearch -all -inline -index 0 $tied $master]]]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set run [lrange $pins $first [expr {$first + 7}]]
            set keep [lindex $run [expr {[llength $run] / 2}]]
            set keep_net [lindex $keep 5]
            foreach pin $run {
                if {$pin eq $keep} {
                    continue
                }
                lassign $pin name x y iterm tie net
                $iterm disconnect
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                $iterm connect $keep_net
                incr ties_removed
            }
            $keep_net setDoNotTouch 1
        }
    }
}
puts "tie cells shared: $ties_removed removed"
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring

# the regions have placed their registers and go now, since the cells that later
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

# macros inside the core, on the manufacturing grid, apart and with every supply pin joined
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "placement: [$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "placement: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            error "placement: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "placement: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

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
