read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# utilization
# fill cells are left out, every other cell and macro counts, over the rows' extent
set cell_area 0.0
set macro_area 0.0
set cells 0
set fills 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fills
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    puts "FAIL outline: no core area in $::env(CHECK_DEF)"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, %.4f mm2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {$core_area / 1e6}]]
puts [format "cells %d, %.4f mm2; macros %.4f mm2; fill cells %d left out" $cells [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] $fills]
puts [format "utilization %.2f%%, target %.1f%% within %.1f points" $utilization $::env(OUTLINE_UTILIZATION) $::env(OUTLINE_UTILIZATION_TOLERANCE)]
if {abs($utilization - $::env(OUTLINE_UTILIZATION)) > $::env(OUTLINE_UTILIZATION_TOLERANCE)} {
    lappend faults [format "utilization %.2f%%" $utilization]
}

# aspect ratio of the outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set deviation [expr {100.0 * abs($ratio / $::env(OUTLINE_ASPECT) - 1)}]
puts [format "outline %.2f x %.2f um, %.4f to 1, %.2f%% from %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    $ratio $deviation $::env(OUTLINE_ASPECT)]
if {$deviation > $::env(OUTLINE_ASPECT_TOLERANCE)} {
    lappend faults [format "outline %.4f to 1" $ratio]
}

if {[llength $faults]} {
    puts "FAIL outline: [join $faults {, }]"
    exit 1
}
puts "PASS outline"
