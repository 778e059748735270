read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)

set faults {}
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
    puts "FAIL abstract: no macro $::env(DESIGN) in $::env(CHECK_LEF)"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "%s: class %s, %.3f by %.3f um" [$master getName] [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
}

# pin table
set table {}
set stream [open $::env(CHECK_PINS)]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ","] name direction edge layer x y
    dict set table $name [list $direction $edge $layer $x $y]
}
close $stream

# signal pins against the table
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {$type in {POWER GROUND}} {
        dict set supplies $type $name
        if {![llength $boxes]} {
            lappend faults "$name has no shape"
        }
        set layers {}
        foreach box $boxes {
            dict set layers [[$box getTechLayer] getName] 1
        }
        if {[dict keys $layers] ne "TopMetal1"} {
            lappend faults "$name has shapes on [dict keys $layers]"
        }
        continue
    }
    incr signals
    if {![dict exists $table $name]} {
        lappend faults "$name is not in the pin table"
        continue
    }
    lassign [dict get $table $name] direction edge layer x y
    if {[string tolower [$mterm getIoType]] ne $direction} {
        lappend faults "$name is [$mterm getIoType], the table says $direction"
    }
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getName] ne $layer} {
        lappend faults "$name is on [[$box getTechLayer] getName], the table says $layer"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($centre_x - $x) > 0.002 || abs($centre_y - $y) > 0.002} {
        lappend faults [format "%s at (%.3f, %.3f), the table says (%s, %s)" $name $centre_x $centre_y $x $y]
    }
    set touches [dict create south [expr {[$box yMin] <= 0}] north [expr {[$box yMax] >= $height}] \
        west [expr {[$box xMin] <= 0}] east [expr {[$box xMax] >= $width}]]
    if {![dict get $touches $edge]} {
        lappend faults "$name does not reach the $edge edge of the outline"
    }
}
puts "signal pins: $signals, pin table: [dict size $table], expected $::env(CHECK_SIGNAL_PINS)"
if {$signals != $::env(CHECK_SIGNAL_PINS) || $signals != [dict size $table]} {
    lappend faults "$signals signal pins"
}
puts "supply pins: [dict values $supplies]"
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
        lappend faults "no $type pin"
    }
}

# obstructions
# the layers of the block's wires and grid are closed over the whole outline, and the
# chip's layer is left free
set closed {}
set open_layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set closed $layer 1
    } else {
        dict set open_layers $layer 1
    }
}
puts "closed layers: [dict keys $closed]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $closed $layer]} {
        lappend faults "$layer is not closed over the outline"
    }
}
if {[dict exists $closed TopMetal2] || [dict exists $open_layers TopMetal2]} {
    lappend faults "an obstruction on TopMetal2"
}

# supply connection
# the block is placed in a trial chip and fed by TopMetal2 straps at a sample pitch, and
# each of its supply straps must take vias through the abstract's obstructions
proc trial_grid {master} {
    read_lef $::env(CELL_LEF)
    read_verilog $::env(CHECK_TRIAL)
    link_design chip_trial
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    initialize_floorplan -die_area [list 0 0 [expr {$width + 240}] [expr {$height + 252}]] \
        -core_area [list 60 60 [expr {$width + 180}] [expr {$height + 192}]] -site CoreSite
    set block [ord::get_db_block]
    set inst [$block findInst u_block]
    $inst setOrient R0
    $inst setLocation [expr {120 * $dbu}] [expr {126 * $dbu}]
    $inst setPlacementStatus FIRM

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS
    define_pdn_grid -name chip
    add_pdn_stripe -grid chip -layer TopMetal2 -width 10 -pitch 120 -offset 30 -spacing 50
    define_pdn_grid -macro -name block -instances u_block -halo 0
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
    pdngen

    set missing {}
    foreach net {VDD VSS} {
        set vias {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        set straps 0
        set fed 0
        set origin [lindex [$inst getLocation] 0]
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                incr straps
                set left [expr {$origin + [$box xMin]}]
                set right [expr {$origin + [$box xMax]}]
                set hit 0
                foreach x $vias {
                    if {$x >= $left && $x <= $right} {
                        incr hit
                    }
                }
                if {$hit} {
                    incr fed
                } else {
                    lappend missing "$net strap at x [expr {double([$box xMin]) / $dbu}]"
                }
            }
        }
        puts "$net: $fed of $straps straps fed from TopMetal2, [llength $vias] vias"
    }
    return $missing
}
if {[catch { trial_grid $master } missing]} {
    lappend faults "trial grid stopped: $missing"
} else {
    foreach strap $missing {
        lappend faults "$strap has no via from TopMetal2"
    }
}

if {[llength $faults]} {
    puts "FAIL abstract: [llength $faults] faults, such as [lrange $faults 0 2]"
    exit 1
}
puts "PASS abstract"
