set ::clock_tree_built 1
set design_input $::env(BUILD)/5_cts.odb
source flow/setup.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# layer use
# Metal2 carries most pin access, so global routing leaves more of it free
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route and repair
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# loads once more, since timing repair can leave a long wire on a small buffer, and a
# setup repair after it to win back what the new sizes cost
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# area back from paths with slack to spare, then setup and hold repair once more
repair_timing -recover_power 100
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
repair_antennas
detailed_placement
check_placement -verbose

# fill
# fill cells go in before detailed routing, which then routes round them. Decap cells
# break the Metal1 spacing rule next to some cells and are left out.
filler_placement $::env(FILL_CELLS)
global_connect

# detailed route
detailed_route -output_drc $build/logs/6_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# repair on extracted wires
# the estimates take each cut at a tenth of the kit LEF's resistance, and the router's
# extraction follows them, where sign-off reads the LEF's 20 ohm on Via1 to Via4. Late
# nets with many cuts then looked up to 0.13 ns faster to the repair than to sign-off,
# so the repair on extracted wires takes the LEF's values.
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}

# antenna ECO
# a gate that the repairs leave over an antenna ratio gets the kit's diode beside it,
# and the changed nets are routed again. The fillers make room for the diodes first.
set antenna_report $build/logs/6_antenna.rpt
check_antennas -report_file $antenna_report
set antenna_net ""
set antenna_gates {}
set report_file [open $antenna_report]
foreach line [split [read $report_file] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
        set antenna_net $name
    } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name] && $antenna_net ne ""} {
        lappend antenna_gates [list $antenna_net $inst_name]
    }
}
close $report_file
puts "route: antenna ECO on [llength [lsort -unique $antenna_gates]] gate pins"
if {[llength $antenna_gates] > 0} {
    set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
    remove_fillers
    set count 0
    foreach gate [lsort -unique $antenna_gates] {
        lassign $gate net_name inst_name
        set diode [odb::dbInst_create $block $diode_master antenna_eco_$count]
        lassign [[$block findInst $inst_name] getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$block findNet $net_name]
        incr count
    }
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $build/logs/6_route_eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[check_antennas] > 0} {
        error "route: antenna violations left after the ECO"
    }
}

# results
# timing is reported afterwards on sign-off's extraction of the DEF (route_report.tcl)
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
