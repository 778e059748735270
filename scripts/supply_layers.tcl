read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set supply_layer TopMetal1
set chip_layer TopMetal2
set faults {}

# supply pins
set supplies {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                lappend faults "[$bterm getName] pin shape on $layer, not $supply_layer"
            }
        }
    }
    if {$shapes == 0} {
        lappend faults "[$bterm getName] has no pin shape"
    }
    dict lappend supplies $type [$bterm getName]
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
        lappend faults "no $type pin"
    }
}
puts "supply pins: [dict values $supplies]"

# chip layer
# nothing of the block may stand on the chip's layer: no supply wire or via, no pin, and no
# pin or obstruction in a cell or macro that the block uses. Signal wires are left to the
# floorplan check's routing layers.
set count 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {$chip_layer in $layers} {
                incr count
                if {$count <= 3} {
                    lappend faults "[$net getName] has a special wire on $chip_layer"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $chip_layer} {
                lappend faults "[$bterm getName] has a pin on $chip_layer"
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
            lappend faults "$name has an obstruction on $chip_layer"
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
                    lappend faults "$name/[$mterm getName] is on $chip_layer"
                }
            }
        }
    }
}
puts "[dict size $masters] masters, $count special shapes on $chip_layer"

if {[llength $faults]} {
    puts "FAIL supply layers: [llength $faults] faults, such as [lrange $faults 0 2]"
    exit 1
}
puts "PASS supply layers"
