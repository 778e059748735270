read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set faults {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net} {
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

# scan loads of a net
# a walk through buffers, delay cells and inverters, which the router adds for hold and
# load, to each scan data pin or scan output; each load carries the inversions on its way
proc scan_loads {net inverted} {
    set found {}
    set front [list $net $inverted]
    while {[llength $front]} {
        set next {}
        foreach {net inverted} $front {
            foreach bterm [$net getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    lappend found $bterm $inverted
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [[[$iterm getInst] getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $iterm $inverted
                } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell kind]} {
                    set flip [expr {$inverted ^ [string match "*inv" $kind]}]
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet] $flip
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# chains
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    }
}
set seen {}
set total 0
set output [open $::env(SCAN_CHAIN_FILE) w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$input getNet]
    set inverted 0
    set length 0
    set clocks {}
    set last "scan_in\[$chain\]"
    while 1 {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 2} {
            lappend faults "chain $chain has [expr {[llength $loads] / 2}] scan loads after $last"
            set length -1
            break
        }
        lassign $loads load inverted
        if {[string match "*BTerm*" $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends at [$load getName]"
                set length -1
            }
            break
        }
        set flop [$load getInst]
        if {[dict exists $seen [$flop getName]]} {
            lappend faults "chain $chain meets [$flop getName] a second time"
            set length -1
            break
        }
        dict set seen [$flop getName] $chain
        dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
        incr length
        set last [$flop getName]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at $last, whose Q is open"
            set length -1
            break
        }
    }
    if {$length <= 0} {
        continue
    }
    if {[dict size $clocks] != 1} {
        lappend faults "chain $chain is clocked by [dict keys $clocks]"
        continue
    }
    set clock [dict keys $clocks]
    incr total $length
    puts "chain $chain: $length flops on $clock, [expr {$inverted ? {inverting} : {not inverting}}]"
    puts $output "+length$chain=$length +inverted$chain=$inverted +clock$chain=$clock"
}
close $output
puts "$total of $flops scan flops on $chains chains"
if {$total != $flops} {
    lappend faults "[expr {$flops - $total}] scan flops on no chain"
}

if {[llength $faults]} {
    file delete $::env(SCAN_CHAIN_FILE)
    puts "FAIL scan chain trace: [llength $faults] faults, such as [lrange $faults 0 2]"
    exit 1
}
puts "PASS scan chain trace"
