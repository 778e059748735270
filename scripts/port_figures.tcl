# clocks and port delays of the comparison between the layout and its timing views
# every data port is timed against both clocks, so each port meets the clock of its own
# registers, and the clocks are kept apart as they are in the block
proc port_constraints {} {
    create_clock -name clk -period 8.138 [get_ports clk]
    create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
    set_clock_groups -asynchronous -group clk -group cfg_clk
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set data_in [get_ports -filter "direction == input" *]
    set data_in [lsearch -all -inline -not -exact $data_in [get_ports clk]]
    set data_in [lsearch -all -inline -not -exact $data_in [get_ports cfg_clk]]
    foreach clock {clk cfg_clk} {
        set_input_delay 0.0 -clock $clock -add_delay $data_in
        set_output_delay 0.0 -clock $clock -add_delay [get_ports -filter "direction == output" *]
    }
}

# figures of each port counted from the clock edge at the block's clock pin: the setup
# and hold that an input needs, and the time at which an output leaves
proc port_figures {scene} {
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {clk cfg_clk} || $direction ni {input output}} {
            continue
        }
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay max {*}$scenes]
            if {[llength $ends]} {
                set end [lindex $ends 0]
                dict set figures "$name setup" [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]]
            }
            set ends [find_timing_paths -from $port -path_delay min {*}$scenes]
            if {[llength $ends]} {
                set end [lindex $ends 0]
                dict set figures "$name hold" [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]]
            }
        } else {
            set ends [find_timing_paths -to $port -path_delay max {*}$scenes]
            if {[llength $ends]} {
                dict set figures "$name output" [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
            }
        }
    }
    return $figures
}
