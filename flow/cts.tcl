set design_input $::env(BUILD)/4_place.odb
source flow/setup.tcl
unset_case_analysis [get_ports scan_en]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# sram clock pins
# the tree builder would put the macros on a tree of their own, so they are taken off it
# here and hung on the register tree after it is built
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend sram_clocks $iterm [clock_root [$iterm getNet]]
                $iterm disconnect
            }
        }
    }
}

# trees
# one tree for each clock from its pin, with the branches behind the clock gates balanced
# against the rest. Separate trees on the gate outputs left those branches up to 2 ns apart.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_CELL) \
    -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -balance_levels {*}$::env(CTS_ARGS)

# sram clock pins back on the tree
# each macro clock pin joins the net that drives the nearest leaf buffer with no clock gate
# ahead of it and with room under the fanout limit. One level up the tree the macro is
# clocked a little before its registers, which leaves more of the cycle to the read and
# needs fewer hold cells on its inputs, and it is never gated.

proc gated {net} {
    global gated_net
    if {[info exists gated_net($net)]} {
        return $gated_net($net)
    }
    set driver [driver_of $net]
    set answer 0
    if {$driver ne ""} {
        set cell [$driver getInst]
        if {[$cell findITerm GCLK] ne "NULL"} {
            set answer 1
        } elseif {[$cell findITerm A] ne "NULL" && [[$cell findITerm A] getNet] ne "NULL"} {
            set answer [gated [[$cell findITerm A] getNet]]
        }
    }
    set gated_net($net) $answer
    return $answer
}

set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {![dict exists $leaves $net] && ![gated $net]} {
        set driver [driver_of $net]
        if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
            set parent [[[$driver getInst] findITerm A] getNet]
            if {![dict exists $leaves $parent]} {
                dict set leaves $parent [list {*}[[$driver getInst] getLocation] [clock_root $net]]
                dict set loads $parent [expr {[llength [$parent getITerms]] - 1}]
            }
        }
    }
}
foreach {pin root} $sram_clocks {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 0
    dict for {leaf place} $leaves {
        lassign $place leaf_x leaf_y leaf_root
        if {$leaf_root ne $root || [dict get $loads $leaf] >= $::env(CLOCK_CLUSTER_SIZE)} {
            continue
        }
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $length < $distance} {
            set best $leaf
            set distance $length
        }
    }
    if {$best eq ""} {
        error "cts: no ungated branch for [$macro getName]"
    }
    $pin connect $best
    dict incr loads $best
    puts [format "cts: %s/%s on %s, %.0f um away" [$macro getName] [[$pin getMTerm] getName] [$best getName] [expr {$distance / $dbu}]]
}

# timing after the tree
# the port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build/5_cts.odb
write_def $build/5_cts.def
