source flow/settings.tcl
source flow/eco_settings.tcl
set_thread_count $eco_threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_corners
read_def $::env(IN_DEF)

source $platform_dir/setRC.tcl
foreach corner $timing_corners {
    read_spef -corner $corner $::env(IN_SPEF)
}
read_clocked_constraints $::env(SDC)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

proc report_slack {label} {
    foreach corner $::timing_corners {
        puts [format "%s %s: setup wns %.1f ps, hold wns %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
report_slack before

proc electrical {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
set electrical_before [electrical]

# twins
# a master's twin is the same cell one flavour nearer the primary one, with the same size, pins and
# routing obstructions, so that a swap leaves every wire and via connected as it was
proc box_shape {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        return [list via [[$box getTechVia] getName] [$box xMin] [$box yMin]]
    }
    return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach mterm [$master getMTerms] {
        lappend shape [$mterm getName] [$mterm getIoType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [box_shape $box]
            }
        }
    }
    # the implant layers are the only drawn difference between flavours
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
            lappend shape [box_shape $box]
        }
    }
    return $shape
}

set twins {}
set differing {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^(.*_ASAP7_75t)_([A-Z]+)$} $name -> stem tag]} continue
        set index [lsearch -exact $vt_tags $tag]
        if {$index <= 0} continue
        set twin [[ord::get_db] findMaster ${stem}_[lindex $vt_tags [expr {$index - 1}]]]
        if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */[$twin getName]]]} continue
        if {[footprint $master] eq [footprint $twin]} {
            dict set twins $name $twin
        } else {
            lappend differing $name
        }
    }
}
puts "twins: [dict size $twins] masters with a twin of the same footprint, [llength $differing] without"

# groups kept out, by the timer's names, which lack the database's escapes
proc sta_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_register {master} {
    expr {[$master isSequential] && ![regexp {^ICG} [$master getName]]}
}

set clock_tree {}
set clock_gates {}
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            if {[regexp {^ICG} [get_property $cell ref_name]]} {
                dict set clock_gates [get_full_name $cell] 1
            } else {
                dict set clock_tree [get_full_name $cell] 1
            }
            break
        }
    }
}

# registers that take a data or scan input from an input port, or drive an output port, through
# repeaters only
set port_registers {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp $repeater_pattern [$master getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                } elseif {[is_register $master] && [[$iterm getMTerm] getName] in {D SI}} {
                    dict set port_registers [sta_name $inst] 1
                }
            }
        }
    } else {
        set from [driver $net]
        while {$from ne "NULL" && [string match *dbITerm $from]
               && [regexp $repeater_pattern [[[$from getInst] getMaster] getName]]} {
            set from [driver [[[$from getInst] findITerm A] getNet]]
        }
        if {$from ne "NULL" && [string match *dbITerm $from] && [is_register [[$from getInst] getMaster]]} {
            dict set port_registers [sta_name [$from getInst]] 1
        }
    }
}

# candidates, and what keeps the others
set candidates {}
set held {}
set kept {}
set kept_groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set name [sta_name $inst]
    if {![regexp {_([A-Z]+)$} [$master getName] -> tag] || $tag eq $primary_vt} continue
    set group ""
    if {[dict exists $clock_gates $name]} {
        if {!$eco_swap_clock_gates} { set group "clock gate" }
    } elseif {[dict exists $clock_tree $name]} {
        if {!$eco_swap_clock_tree} { set group "clock tree" }
    } elseif {[dict exists $port_registers $name]} {
        if {!$eco_swap_port_registers} { set group "port register" }
    }
    if {$group ne ""} {
        dict incr kept_groups "$group [dict get $vt_names $tag]"
        lappend kept "$name [$master getName] $group"
        continue
    }
    if {![dict exists $twins [$master getName]]} {
        dict set held $name [list "no twin"]
        continue
    }
    dict set candidates $name $inst
}
dict for {group count} $kept_groups {
    puts "kept: $count $group cells"
}
puts "candidates: [dict size $candidates] cells"

# timing of a cell and its paths, in ps
proc cell_slack {name kind} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin $kind]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc path_ends {kind margin} {
    if {$kind eq "max"} {
        return [find_timing_paths -path_delay max -corner SS -slack_max $margin -group_path_count 1000000 \
            -endpoint_path_count 1]
    }
    return [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
}

# the cells on a path, or with neighbours those that share a net with them: loads change a driver's
# delay, and the timer takes a gate's output slew from the worst of its inputs
proc path_insts {path_end {neighbours 0}} {
    set names {}
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        dict set names [get_full_name $cell] 1
        if {!$neighbours} continue
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
            foreach other [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                dict set names [get_full_name $other] 1
            }
        }
    }
    return [dict keys $names]
}

# the path's pins run from its end back to the clock source
proc path_label {path_end} {
    set pins [[$path_end path] pins]
    set start [lindex $pins end]
    foreach pin [lreverse $pins] {
        if {![sta::is_clock $pin]} {
            set start $pin
            break
        }
    }
    format "%s -> %s" [get_full_name $start] [get_full_name [lindex $pins 0]]
}

# setup or hold that is already below its margin may stay where it is, never fall
foreach kind {max min} margin [list $eco_setup_margin $eco_hold_margin] {
    dict set slack_before $kind {}
    foreach path_end [path_ends $kind $margin] {
        dict set slack_before $kind [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}]
    }
}

# endpoints below the margins that the swaps made worse
proc violations {} {
    set found {}
    foreach kind {max min} margin [list $::eco_setup_margin $::eco_hold_margin] {
        set before [dict get $::slack_before $kind]
        foreach path_end [path_ends $kind $margin] {
            set endpoint [get_full_name [[$path_end path] pin]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - 0.05} {
                lappend found $path_end
            }
        }
    }
    return $found
}

proc swap {name master} {
    [dict get $::candidates $name] swapMaster $master
}

# steps back the cells of the pass on each path below a margin until none is left: those on the path,
# else their neighbours, else cells of earlier passes on the path, which go back to their first flavour;
# a path with a cell stepped back in the same round is left to the next round
proc step_back {pass before stepped_back_name} {
    upvar $stepped_back_name stepped_back
    while {[llength [set found [violations]]]} {
        set round {}
        foreach path_end $found {
            foreach {neighbours earlier} {0 0 1 0 0 1} {
                set names {}
                set waiting 0
                foreach name [path_insts $path_end $neighbours] {
                    if {[dict exists $round $name]} {
                        set waiting 1
                    } elseif {$earlier} {
                        if {[dict exists $::original $name]
                            && [[dict get $::candidates $name] getMaster] ne [dict get $::original $name]} {
                            lappend names $name
                        }
                    } elseif {[dict exists $before $name] && ![dict exists $stepped_back $name]} {
                        lappend names $name
                    }
                }
                if {$waiting} break
                foreach name $names {
                    if {$earlier} {
                        swap $name [dict get $::original $name]
                        dict set ::held $name [list "stepped back" [path_label $path_end]]
                    } else {
                        swap $name [dict get $before $name]
                        dict set stepped_back $name [path_label $path_end]
                    }
                    dict set round $name 1
                }
                if {[llength $names]} break
            }
        }
        if {![dict size $round]} {
            foreach path_end $found {
                puts [format "unresolved: %.1f ps %s" [expr {[$path_end slack] * 1e12}] [path_label $path_end]]
            }
            error "[llength $found] endpoints fell below a margin on paths without a swapped cell"
        }
    }
}

# passes
# each pass takes every candidate with enough slack one flavour up at once and steps back the cells on
# paths that fell below a margin; those cells are then tried again one at a time, by their own slack,
# and stepped back for good where the paths fall again
set original {}
dict for {name inst} $candidates {
    dict set original $name [$inst getMaster]
}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set before {}
    dict for {name inst} $candidates {
        if {[dict exists $held $name]} continue
        set master [$inst getMaster]
        if {![dict exists $twins [$master getName]]} continue
        set slack [cell_slack $name slack_max]
        if {$slack ne "" && $slack < $eco_setup_margin} {
            dict set held $name [list setup [format %.1f $slack]]
        } else {
            dict set before $name $master
        }
    }
    if {![dict size $before]} break
    dict for {name master} $before {
        swap $name [dict get $twins [$master getName]]
    }

    set stepped_back {}
    step_back $pass $before stepped_back

    set order [lsort -real -decreasing -index 0 [lmap name [dict keys $stepped_back] {
        list [cell_slack $name slack_max] $name
    }]]
    set retried {}
    foreach entry $order {
        set name [lindex $entry 1]
        if {[dict exists $held $name]} continue
        swap $name [dict get $twins [[dict get $before $name] getName]]
        set setup [cell_slack $name slack_max]
        if {$setup ne "" && $setup < $eco_setup_margin} {
            swap $name [dict get $before $name]
        } else {
            dict set retried $name [dict get $before $name]
        }
    }
    set again {}
    step_back $pass $retried again
    dict for {name label} $stepped_back {
        if {![dict exists $retried $name] || [dict exists $again $name]} {
            dict set held $name [list "stepped back" $label]
        }
    }

    set taken 0
    dict for {name master} $before {
        if {[[dict get $candidates $name] getMaster] ne $master} {
            incr taken
        }
    }
    puts "pass $pass: [dict size $before] cells tried, $taken kept, [dict size $stepped_back] stepped back and\
        [expr {[dict size $retried] - [dict size $again]}] of them taken again one at a time"
}

set left [llength [violations]]
if {$left} {
    error "$left endpoints below a margin after the swaps"
}
if {[electrical] ne $electrical_before} {
    error "slew, capacitance and fanout violations went from $electrical_before to [electrical]"
}
report_slack after

# the swaps, and the cells that keep a faster flavour with the path that holds them
set swaps {}
dict for {name master} $original {
    set now [[dict get $candidates $name] getMaster]
    if {$now ne $master} {
        lappend swaps "$name [$master getName] [$now getName]"
    }
}
set channel [open $eco_dir/swaps.txt w]
puts $channel [join $swaps \n]
close $channel

set channel [open $eco_dir/kept.txt w]
puts $channel [join $kept \n]
close $channel

set flavours {}
set reasons {}
set paths {}
set channel [open $eco_dir/held.txt w]
dict for {name reason} $held {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> tag
    dict incr flavours [dict get $vt_names $tag]
    dict incr reasons [lindex $reason 0]
    if {[lindex $reason 0] eq "setup"} {
        set path_end [lindex [find_timing_paths -path_delay max -corner SS -through [get_cells $name]] 0]
        lappend reason [path_label $path_end]
    }
    if {[llength $reason] > 1} {
        dict incr paths [lindex $reason end]
    }
    puts $channel "$name [[$inst getMaster] getName] $reason"
}
close $channel
puts "held: [dict size $held] cells ([join [lmap {reason count} $reasons { string cat "$count by " $reason }] {, }]),\
    by flavour $flavours, on [dict size $paths] paths"
foreach entry [lrange [lsort -integer -decreasing -index 1 [lmap {path count} $paths { list $path $count }]] 0 9] {
    puts [format "  %4d held by %s" [lindex $entry 1] [lindex $entry 0]]
}
set steps {}
foreach swap $swaps {
    regexp {_([A-Z]+)$} [lindex $swap 1] -> from
    regexp {_([A-Z]+)$} [lindex $swap 2] -> to
    dict incr steps "[dict get $vt_names $from] to [dict get $vt_names $to]"
}
puts "swapped: [llength $swaps] cells, [join [lmap {step count} $steps { string cat "$count " $step }] {, }]"

write_def $::env(OUT_DEF)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
