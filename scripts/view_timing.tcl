source flow/settings.tcl
set_thread_count $check_threads

set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
lassign $::env(COMPARE_PORTS) input output
# the load that the constraints put on every output
set output_load 5

# the worst path's slack, capture period, and arrivals at its first and last point; each search
# frees the paths of the one before, so the figures are taken at once
proc worst_path {side direction port} {
    set path [lindex [find_timing_paths -$direction [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} {
        error "no $side path $direction $port"
    }
    set points [get_property $path points]
    return [list [get_property $path slack] [get_property [get_property $path endpoint_clock] period] \
        [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

# setup and hold at the input, counted from the clock edge at the clk port, and the latest and
# earliest clock to output; with a zero input delay the port arrival drops out
proc port_figures {} {
    global input output
    lassign [worst_path max from $input] slack period start
    dict set figures setup [expr {$period - $slack - $start}]
    lassign [worst_path min from $input] slack period start
    dict set figures hold [expr {$start - $slack}]
    dict set figures clock_to_output_max [lindex [worst_path max to $output] end]
    dict set figures clock_to_output_min [lindex [worst_path min to $output] end]
    return $figures
}

if {$::env(SIDE) eq "flat"} {

    # routed netlist and parasitics of the views, timed as the model was written
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/$top.spef
    set ::clock_tree_built 1
    set ::without_driving_cell 1
    set SIGNOFF_MODE func
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_load $output_load [get_ports $output]

    # the models leave the clock uncertainty to the top
    set_clock_uncertainty 0 [all_clocks]

    set channel [open $::env(FIGURES) w]
    puts $channel [port_figures]
    close $channel
    exit
}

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

dict for {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
}

# the model's arcs count from its internal clock, and its clock tree arcs add the latency only
# when clocks are propagated
set_propagated_clock [all_clocks]

# the model's checks carry the block's derates and its delay arcs none, so the top derates those
# as it does its own cells, by the 5% that the block's constraints also use
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay 0 -clock clk [get_ports $input]
set_output_delay 0 -clock clk [get_ports $output]
set_load $output_load [get_ports $output]
set model [port_figures]

# against the flat timing of the routed block
set channel [open $::env(FIGURES)]
set flat [read $channel]
close $channel
set tolerance $::env(TOLERANCE)
set worst 0.0
puts [format "%-6s %-22s %10s %10s %10s" $corner "figure (ps)" flat model difference]
dict for {name value} $flat {
    set difference [expr {[dict get $model $name] - $value}]
    set worst [expr {max($worst, abs($difference))}]
    puts [format "%-6s %-22s %10.1f %10.1f %10.1f" $corner $name $value [dict get $model $name] $difference]
}
if {$worst > $tolerance} {
    puts [format "%s: the model differs from the flat timing by up to %.1f ps, over %s ps" $corner $worst $tolerance]
    exit 1
}
puts [format "%s: the model is within %.1f ps of the flat timing at $input and $output" $corner $worst]
