set design_input $::env(BUILD)/1_synth.v
source flow/setup.tcl

set db [ord::get_db]
set site_width 0.48
set row_height 3.78
set halo $::env(HALO_OTHER)
set pin_halo $::env(HALO_PIN)

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc macro_size {name} {
    set master [$::db findMaster $name]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# core size
# the outline was fixed at RTL freeze and no longer follows the netlist. the cell
# area, with each flop counted as its scan twin and GROWTH for the clock tree and
# repair, gives only the expected utilization
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::env(SCAN_TWINS) [$master getName]]} {
        set master [$db findMaster [dict get $::env(SCAN_TWINS) [$master getName]]]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_x0 [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set core_y0 [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
set expected [expr {($macro_area + $::env(GROWTH) * $cell_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 with %d scan flops, macros %.0f um2, growth %.2f, expected utilization %.3f" \
    $cell_area $flops $macro_area $::env(GROWTH) $expected]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# columns
# the wide macros need two columns, the channel and both strips. A narrow core gives up
# the west strip down to its minimum first and then the channel, and a wide one feeds
# the east strip.
lassign [macro_size RM_IHPSG13_2P_512x32_c2_bm_bist] lane_width lane_height
lassign [macro_size RM_IHPSG13_1P_512x64_c2_bm_bist] flow_width flow_height
lassign [macro_size RM_IHPSG13_1P_256x64_c2_bm_bist] program_width program_height
set west_strip $::env(WEST_STRIP)
set channel $::env(CHANNEL_WIDTH)
set spare [expr {$core_width - 2 * $flow_width - 4 * $halo - $west_strip - $channel - $::env(EAST_STRIP_MIN)}]
if {$spare < 0} {
    set west_strip [expr {max($::env(WEST_STRIP_MIN), $west_strip + $spare)}]
    set spare [expr {$core_width - 2 * $flow_width - 4 * $halo - $west_strip - $channel - $::env(EAST_STRIP_MIN)}]
}
if {$spare < 0} {
    set channel [expr {$channel + $spare}]
    if {$channel < $::env(CHANNEL_MIN)} {
        error "floorplan: the core is [format %.1f [expr {$::env(CHANNEL_MIN) - $channel}]] um too narrow for the macro rows"
    }
}
set west_x [snap [expr {$core_x0 + $west_strip + $halo}] $site_width]
set channel_x0 [expr {$west_x + $flow_width + $halo}]
set channel_x1 [expr {$channel_x0 + $channel}]
set east_x [snap [expr {$channel_x1 + $halo}] $site_width]
set channel_x [expr {($channel_x0 + $channel_x1) / 2}]
puts [format "floorplan: west strip %.2f um, channel %.2f to %.2f um, east strip %.2f um" \
    $west_strip $channel_x0 $channel_x1 [expr {$core_x1 - $east_x - $flow_width - $halo}]]

# rows
# the frame buffer rows face each other across the frame band, and the flow rows
# face the format programs across the parse band, which takes the rest of the height
set row_y [dict create \
    south [expr {$core_y0 + $halo}] \
    middle_lower [expr {$core_y0 + $halo + $lane_height + 2 * $pin_halo + $::env(FRAME_BAND)}] \
    north [expr {$core_y1 - $halo - $program_height}]]
dict set row_y middle_upper [expr {[dict get $row_y middle_lower] + $lane_height + 2 * $halo}]
dict for {row y} $row_y {
    dict set row_y $row [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
}
set frame_band_y0 [expr {[dict get $row_y south] + $lane_height + $pin_halo}]
set frame_band_y1 [expr {[dict get $row_y middle_lower] - $pin_halo}]
set parse_band_y0 [expr {[dict get $row_y middle_upper] + $flow_height + $pin_halo}]
set parse_band_y1 [expr {[dict get $row_y north] - $pin_halo}]
puts [format "floorplan: frame band %.2f to %.2f um, parse band %.2f to %.2f um" \
    $frame_band_y0 $frame_band_y1 $parse_band_y0 $parse_band_y1]

# macros
set plan {
    lane0      RM_IHPSG13_2P_512x32_c2_bm_bist south        west MX
    lane1      RM_IHPSG13_2P_512x32_c2_bm_bist south        east MX
    lane2      RM_IHPSG13_2P_512x32_c2_bm_bist middle_lower west R0
    lane3      RM_IHPSG13_2P_512x32_c2_bm_bist middle_lower east R0
    flow_table RM_IHPSG13_1P_512x64_c2_bm_bist middle_upper west MX
    flow_ctx   RM_IHPSG13_1P_512x64_c2_bm_bist middle_upper east MX
    program0   RM_IHPSG13_1P_256x64_c2_bm_bist north        west R0
    program1   RM_IHPSG13_1P_256x64_c2_bm_bist north        east R0
}
set found {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set places {}
    foreach {name master row column orientation} $plan {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])u_$name\[./\]" [$inst getName]]} {
            lappend places $name
        }
    }
    if {[llength $places] != 1} {
        error "floorplan: macro [$inst getName] fits [llength $places] places of the plan"
    }
    dict set found [lindex $places 0] $inst
}
if {[dict size $found] != [llength $plan] / 5} {
    error "floorplan: found [dict size $found] of [expr {[llength $plan] / 5}] macros"
}

foreach {name master row column orientation} $plan {
    set inst [dict get $found $name]
    lassign [macro_size $master] width height
    if {$column eq "west"} {
        set x [snap [expr {$channel_x0 - $halo - $width}] $site_width]
    } else {
        set x $east_x
    }
    set y [dict get $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # keep-out, a halo all round and a hard blockage as deep as the pin-side halo
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
    if {$orientation eq "MX"} {
        odb::dbBlockage_create $block [um $x] [um [expr {$y + $height}]] [um [expr {$x + $width}]] [um [expr {$y + $height + $pin_halo}]]
    } else {
        odb::dbBlockage_create $block [um $x] [um [expr {$y - $pin_halo}]] [um [expr {$x + $width}]] [um $y]
    }
    puts [format "floorplan: %-10s %-24s %s at %.2f %.2f" $name [$inst getName] $orientation $x $y]
}
cut_rows -halo_width_x $halo -halo_width_y $pin_halo

# channel
# beside the macro rows a partial blockage keeps room for the crossing bus, its
# repeaters and the clock trunk
foreach {bottom top} [list \
    [dict get $row_y south] [expr {[dict get $row_y south] + $lane_height}] \
    [dict get $row_y middle_lower] [expr {[dict get $row_y middle_upper] + $flow_height}] \
    [dict get $row_y north] [expr {[dict get $row_y north] + $program_height}]] {
    set blockage [odb::dbBlockage_create $block [um $channel_x0] [um $bottom] [um $channel_x1] [um $top]]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# core size record
set record [open $build/2_floorplan.txt w]
foreach {name value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area growth $::env(GROWTH) \
    expected_utilization $expected core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height west_strip_um $west_strip channel_um $channel] {
    puts $record "$name $value"
}
close $record

# scan flops
# the swap comes before the regions, since it makes each flop anew
source flow/scan_swap.tcl

# regions
proc region {name x0 y0 x1 y1 members} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
        $region addInst $inst
    }
    puts [format "floorplan: region %-14s %4d cells in %.2f %.2f %.2f %.2f" $name [llength $members] $x0 $y0 $x1 $y1]
}

# crossing bus stages
# stage 1 sits in the frame band and stage 2 in the north half of the parse band, both
# on the channel, so each bit runs straight from its south pin to its north pin
set stage1 {}
set stage2 {}
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])u_crossing_bus[./]stage1_} [$inst getName]]} {
        lappend stage1 $inst
    } elseif {[regexp {(^|[./])u_crossing_bus[./]stage2_} [$inst getName]]} {
        lappend stage2 $inst
    }
}
region bus_stage1 [expr {$channel_x - $::env(STAGE1_WIDTH) / 2}] $frame_band_y0 \
    [expr {$channel_x + $::env(STAGE1_WIDTH) / 2}] $frame_band_y1 $stage1
region bus_stage2 $channel_x0 [expr {($parse_band_y0 + $parse_band_y1) / 2}] $channel_x1 $parse_band_y1 $stage2

# crossing bus repeaters
# each bit's wire from stage 1 to stage 2 is about 900 um long, so it gets a repeater in
# the channel beside the middle rows, kept out of reach of repair, which once put a
# small buffer with 400 fF on such a wire
set repeater_y [expr {([dict get $row_y middle_lower] + [dict get $row_y middle_upper] + $flow_height) / 2}]
set columns 16
set index 0
set repeaters {}
foreach flop $stage1 {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set x [expr {$channel_x0 + $halo + ($index % $columns + 0.5) * ($channel - 2 * $halo) / $columns}]
    set y [expr {$repeater_y + ($index / $columns - 8) * $row_height}]
    lappend repeaters [insert_buffer -net [$net getName] -buffer_cell $::env(BUS_REPEATER) -location [list $x $y] \
        -buffer_name bus_repeater -net_name bus_repeater]
    incr index
}
set_dont_touch $repeaters
puts "floorplan: $index crossing bus repeaters"

# stage 1 drives its wire across the middle-lower row to the repeater, which left two
# of its flops over the 300 fF load limit, so stage 1 takes the stronger scan flop
set strong_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set strengthened 0
foreach flop $stage1 {
    if {[[$flop getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $flop swapMaster $strong_flop
        incr strengthened
    }
}
puts "floorplan: $strengthened stage 1 flops on sg13g2_sdfrbpq_2"

# sram capture registers
# each read lands in a register along the macro's pin edge just outside the halo, since
# the read leaves about 0.6 ns for wire and setup. A register counts as a macro's capture
# register if one of its outputs reaches the data pin through at most three gates, and
# through no other macro's
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
foreach {name master row column orientation} $plan {
    set inst [dict get $found $name]
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth <= 3 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach pin [data_loads $net] {
                set cell [$pin getInst]
                set master [$cell getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[[$pin getMTerm] getName] eq "D"} {
                        lappend owner([$cell getName]) $name
                    }
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
}
foreach {name master row column orientation} $plan {
    set inst [dict get $found $name]
    set members {}
    foreach flop [array names owner] {
        if {[lsort -unique $owner($flop)] eq [list $name]} {
            lappend members [$block findInst $flop]
        }
    }
    lassign [macro_size $master] width height
    lassign [$inst getLocation] x y
    set x0 [expr {double($x) / $dbu}]
    set y0 [expr {double($y) / $dbu}]
    if {$orientation eq "MX"} {
        set bottom [expr {$y0 + $height + $pin_halo}]
        set top [expr {$bottom + $::env(CAPTURE_DEPTH)}]
    } else {
        set top [expr {$y0 - $pin_halo}]
        set bottom [expr {$top - $::env(CAPTURE_DEPTH)}]
    }
    region capture_$name $x0 $bottom [expr {$x0 + $width}] $top $members
}

# pins
# each group is centred on the cells it serves, neighbouring pins take turns on two
# layers, and every pin lies on a track of its layer
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            regexp {\[(\d+)\]$} $name -> bit
            lappend bits [list [expr {[info exists bit] ? $bit : 0}] $name]
            unset -nocomplain bit
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

proc place_group {names edge start pitch layers} {
    set index 0
    foreach name $names {
        set offset [expr {$start + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            south { place_pin -pin_name $name -layer $layer -location [list $offset 0.5] -pin_size {0.2 1.0} }
            north { place_pin -pin_name $name -layer $layer -location [list $offset [expr {$::die_height - 0.5}]] -pin_size {0.2 1.0} }
            west { place_pin -pin_name $name -layer $layer -location [list 0.5 $offset] -pin_size {1.0 0.2} }
            east { place_pin -pin_name $name -layer $layer -location [list [expr {$::die_width - 0.5}] $offset] -pin_size {1.0 0.2} }
        }
        incr index
    }
}

proc centred {names centre pitch step} {
    return [snap [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}] $step]
}

# crossing bus
# two halves of 136 pins at the channel's mouths, with clk and rst_n between them
set bus_in [ports {pb_in_data[*] pb_in_ctrl[*]}]
set bus_out [ports {pb_out_data[*] pb_out_ctrl[*]}]
set bus_pitch $::env(BUS_PIN_PITCH)
set clock_x [snap [expr {$channel_x - 2.4}] $site_width]
set west_half_x [expr {$clock_x - 4.8 - 135 * $bus_pitch}]
set east_half_x [expr {$clock_x + 9.6}]
set vertical {Metal2 Metal4}
place_group [lrange $bus_in 0 135] south $west_half_x $bus_pitch $vertical
place_group [lrange $bus_in 136 end] south $east_half_x $bus_pitch $vertical
place_group [lrange $bus_out 0 135] north $west_half_x $bus_pitch $vertical
place_group [lrange $bus_out 136 end] north $east_half_x $bus_pitch $vertical
place_group {clk rst_n} south $clock_x 4.8 $vertical

# south edge
set south_pitch $::env(SOUTH_PIN_PITCH)
set west_lane_x [expr {[lindex [[dict get $found lane0] getLocation] 0] / $dbu}]
set east_lane_x1 [expr {[lindex [[dict get $found lane1] getLocation] 0] / $dbu + $lane_width}]
set test [ports {test_mode scan_en scan_in[*] scan_out[*]}]
place_group $test south [centred $test [expr {($core_x0 + $west_lane_x - $halo) / 2}] $south_pitch $site_width] $south_pitch $vertical
set register_port [ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_error cfg_rdata[*]}]
set middle [expr {[llength $register_port] / 2}]
set register_port [concat [lrange $register_port 0 [expr {$middle - 1}]] {cfg_clk cfg_rst_n} [lrange $register_port $middle end]]
place_group $register_port south [centred $register_port [expr {($east_lane_x1 + $halo + $core_x1) / 2}] $south_pitch $site_width] \
    $south_pitch $vertical

# west and east edges
set side_pitch $::env(SIDE_PIN_PITCH)
set horizontal {Metal3 Metal5}
set ingress [ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready}]
place_group $ingress west [centred $ingress [expr {($parse_band_y0 + $parse_band_y1) / 2}] $side_pitch 0.42] $side_pitch $horizontal
set frames [ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid m_axis_tready}]
place_group $frames east [centred $frames [expr {($frame_band_y0 + $frame_band_y1) / 2}] $side_pitch 0.42] $side_pitch $horizontal
set descriptors [ports {desc_data[*] desc_valid desc_ready}]
set top_pin [expr {floor(($core_y1 - 2) / 0.42) * 0.42}]
place_group $descriptors east [expr {$top_pin - ([llength $descriptors] - 1) * $side_pitch}] $side_pitch $horizontal

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] pins have no place, such as [lindex $unplaced 0]"
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
