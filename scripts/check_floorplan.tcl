read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name faults} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL $name: [llength $faults] faults, such as [lrange $faults 0 2]"
    } else {
        incr ::passed
        puts "PASS $name"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master getType] in {CORE CORE_SPACER CORE_WELLTAP} && [string match "*fill*" [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.3f of a core of %.3f mm2, target %.2f" $utilization [expr {$core_area / 1e6}] $::env(UTILIZATION)]
set faults {}
if {$utilization > $::env(UTILIZATION) + 0.005} {
    lappend faults [format "%.3f over %.2f" $utilization $::env(UTILIZATION)]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $::env(ASPECT)) > 0.01} {
    lappend faults [format "outline %.3f to 1" $ratio]
}
result utilization $faults

# macro rows and orientation
# pins of every kit SRAM lie on its south edge in R0, so MX turns them north
set plan {
    lane0      RM_IHPSG13_2P_512x32_c2_bm_bist 0 west MX
    lane1      RM_IHPSG13_2P_512x32_c2_bm_bist 0 east MX
    lane2      RM_IHPSG13_2P_512x32_c2_bm_bist 1 west R0
    lane3      RM_IHPSG13_2P_512x32_c2_bm_bist 1 east R0
    flow_table RM_IHPSG13_1P_512x64_c2_bm_bist 2 west MX
    flow_ctx   RM_IHPSG13_1P_512x64_c2_bm_bist 2 east MX
    program0   RM_IHPSG13_1P_256x64_c2_bm_bist 3 west R0
    program1   RM_IHPSG13_1P_256x64_c2_bm_bist 3 east R0
}
set faults {}
set found {}
foreach {name master row column orientation} $plan {
    set matches {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])u_$name\[./\]" [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        lappend faults "$name matches [llength $matches] macros"
        continue
    }
    set inst [lindex $matches 0]
    dict set found $name $inst
    if {[$inst getOrient] ne $orientation} {
        lappend faults "[$inst getName] is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
}
if {[llength $macros] != [llength $plan] / 5} {
    lappend faults "[llength $macros] macros, not [expr {[llength $plan] / 5}]"
}
if {[dict size $found] == [llength $plan] / 5} {
    foreach {name master row column orientation} $plan {
        set box [[dict get $found $name] getBBox]
        dict set rows $row $column $box
    }
    foreach row {0 1 2 3} {
        set west [dict get $rows $row west]
        set east [dict get $rows $row east]
        if {[$west yMin] != [$east yMin]} {
            lappend faults "row $row is not level"
        }
        if {$row > 0 && [$west yMin] <= [[dict get $rows [expr {$row - 1}] west] yMax]} {
            lappend faults "row $row does not stand north of row [expr {$row - 1}]"
        }
    }
    set channel_x0 [[dict get $rows 2 west] xMax]
    set channel_x1 [[dict get $rows 2 east] xMin]
    foreach row {0 1 3} {
        if {abs([[dict get $rows $row west] xMax] - $channel_x0) > $dbu || abs([[dict get $rows $row east] xMin] - $channel_x1) > $dbu} {
            lappend faults "row $row leaves the channel's line"
        }
    }
    set channel [expr {[um $channel_x1] - [um $channel_x0] - 2 * $::env(HALO_OTHER)}]
    set west_strip [expr {[um [[dict get $rows 2 west] xMin]] - [um [$core xMin]] - $::env(HALO_OTHER)}]
    set east_strip [expr {[um [$core xMax]] - [um [[dict get $rows 2 east] xMax]] - $::env(HALO_OTHER)}]
    puts [format "channel %.2f um, west strip %.2f um, east strip %.2f um" $channel $west_strip $east_strip]
    if {$channel < $::env(CHANNEL_MIN) - 0.5 || $channel > 200} {
        lappend faults [format "channel %.2f um" $channel]
    }
    if {$west_strip < $::env(WEST_STRIP_MIN) - 0.5 || $east_strip < $::env(EAST_STRIP_MIN) - 0.5} {
        lappend faults [format "strips %.2f and %.2f um" $west_strip $east_strip]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
result macros $faults

# keep-outs
# every macro has a halo on all sides and a deeper hard blockage along its pin edge,
# and no cell stands in either
set faults {}
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend faults "[$inst getName] has no halo"
        continue
    }
    foreach side {xMin yMin xMax yMax} {
        if {abs([um [$halo $side]] - $::env(HALO_OTHER)) > 0.01} {
            lappend faults "[$inst getName] halo [um [$halo $side]] um on $side"
        }
    }
    set depth [expr {round($::env(HALO_PIN) * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set edge [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
        set edge [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        lassign $edge x0 y0 x1 y1
        if {[$blockage getMaxDensity] == 0 && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "[$inst getName] has no keep-out of $::env(HALO_PIN) um on its pin edge"
    }
    lappend zones [list $inst [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]] [list $inst {*}$edge]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone macro x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend faults "[$inst getName] in the keep-out of [$macro getName]"
        }
    }
}
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
    }
}
if {$partial == 0} {
    lappend faults "no partial blockage in the channel"
}
result keep-outs $faults

# pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set descriptor_edge [expr {[info exists ::env(DESCRIPTOR_EDGE)] ? $::env(DESCRIPTOR_EDGE) : "east"}]
if {$descriptor_edge ni {east north}} {
    error "check: DESCRIPTOR_EDGE is $descriptor_edge, not east or north"
}

# a pin on the north edge must not lie over a macro or its halo
proc over_macro {x} {
    foreach inst $::macros {
        set box [$inst getBBox]
        set halo [expr {round($::env(HALO_OTHER) * $::dbu)}]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo} {
            return 1
        }
    }
    return 0
}

set faults {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [side $bterm]
    if {[regexp {^s_axis_} $name]} {
        set want [expr {$edge eq "west"}]
    } elseif {[regexp {^m_axis_} $name]} {
        set want [expr {$edge eq "east" && $y < $middle}]
    } elseif {[regexp {^desc_} $name] && $descriptor_edge eq "north"} {
        set want [expr {$edge eq "north" && $x > $centre && ![over_macro $x]}]
    } elseif {[regexp {^desc_} $name]} {
        set want [expr {$edge eq "east" && $y > $middle}]
    } elseif {[regexp {^pb_in_} $name] || $name in {clk rst_n}} {
        set want [expr {$edge eq "south" && [info exists channel_x0] && $x > $channel_x0 && $x < $channel_x1}]
    } elseif {[regexp {^pb_out_} $name]} {
        set want [expr {$edge eq "north" && [info exists channel_x0] && $x > $channel_x0 && $x < $channel_x1}]
    } elseif {[regexp {^cfg_} $name]} {
        set want [expr {$edge eq "south" && [info exists channel_x1] && $x > $channel_x1}]
    } elseif {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
        set want [expr {$edge eq "south" && [info exists channel_x0] && $x < $channel_x0}]
    } else {
        set want 0
    }
    if {!$want && $edge eq "north" && [regexp {^desc_} $name]} {
        lappend faults [format "%s at x %.2f on the north edge, west of the centre or over a macro" $name [um $x]]
    } elseif {!$want} {
        lappend faults "$name on the $edge edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
}
result pin-sides $faults

# routing layers
set allowed {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
        set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
        lappend allowed [$layer getName]
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
        set inside 0
    }
}
set faults {}
foreach layer [dict keys $layers] {
    if {$layer ni $allowed} {
        lappend faults "pins on $layer"
    }
}
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
if {$start >= 0} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} [string range $text $start end]] {
        dict set routed $layer 1
    }
}
if {[info exists routed]} {
    foreach layer [dict keys $routed] {
        if {$layer ni [concat Metal1 $allowed]} {
            lappend faults "signal wires on $layer"
        }
    }
}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    lappend faults "the flow routes up to $::env(MAX_ROUTING_LAYER)"
}
result routing-layers $faults

# scan chains
# each chain runs from its scan input to its scan output through flops of one clock,
# and through buffers and inverters alone between them
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_loads {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    lappend found $bterm
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set master [[$iterm getInst] getMaster]
                if {$pin eq "SCD"} {
                    lappend found $iterm
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set faults {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
        lappend faults "[$inst getName] is no scan flop"
    } elseif {[regexp {^sg13g2_sdf} $master]} {
        dict set flops [$inst getName] 0
    }
}
set cfg_first [expr {$::env(SCAN_CHAINS) - $::env(SCAN_CFG_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$input getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain forks or stops after [expr {$last eq {} ? {its input} : $last}] ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match "*BTerm*" $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [$load getName]"
            }
            break
        }
        set flop [$load getInst]
        if {[dict get $flops [$flop getName]]} {
            lappend faults "[$flop getName] is on two chains"
            break
        }
        dict set flops [$flop getName] 1
        dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
        incr length
        set last [$flop getName]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at $last"
            break
        }
    }
    set expected [expr {$chain < $cfg_first ? "clk" : "cfg_clk"}]
    if {[dict keys $clocks] ne [list $expected]} {
        lappend faults "chain $chain is clocked by [dict keys $clocks], not $expected"
    }
    if {[regexp {(^|[./])stage1([$\[]|$)} $last]} {
        lappend faults "chain $chain ends on the synchronizer stage $last"
    }
    puts "chain $chain: $length flops on [dict keys $clocks]"
}
dict for {name on} $flops {
    if {!$on} {
        lappend faults "$name is on no chain"
    }
}
result chains $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
