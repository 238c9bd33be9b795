source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    expr {double($value) / $::dbu}
}

proc item {name pass text} {
    if {$pass} {
        puts [format "%-5s %-22s %s" ok $name $text]
    } else {
        puts [format "%-5s %-22s %s" FAIL $name $text]
        incr ::failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
item outline [expr {abs($ratio - $die_aspect) < 0.005}] \
    [format "die %.3f x %.3f um, width %.3f times the height" [um [$die dx]] [um [$die dy]] $ratio]

# utilization
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        lappend taps $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set placed [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set flops [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] $scan_flop_pattern]]
set hold_area [expr {$flops * $hold_area_per_flop + $macro_count * $macro_inputs * $hold_area_per_macro_input}]
set room [expr {$target_utilization * $core_area - $cell_area - $tap_area - $macro_area}]
item utilization [expr {$placed <= $target_utilization}] \
    [format "%.1f%% placed (cells %.0f, taps %.0f, macros %.0f um2 over %.0f)" \
        [expr {100 * $placed}] $cell_area $tap_area $macro_area $core_area]
item growth_room [expr {$room >= $hold_area}] \
    [format "%.0f um2 left below %.0f%% for the tree and repair, the hold cells need about %.0f" \
        $room [expr {100 * $target_utilization}] $hold_area]

# macros: one row on the north edge, banks 0 to 7 west to east, even banks mirrored
item macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] $macro_master"
set banks [macro_banks $macros]
set previous_right ""
set row_ok 1
set orient_ok 1
set channels {}
set core_top [um [$core yMax]]
foreach bank $banks {
    lassign $bank index inst
    set box [$inst getBBox]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
        set orient_ok 0
    }
    if {$core_top - [um [$box yMax]] > $macro_y_grid || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        set row_ok 0
    }
    if {$previous_right ne ""} {
        if {[$box xMin] <= $previous_right} {
            set row_ok 0
        }
        lappend channels [expr {[um [$box xMin]] - [um $previous_right]}]
    }
    set previous_right [$box xMax]
}
item macro_row $row_ok "flush with the north edge of the core, fixed, west to east in bank order"
item macro_orientation $orient_ok \
    "[join [lmap bank $banks { string cat [lindex $bank 0] : [[lindex $bank 1] getOrient] }] { }]"
set pin_channel_ok 1
set gap_ok 1
foreach width $channels position [lsearch -all $channels *] {
    if {$position % 2 == 0} {
        if {abs($width - $pin_channel) > 0.2} {
            set pin_channel_ok 0
        }
    } elseif {$width < 2 * $macro_halo} {
        set gap_ok 0
    }
}
item pin_channels $pin_channel_ok "[join [lmap width $channels { format %.2f $width }] { }] um between banks"
item pair_channels $gap_ok "at least [expr {2 * $macro_halo}] um between pairs"

# keep-outs: a halo on every macro, and no cell or row inside it
set halo_ok 1
set keep_outs {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo - 0.001 || [um [$halo yMin]] < $macro_halo - 0.001
        || [um [$halo xMax]] < $macro_halo - 0.001 || [um [$halo yMax]] < $macro_halo - 0.001} {
        set halo_ok 0
    }
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
foreach inst [concat $cells $taps] {
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
        }
    }
}
item macro_halos [expr {$halo_ok && $intruders == 0}] "$macro_halo um on every side, $intruders cells or rows inside"

# pins by edge and layer
set sides {}
foreach {side patterns} $pin_groups {
    foreach pattern $patterns {
        dict set sides $pattern $side
    }
}
set band_top [expr {[tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]] - $macro_halo * $dbu}]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set at [expr {
                [$box xMin] <= [$die xMin] ? "west" :
                [$box xMax] >= [$die xMax] ? "east" :
                [$box yMin] <= [$die yMin] ? "south" :
                [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            set wanted_layer [expr {$at in {west east} ? $pin_hor_layer : $pin_ver_layer}]
            if {$at ne $side || $layer ne $wanted_layer || ($at in {west east} && [$box yMax] > $band_top)} {
                lappend misplaced "$name ($at, $layer)"
            }
        }
    }
}
item pin_sides [expr {[llength $misplaced] == 0}] \
    "[join [dict values [dict map {side patterns} $pin_groups { string cat $side : [join $patterns ,] }]] { }][expr {[llength $misplaced] ? "; off: [lrange $misplaced 0 4]" : ""}]"

# routing layers: signals up to the top signal layer, supply pins on the top two layers
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
set tech [$block getTech]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
set supply_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers $name [[$box getTechLayer] getName] 1
        }
    }
}
set supply_ok 1
foreach name {VDD VSS} {
    if {![dict exists $supply_layers $name] || [lsort [dict keys [dict get $supply_layers $name]]] ne [lsort $grid_pin_layers]} {
        set supply_ok 0
    }
}
item routing_layers [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= $top_level
    && [[$tech findLayer $clock_top] getRoutingLevel] <= $top_level && $high_wires == 0}] \
    "signals $signal_layers, clocks $clock_layers, $high_wires signal wires above $top_signal_layer"
item supply_pins $supply_ok "VDD and VSS pins on [join $grid_pin_layers { and }]"

# taps: every cell's centre within reach of a tap along both of its wells
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_rows {}
foreach tap $taps {
    set box [$tap getBBox]
    dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
dict for {y xs} $tap_rows {
    dict set tap_rows $y [lsort -integer $xs]
}
proc nearest {tap_rows y x} {
    if {![dict exists $tap_rows $y]} {
        return 1e12
    }
    set xs [dict get $tap_rows $y]
    set at [lsearch -bisect -integer $xs $x]
    set best 1e12
    foreach index [list $at [expr {$at + 1}]] {
        if {$index >= 0 && $index < [llength $xs]} {
            set best [expr {min($best, abs([lindex $xs $index] - $x))}]
        }
    }
    return $best
}
set limit [expr {$tap_limit * $dbu}]
set far 0
foreach inst $cells {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set here [nearest $tap_rows $y $x]
    set upper [expr {min($here, [nearest $tap_rows [expr {$y + $row_height}] $x])}]
    set lower [expr {min($here, [nearest $tap_rows [expr {$y - $row_height}] $x])}]
    if {$upper > $limit || $lower > $limit} {
        incr far
    }
}
item taps [expr {$far == 0}] "[llength $taps] taps, $far cells beyond $tap_limit um along a well"

# scan: every flop swapped, chains from scan_in to scan_out, one clock a chain, balanced
set plain 0
set flop_clock {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp $flop_pattern $master]} {
        incr plain
    } elseif {[regexp $scan_flop_pattern $master]} {
        dict set flop_clock $inst [source_port [[$inst findITerm CLK] getNet]]
    }
}
item scan_swap [expr {$plain == 0 && [dict size $flop_clock] > 0}] \
    "[dict size $flop_clock] scan flops, $plain flops without scan"

# loads of a net, through the buffers and inverters that repair adds; also the largest fan-out met
proc loads_through {net} {
    set found {}
    set widest 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr count
            set inst [$iterm getInst]
            if {[regexp $::repeater_pattern [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
        set widest [expr {max($widest, $count)}]
    }
    list $found $widest
}

set synchronizers [synchronizer_stages $flop_clock]
set on_chain {}
set lengths {}
set chain_ok 1
set chain_text {}
dict for {chain clock} $chain_clocks {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set clocks {}
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [lindex [loads_through $net] 0] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [dict exists $on_chain $next]} break
        dict set on_chain $next $chain
        dict set clocks [dict get $flop_clock $next] 1
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set ends_out 0
    if {$last ne ""} {
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set queue [list [[$last findITerm QN] getNet]]
        while {[llength $queue] && !$ends_out} {
            set queue [lassign $queue net]
            if {$out_port in [$net getBTerms]} {
                set ends_out 1
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp $::repeater_pattern [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    if {!$ends_out || [dict keys $clocks] ne [list $clock] || [dict exists $synchronizers $last]} {
        set chain_ok 0
    }
    dict lappend lengths $clock $length
    lappend chain_text "$chain:$length"
}
set balanced 1
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        set balanced 0
    }
}
item scan_chains [expr {$chain_ok && [dict size $on_chain] == [dict size $flop_clock]}] \
    "[join $chain_text { }]; [dict size $on_chain] of [dict size $flop_clock] flops, one clock a chain, no synchronizer at an end"
item chain_balance $balanced "lengths within one flop for each clock"

# scan_en: a buffer tree, with no net of it driving more than scan_enable_limit pins
lassign [loads_through [[$block findBTerm scan_en] getNet]] loads widest
set enabled [llength [lmap iterm $loads { if {[[$iterm getMTerm] getName] eq "SE"} { set iterm } else continue }]]
item scan_enable [expr {$widest <= $scan_enable_limit && $enabled >= [dict size $flop_clock]}] \
    "$enabled SE pins, at most $widest loads a net"

if {$failures} {
    puts "$failures items failed"
    exit 1
}
puts "all items passed"
