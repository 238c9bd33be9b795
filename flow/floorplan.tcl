source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# netlist area
set logic_area 0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set logic_area [expr {$logic_area + $area}]
        if {[regexp $flop_pattern [$master getName]]} {
            incr flop_count
        }
    }
}
if {[llength $macros] != $macro_count} {
    error "expected $macro_count $macro_master instances, found [llength $macros]"
}

# core size
# the final layout holds the scan flops, the clock tree and repair buffers, the macros' hold buffers
# and the taps; the core is sized so that all of these fill target_utilization of it
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [um [$found getWidth]]
        set row_height [um [$found getHeight]]
    }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$primary_vt]
set tap_area [expr {[um [$tap_master getWidth]] * $row_height}]

set scan_area [expr {$flop_count * $scan_flop_growth}]
set hold_area [expr {$flop_count * $hold_area_per_flop + $macro_count * $macro_inputs * $hold_area_per_macro_input}]
set final_logic [expr {($logic_area + $scan_area) * (1.0 + $logic_growth) + $hold_area}]

# the die's width is die_aspect times its height, so the core's width in sites follows from its rows;
# a full row takes a tap every two tap distances and one at its end; the rows beside the macros are cut
# into pieces that each need taps at both ends, which came to 14 and 17 a row in turn
set macro_rows [expr {ceil(($macro_height + $macro_halo) / $row_height)}]
set rows [expr {int(ceil(sqrt(($final_logic + $macro_area) / $target_utilization / $die_aspect) / $row_height))}]
while 1 {
    set core_height [expr {$rows * $row_height}]
    set sites [expr {round(($die_aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $site_width)}]
    set core_width [expr {$sites * $site_width}]
    set taps [expr {($rows - $macro_rows) * (ceil($core_width / (2.0 * $tap_distance)) + 1) + $macro_rows * 2 * $macro_count}]
    set utilization [expr {($final_logic + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
    if {$utilization <= $target_utilization} break
    incr rows
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "logic %.1f um2 (%d flops), scan %.1f, hold buffers %.1f, logic at the end %.1f" \
    $logic_area $flop_count $scan_area $hold_area $final_logic]
puts [format "macros %.1f um2, taps about %.0f" $macro_area $taps]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization at the end %.1f%%" \
    $core_width $core_height $rows $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro row, west to east by bank
# even banks are mirrored so that their pins (left edge, M4) face the odd bank across the pin channel
set banks [macro_banks $macros]

set pair_gap [expr {($core_width - $macro_count * $macro_width - ($macro_count / 2) * $pin_channel) / ($macro_count / 2 - 1)}]
if {$pair_gap < 2 * $macro_halo} {
    error [format "the macro row needs %.1f um more core width" [expr {2 * $macro_halo - $pair_gap}]]
}
set core_top [expr {$core_margin + $core_height}]
set macro_y [expr {floor(($core_top - $macro_height) / $macro_y_grid) * $macro_y_grid}]
set pair_pitch [expr {2 * $macro_width + $pin_channel + $pair_gap}]
puts [format "macro row at y %.3f um, pin channels %.1f um, channels between pairs %.2f um" $macro_y $pin_channel $pair_gap]

foreach bank $banks {
    lassign $bank index inst
    set x [expr {$core_margin + ($index / 2) * $pair_pitch}]
    if {$index % 2} {
        set x [expr {$x + $macro_width + $pin_channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# pins
set band_top [expr {$macro_y - $macro_halo}]
set sides {west left east right south bottom north top}
foreach {side patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {$side in {west east}} {
        set region [dict get $sides $side]:[expr {$core_margin + 1.0}]-[expr {$band_top - 1.0}]
    } else {
        set region [dict get $sides $side]:*
    }
    set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

# taps
# the rows in the pin channels are too short for a tap of their own, so the endcaps are taps as well
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
    -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_def $::env(OUT_DEF)
