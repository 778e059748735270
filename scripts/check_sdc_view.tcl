# reads one constraint view of the hand-off with the routed layout, from a working
# folder outside the repository
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set view [file tail $::env(CHECK_SDC)]
if {[catch {source $::env(CHECK_SDC)} message]} {
    puts "FAIL sdc view $view: $message"
    exit 1
}

# both clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {cfg_clk clk}} {
    puts "FAIL sdc view $view: clocks $clocks"
    exit 1
}
puts "PASS sdc view $view: clocks $clocks"
