set ::clock_tree_built 1
set design_input $::env(ECO_BASE)
source flow/setup.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set revision $::env(ECO_BUILD)
set started [clock seconds]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# start state
# the fillers go first, so that new and moved cells find room, and come back at the end
remove_fillers
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] cells in the base"

# frozen clock tree
# every cell that drives a clock net, gates included, is left as it is by the repairs
set tree_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set_dont_touch [get_cells [[$driver getInst] getName]]
        incr tree_cells
    }
}
puts "eco: $tree_cells clock tree cells kept"

# north-east strip
# the north row is the row of macros nearest the north edge, and the strip runs from the
# halo of its east-most macro to the core's east edge, in the east half of the die.
# Pins there cross no macro, whose Metal1 to Metal4 are blocked.
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $::env(HALO_OTHER)
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set north_y 0
foreach macro $macros {
    set north_y [expr {max($north_y, [[$macro getBBox] yMin])}]
}
set strip_x0 [expr {[$die xMax] / 2}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] == $north_y} {
        set strip_x0 [expr {max($strip_x0, [$box xMax] + [um $halo])}]
    }
}
set strip_x1 [$core xMax]
puts [format "eco: north-east strip %.2f to %.2f um" [microns $strip_x0] [microns $strip_x1]]

# descriptor ports and their buffers
# the port list runs from desc_data[0] to desc_valid and desc_ready, west to east
set ports {}
for {set bit 0} {[$block findBTerm "desc_data\[$bit\]"] ne "NULL"} {incr bit} {
    lappend ports [$block findBTerm "desc_data\[$bit\]"]
}
lappend ports [$block findBTerm desc_valid] [$block findBTerm desc_ready]
set buffers {}
set register_x 0
foreach port $ports {
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "eco: [$port getName] drives or is driven by [llength $iterms] cells, not one port buffer"
    }
    set buffer [[lindex $iterms 0] getInst]
    lappend buffers $buffer
    set inner [[$buffer findITerm [expr {[$port getIoType] eq "INPUT" ? "X" : "A"}]] getNet]
    set sum 0
    foreach iterm [$inner getITerms] {
        if {[$iterm getInst] ne $buffer} {
            set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
        }
    }
    set register_x [expr {$register_x + $sum / ([llength [$inner getITerms]] - 1)}]
}
set register_x [expr {$register_x / [llength $ports]}]

# pin places
# the group is centred on the cells behind the ports and kept in the strip. Neighbouring
# pins take turns on the vertical layers, each on a track of its layer, and both layers
# must share one track grid.
set layers $::env(DESC_PIN_LAYERS)
set track ""
foreach name $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    lassign [$grid getGridPatternX 0] origin count step
    if {$track ne "" && ($step != $track || $origin != $track_origin)} {
        error "eco: the pin layers $layers have different track grids"
    }
    set track $step
    set track_origin $origin
}
set pitch [um $::env(DESC_PIN_PITCH)]
if {$pitch % $track} {
    error "eco: a pin pitch of $::env(DESC_PIN_PITCH) um puts the layers off their tracks"
}
set span [expr {([llength $ports] - 1) * $pitch}]
set margin [um $::env(DESC_PIN_MARGIN)]
set west [expr {$track_origin + int(ceil(double($strip_x0 + $margin - $track_origin) / $track)) * $track}]
set east [expr {$track_origin + int(floor(double($strip_x1 - $margin - $span - $track_origin) / $track)) * $track}]
set first [expr {max($west, min($east, $track_origin + round(($register_x - $span / 2.0 - $track_origin) / $track) * $track))}]
if {$west > $east} {
    error [format "eco: %d pins at %.2f um need %.2f um, more than the strip holds" \
        [llength $ports] [microns $pitch] [microns $span]]
}
puts [format "eco: descriptor pins from %.2f to %.2f um, centred on their cells at %.2f um" \
    [microns $first] [microns [expr {$first + $span}]] [microns $register_x]]

# pins and buffers move
# each port buffer stands in the top row below its pin, and the legalizer spreads them
global_route -start_incremental
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top_row [expr {[$core yMax] - $row_height}]
set touched {}
set moved {}
set index 0
foreach port $ports buffer $buffers {
    set x [expr {$first + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach net [list [$port getNet] {*}[lmap iterm [$buffer getITerms] {$iterm getNet}]] {
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
    place_pin -pin_name [$port getName] -layer $layer -location [list [microns $x] [expr {[microns [$die yMax]] - 0.5}]] \
        -pin_size {0.2 1.0}
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$x - $width / 2}] $top_row
    $buffer setPlacementStatus PLACED
    dict set moved [$buffer getName] 1
    incr index
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $ports] pins and [dict size $moved] port buffers moved, [dict size $touched] nets to route again"

# legalizing
# cells that keep their master and place are locked, so that only the moved buffers and
# the cells that repair adds or resizes can move
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $::moved $name]} {
            continue
        }
        lassign [dict get $::start $name] master x y
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize
global_route -end_incremental

# detailed route of the moved pins and buffers
detailed_route -output_drc $revision/logs/eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# extracted wires
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::revision/6_final.spef
    read_spef $::revision/6_final.spef
}

# repair
# the new budgets are timed on the extracted wires, since the global routes read several
# tenths of a nanosecond pessimistic here. Slew and load are repaired only where a limit
# is broken, and timing only on paths that miss the margins, in the hook.
# Sign-off reads the kit LEF's cut resistance, which the route stage's repair takes too,
# and at its slow corner 1.12 times the typical capacitance, which the scaled rules give.
# The hook repairs setup once more on those wires, extracted ahead of any change.
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
extract_parasitics -ext_model_file $::env(RCX_SLOW_RULES)
write_spef $revision/6_slow.spef
extract
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
source $::env(ECO_REPAIR_HOOK)
legalize
global_route -end_incremental
detailed_route -output_drc $revision/logs/eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# change count
set added 0
set resized 0
set displaced 0
set removed 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "FILLER_*" $name]} {
        continue
    }
    dict set present $name 1
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        incr displaced
    }
}
dict for {name state} $start {
    if {![dict exists $present $name]} {
        incr removed
    }
}
puts "eco: $added cells added, $displaced moved, $resized resized, $removed removed, in [expr {[clock seconds] - $started}] s"

# results
# they are written ahead of the extraction for the reports, which drops the router's patches
write_db $revision/6_final.odb
write_def $revision/6_final.def
write_verilog $revision/6_final.v

# reports
extract
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -from [get_ports desc_ready] -format end -group_path_count 3
report_checks -to [get_ports {desc_data[*] desc_valid}] -format end -group_path_count 3
report_checks -from [get_ports {s_axis_*}] -format end -group_path_count 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
