set faults {}

# corner of each view
proc header {path} {
    set stream [open $path]
    set text [read $stream 20000]
    close $stream
    set values {}
    foreach key {nom_voltage nom_temperature} {
        if {[regexp "$key\\s*:\\s*(\[-0-9.eE\]+)" $text -> value]} {
            dict set values $key $value
        }
    }
    return $values
}
# the corners run from the slowest to the fastest, each with its view and its cell library
set corners $::env(CHECK_CORNERS)
foreach corner $corners view_file $::env(CHECK_VIEWS) cells_file $::env(CHECK_CELLS) {
    set view [header $view_file]
    set cells [header $cells_file]
    puts "$corner view: $view, cells: $cells"
    if {[dict size $view] != 2 || [dict size $cells] != 2
        || [dict get $view nom_voltage] != [dict get $cells nom_voltage]
        || [dict get $view nom_temperature] != [dict get $cells nom_temperature]} {
        lappend faults "$corner view is not at the corner of its cell library"
    }
}

define_corners {*}$corners
foreach corner $corners view_file $::env(CHECK_VIEWS) {
    read_liberty -corner $corner $view_file
}
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(DESIGN)_wrapper

# wrapper constraints
# every port of the wrapper is timed against both clocks, so each pin of the block meets
# the clock of its own arcs, and the clocks are kept apart as they are in the block
create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_propagated_clock [all_clocks]
set data_in [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set data_in [lsearch -all -inline -not -exact $data_in [get_ports cfg_clk]]
foreach clock {clk cfg_clk} {
    set_input_delay 0.0 -clock $clock -add_delay $data_in
    set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}

# pins that the views leave untimed in func: test_mode and scan_en are held by case
# analysis, and m_axis_tuser[15:12] are constant outputs
set untimed {test_mode scan_en m_axis_tuser[12] m_axis_tuser[13] m_axis_tuser[14] m_axis_tuser[15]}

# arcs at each pin
set slowest [lindex $corners 0]
set fastest [lindex $corners end]
set timed 0
set worst_setup 1e9
set worst_hold 1e9
set slower 0
foreach pin [get_pins u_block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk cfg_clk VDD VSS}} {
        continue
    }
    set direction [get_property $pin direction]
    set found {}
    foreach corner $corners {
        if {$direction eq "input"} {
            set ends [find_timing_paths -to $pin -path_delay max -scenes $corner]
        } else {
            set ends [find_timing_paths -through $pin -path_delay max -scenes $corner]
        }
        if {[llength $ends]} {
            set end [lindex $ends 0]
            dict set found $corner [sta::time_sta_ui [$end data_arrival_time]]
            if {$corner eq $slowest} {
                set worst_setup [expr {min($worst_setup, [sta::time_sta_ui [$end slack]])}]
            }
        }
    }
    if {$name in $untimed} {
        if {[dict size $found]} {
            lappend faults "$name is timed, and func holds it constant"
        }
        continue
    }
    if {[dict size $found] != [llength $corners]} {
        lappend faults "$name has arcs at [dict size $found] of [llength $corners] corners"
        continue
    }
    incr timed
    if {$direction ne "output"} {
        continue
    }
    foreach slow [lrange $corners 0 end-1] fast [lrange $corners 1 end] {
        if {[dict get $found $fast] >= [dict get $found $slow]} {
            incr slower
            if {$slower <= 3} {
                lappend faults [format "%s leaves no earlier at %s (%.3f ns) than at %s (%.3f ns)" \
                    $name $fast [dict get $found $fast] $slow [dict get $found $slow]]
            }
        }
    }
}
foreach end [find_timing_paths -path_delay min -scenes $fastest -group_path_count 1] {
    set worst_hold [sta::time_sta_ui [$end slack]]
}
puts [format "%d pins timed at every corner, worst setup slack %.3f ns at %s, worst hold slack %.3f ns at %s" \
    $timed $worst_setup $slowest $worst_hold $fastest]
puts "outputs no earlier at a faster corner: $slower"

if {[llength $faults]} {
    puts "FAIL timing views: [llength $faults] faults, such as [lrange $faults 0 2]"
    exit 1
}
puts "PASS timing views"
