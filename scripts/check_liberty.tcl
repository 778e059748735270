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

# the corners run from the slowest to the fastest, each with its view, its cell library
# and the figures of the routed layout at that corner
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

source scripts/port_figures.tcl
port_constraints
set_load $::env(CHECK_LOAD) [all_outputs]

# pins that the views leave untimed in func: test_mode and scan_en are held by case
# analysis, and m_axis_tuser[15:12] are constant outputs
set untimed {test_mode scan_en m_axis_tuser[12] m_axis_tuser[13] m_axis_tuser[14] m_axis_tuser[15]}

# arcs at each pin
set slowest [lindex $corners 0]
set fastest [lindex $corners end]
set timed 0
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
            dict set found $corner [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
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
puts "$timed pins timed at every corner, outputs no earlier at a faster corner: $slower"

# views against the routed layout
# each figure of the view must lie within the tolerance of the same figure timed on the
# routed layout with its extracted parasitics
set tolerance $::env(CHECK_TOLERANCE)
foreach corner $corners flat_file $::env(CHECK_FLAT) {
    set flat {}
    set stream [open $flat_file]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 3} {
            dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
        }
    }
    close $stream
    set view [port_figures $corner]
    set worst 0.0
    set worst_key ""
    set apart 0
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
        if {[lindex $key 0] in $untimed} {
            continue
        }
        if {![dict exists $flat $key] || ![dict exists $view $key]} {
            incr apart
            if {$apart <= 3} {
                lappend faults "$corner: $key only in [expr {[dict exists $flat $key] ? {the layout} : {the view}}]"
            }
            continue
        }
        set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_key $key
        }
        if {abs($difference) > $tolerance} {
            incr apart
            if {$apart <= 3} {
                lappend faults [format "%s: %s is %.3f ns in the view and %.3f ns on the layout" \
                    $corner $key [dict get $view $key] [dict get $flat $key]]
            }
        }
    }
    puts [format "%s: %d figures, largest difference %+.4f ns (%s), %d apart" \
        $corner [dict size $view] $worst $worst_key $apart]
}

if {[llength $faults]} {
    puts "FAIL timing views: [llength $faults] faults, such as [lrange $faults 0 2]"
    exit 1
}
puts "PASS timing views"
