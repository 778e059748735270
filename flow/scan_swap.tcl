# scan flops
# each flop is rebuilt from its scan twin under the same name and nets, with the scan
# enable on SCE, and SCD stays open until the chains are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::env(SCAN_TWINS) $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $::env(SCAN_TWINS) $master]] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
