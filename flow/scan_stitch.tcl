# scan chains
# chains follow the flops' places in a snake of horizontal stripes, one clock to a chain:
# the clk flops share the first chains and the cfg_clk flops the last ones
set chains $::env(SCAN_CHAINS)
set cfg_chains $::env(SCAN_CFG_CHAINS)
set stripes 24

proc clock_port {net} {
    global clock_of_net
    set start $net
    while {![info exists clock_of_net($net)]} {
        set port ""
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
        if {$port ne ""} {
            set clock_of_net($net) $port
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set clock_of_net($net) ""
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    set clock_of_net($start) $clock_of_net($net)
    return $clock_of_net($net)
}

# flops by clock
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}

# snake order
set core [$block getCoreArea]
set stripe_height [expr {([$core yMax] - [$core yMin]) / $stripes + 1}]
proc snake {places} {
    global stripe_height core
    set rows {}
    foreach place $places {
        lassign $place x y inst
        dict lappend rows [expr {($y - [$core yMin]) / $stripe_height}] $place
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {$row % 2} {
            set sorted [lreverse $sorted]
        }
        foreach place $sorted {
            lappend order [lindex $place 2]
        }
    }
    return $order
}

# cut into chains
# a chain never ends on a synchronizer's first stage, whose output must reach only the second
set plan {}
foreach {clock first count} [list clk 0 [expr {$chains - $cfg_chains}] cfg_clk [expr {$chains - $cfg_chains}] $cfg_chains] {
    set order [snake [dict get $flops $clock]]
    set size [expr {int(ceil(double([llength $order]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $order [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [regexp {(^|[./])stage1([$\[]|$)} [[lindex $members $last] getName]]} {
            set members [linsert [lreplace $members $last $last] 0 [lindex $members $last]]
        }
        dict set plan [expr {$first + $chain}] $members
    }
}

# stitch
foreach chain [lsort -integer [dict keys $plan]] {
    set members [dict get $plan $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $members {
        [$flop findITerm SCD] connect $net
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    # the output was tied low until now
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
    }
    $output connect $net
    puts "scan: chain $chain of [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
