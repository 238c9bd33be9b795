source flow/settings.tcl
source scripts/port_figures.tcl
set_thread_count $check_threads

set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(CORNER)
set mode $::env(MODE)
set grade $::env(GRADE)
set tolerance $::env(TOLERANCE)
# the load that the constraints put on every output
set output_load 5

# flat figures by port, the clock that each port's delay is set on, and the periods
set flat {}
set port_clock {}
set flat_periods {}
set channel [open $::env(FLAT)]
foreach line [split [read $channel] \n] {
    set figures [lassign $line group port]
    if {$group eq ""} continue
    if {$group eq "clock"} {
        dict set flat_periods $port [lindex $figures 0]
        continue
    }
    dict set flat $port {}
    foreach {name clock value} $figures {
        dict set flat $port $name $value
        dict set port_clock $port $clock
    }
}
close $channel

# the model in a wrapper
read_lef $tech_lef
read_lef $views/$top.lef
read_liberty $views/${top}_$corner.lib
set names {}
set declarations {}
set connections {}
set channel [open $::env(PORTS)]
foreach line [split [read $channel] \n] {
    if {![regexp {^(input|output) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} continue
    lappend names $name
    lappend declarations [expr {$msb == 0 && $lsb == 0 ? "$direction $name;" : "$direction \[$msb:$lsb\] $name;"}]
    lappend connections ".$name\($name\)"
}
close $channel
set channel [open $::env(WRAPPER) w]
puts $channel "module view_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    puts $channel "  $declaration"
}
puts $channel "  $top model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $::env(WRAPPER)
link_design view_wrapper

# clocks of the mode and grade, as its constraints view defines them
set view_periods {}
set channel [open $views/${top}_${mode}_$grade.sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
        create_clock -name $clock -period $period [get_ports $clock]
        dict set view_periods $clock $period
    }
}
close $channel

# the model's arcs count from its internal clock, and its clock tree arcs add the latency only
# when clocks are propagated
set_propagated_clock [all_clocks]

# the model's checks carry the block's derates and its delay arcs none, so the top derates those
# as it does its own cells, by the 5% that the block's constraints also use
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# each port on the clock of its flat figures; a port without any gets both clocks, so that an arc
# of the model that the flat timing lacks still shows
set groups [group_ports $mode]
dict for {group ports} $groups {
    foreach port $ports {
        set name [get_full_name $port]
        set clocks [expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : [all_clocks]}]
        set add {}
        foreach clock $clocks {
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock {*}$add $port
            } else {
                set_output_delay 0 -clock $clock {*}$add $port
                set_load $output_load $port
            }
            set add -add_delay
        }
    }
}

# the port figures do not move with the period, so a view with the other grade's clocks would pass them;
# its periods are held to those of the flat timing
set failed 0
set mismatched {}
foreach clock [lsort -unique [concat [dict keys $flat_periods] [dict keys $view_periods]]] {
    if {![dict exists $flat_periods $clock] || ![dict exists $view_periods $clock]
        || abs([dict get $flat_periods $clock] - [dict get $view_periods $clock]) > 0.01} {
        lappend mismatched $clock
    }
}
set text [join [lmap {clock period} $view_periods { format "%s %g" $clock $period }] {, }]
if {![dict size $flat_periods] || [llength $mismatched]} {
    incr failed
    puts [format "FAIL %-2s %-8s %-5s clocks   view %s, flat %s" $corner $grade $mode $text \
        [join [lmap {clock period} $flat_periods { format "%s %g" $clock $period }] {, }]]
} else {
    puts [format "ok   %-2s %-8s %-5s clocks   %s, as in the flat timing" $corner $grade $mode $text]
}

# the worst difference of each group, and every figure that only one side has
set table [open $::env(TABLE) w]
puts $table [format "%-8s %-24s %-20s %10s %10s %10s" group port figure flat model difference]
dict for {group ports} $groups {
    set worst {}
    set unmatched {}
    set count 0
    foreach port $ports {
        set name [get_full_name $port]
        set model [port_figures $port]
        set flat_figures [expr {[dict exists $flat $name] ? [dict get $flat $name] : {}}]
        set model_figures {}
        foreach {figure clock value} $model {
            dict set model_figures $figure $value
        }
        foreach figure [lsort -unique [concat [dict keys $flat_figures] [dict keys $model_figures]]] {
            if {![dict exists $flat_figures $figure] || ![dict exists $model_figures $figure]} {
                lappend unmatched "$name $figure in [expr {[dict exists $flat_figures $figure] ? {flat} : {model}}] only"
                continue
            }
            set flat_value [dict get $flat_figures $figure]
            set model_value [dict get $model_figures $figure]
            set difference [expr {$model_value - $flat_value}]
            puts $table [format "%-8s %-24s %-20s %10.1f %10.1f %10.1f" $group $name $figure $flat_value $model_value $difference]
            incr count
            if {![llength $worst] || abs($difference) > abs([lindex $worst end])} {
                set worst [list $name $figure $flat_value $model_value $difference]
            }
        }
    }
    set pass [expr {![llength $unmatched] && (![llength $worst] || abs([lindex $worst end]) <= $tolerance)}]
    if {!$pass} {
        incr failed
    }
    set text [format "%-4s %-2s %-8s %-5s %-8s %3d ports %4d figures" [expr {$pass ? "ok" : "FAIL"}] $corner $grade $mode \
        $group [llength $ports] $count]
    if {[llength $worst]} {
        lassign $worst name figure flat_value model_value difference
        append text [format ", worst %s %s: flat %.1f, model %.1f, difference %+.1f ps" $name $figure $flat_value \
            $model_value $difference]
    } else {
        append text ", no arcs on either side"
    }
    if {[llength $unmatched]} {
        append text ", [llength $unmatched] on one side only: [join [lrange $unmatched 0 2] {; }]"
    }
    puts $text
}
close $table
if {$failed} {
    puts "$corner $grade $mode: $failed of [expr {[dict size $groups] + 1}] checks failed against the flat timing"
    exit 1
}
