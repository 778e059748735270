foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# unannotated drivers
# an output that drives no load has no wire to extract, such as the frame buffer's
# unused read data on port A, and is left out
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set faults {}
set idle 0
set drivers 0
foreach line [split $report "\n"] {
    if {[regexp {Found (\d+) partially unannotated} $line -> count] && $count > 0} {
        lappend faults "$count drivers partially annotated"
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr drivers
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend faults "$name is not found"
        continue
    }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "input"} {
                incr loads
            }
        }
        incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads > 0} {
        lappend faults "$name drives $loads loads without parasitics"
    } else {
        incr idle
    }
}
set nets [llength [get_nets *]]
puts "$nets nets, $drivers drivers without parasitics, $idle of them without a load"

if {[llength $faults]} {
    puts "FAIL parasitics: [llength $faults] faults, such as [lrange $faults 0 2]"
    exit 1
}
puts "PASS parasitics"
