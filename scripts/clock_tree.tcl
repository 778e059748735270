set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set faults {}

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# clock-path slew limit
# the limit is read from the constraints' own text, and a line that names the clock path
# but gives no plain number fails rather than leaving the slews unchecked
set file [open $::env(CLOCK_SDC)]
set slew_limit ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp -- {-clock_path} $line]} {
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line match value]} {
            lappend faults "clock-path slew limit not read from: $line"
        } elseif {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}
close $file

# tree walk
# every load of a clock net that is not a repeater's input or a clock gate's clock is a sink
proc tree_output {pin} {
    set cell [get_name [[$pin instance] cell]]
    set port [get_property $pin lib_pin_name]
    if {!([regexp {^sg13g2_(buf|inv|dlygate)} $cell] && $port eq "A") && !([regexp {^sg13g2_slgcp} $cell] && $port eq "CLK")} {
        return ""
    }
    return [get_pins -of_objects [$pin instance] -filter "direction==output"]
}

# rising edge at a pin, late and early
proc arrival {pin analysis} {
    foreach vertex [$pin vertices] {
        if {$vertex ne "NULL"} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $analysis]
            if {$path ne "NULL"} {
                return [sta::time_sta_ui [$path arrival]]
            }
        }
    }
    return ""
}

sta::find_timing 1
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    set tree_pins {}
    set front [get_property $clock sources]
    set visited {}
    while {[llength $front]} {
        set next {}
        foreach source $front {
            if {[$source instance] eq [sta::top_instance]} {
                set net [get_nets -quiet [get_full_name $source]]
            } else {
                set net [get_nets -quiet -of_objects $source]
            }
            if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
                continue
            }
            dict set visited [get_full_name $net] 1
            lappend tree_pins $source
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                lappend tree_pins $pin
                set output [tree_output $pin]
                if {$output eq ""} {
                    lappend sinks $pin
                } else {
                    lappend next $output
                }
            }
        }
        set front $next
    }

    # insertion and skew
    # both come from the late arrivals of the rising edge, with the constraints' derates on
    # every sink alike. The spread from the earliest early arrival is printed beside them.
    set count 0
    set macros 0
    set latest ""
    set earliest ""
    set earliest_early ""
    foreach pin $sinks {
        set late [arrival $pin max]
        set early [arrival $pin min]
        if {$late eq "" || $early eq ""} {
            lappend faults "$name: no arrival at [get_full_name $pin]"
            continue
        }
        incr count
        if {[string match "RM_*" [get_name [[$pin instance] cell]]]} {
            incr macros
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {$earliest eq "" || $late < [lindex $earliest 0]} {
            set earliest [list $late [get_full_name $pin]]
        }
        if {$earliest_early eq "" || $early < $earliest_early} {
            set earliest_early $early
        }
    }
    if {$count == 0} {
        lappend faults "$name: no sink found"
        continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts [format "%s %s %s: %d sinks (%d macro pins), insertion %.3f ns, skew %.3f ns" \
        $mode $corner $name $count $macros $insertion $skew]
    puts [format "  late arrivals %.3f ns at %s to %.3f ns at %s" \
        [lindex $earliest 0] [lindex $earliest 1] $insertion [lindex $latest 1]]
    puts [format "  earliest early arrival %.3f ns, %.3f ns before the latest late one" $earliest_early [expr {$insertion - $earliest_early}]]
    if {$insertion > $insertion_limit} {
        lappend faults [format "%s insertion %.3f ns over %.2f" $name $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend faults [format "%s skew %.3f ns over %.2f" $name $skew $skew_limit]
    }

    # slew at every pin of the tree
    set worst ""
    set worst_sink ""
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
            lappend faults [format "%s slew %.3f ns at %s over %s" $name $slew [get_full_name $pin] $slew_limit]
        }
    }
    foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {$worst_sink eq "" || $slew > [lindex $worst_sink 0]} {
            set worst_sink [list $slew [get_full_name $pin]]
        }
    }
    puts [format "  slew at most %.3f ns over %d tree pins (at %s), %.3f ns at the sinks (at %s)" \
        [lindex $worst 0] [llength $tree_pins] [lindex $worst 1] [lindex $worst_sink 0] [lindex $worst_sink 1]]
}

if {$slew_limit eq ""} {
    puts "$mode $corner: the constraints set no clock-path slew limit"
}
if {[llength $faults]} {
    puts "FAIL clock tree $mode $corner: [llength $faults] faults, such as [lrange $faults 0 2]"
    exit 1
}
puts "PASS clock tree $mode $corner"
