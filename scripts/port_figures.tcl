# ports of the groups timed in a mode; PORT_GROUPS holds name, mode and port patterns of each group,
# the groups separated by semicolons
proc group_ports {mode} {
    set clocks [dict keys $::env(CLOCKS)]
    set groups {}
    foreach line [split $::env(PORT_GROUPS) ";"] {
        set patterns [lassign $line name group_mode]
        if {$name eq "" || $group_mode ne $mode} continue
        set ports {}
        foreach port [get_ports $patterns] {
            set port_name [get_full_name $port]
            if {$port_name in $clocks || $port_name in $::async_inputs} continue
            lappend ports $port
        }
        dict set groups $name $ports
    }
    return $groups
}

# worst path at a port as slack, clock period, start and end arrival, and its clocks
proc worst_path {side direction port} {
    set path [lindex [find_timing_paths -$direction $port -path_delay $side] 0]
    if {$path eq ""} {
        return {}
    }
    set points [get_property $path points]
    set capture [get_property $path endpoint_clock]
    return [list [get_property $path slack] [get_property $capture period] \
        [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
        [get_name [get_property $path startpoint_clock]] [get_name $capture]]
}

# setup and hold at an input, counted from the clock edge at its clock port, and the latest and
# earliest clock to output; a port without a timed path gives no figure
proc port_figures {port} {
    set figures {}
    if {[get_property $port direction] eq "input"} {
        set path [worst_path max from $port]
        if {[llength $path]} {
            lassign $path slack period start
            lappend figures setup [lindex $path 4] [expr {$period - $slack - $start}]
        }
        set path [worst_path min from $port]
        if {[llength $path]} {
            lassign $path slack period start
            lappend figures hold [lindex $path 4] [expr {$start - $slack}]
        }
    } else {
        set path [worst_path max to $port]
        if {[llength $path]} {
            lappend figures clock_to_output_max [lindex $path 5] [lindex $path 3]
        }
        set path [worst_path min to $port]
        if {[llength $path]} {
            lappend figures clock_to_output_min [lindex $path 5] [lindex $path 3]
        }
    }
    return $figures
}
