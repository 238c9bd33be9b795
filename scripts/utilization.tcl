source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# areas and counts by kind; fillers and decaps are counted but take no part
set kinds {cells taps macros fillers decaps}
foreach kind $kinds {
    dict set count $kind 0
    dict set total $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind [expr {[regexp $decap_pattern [$master getName]] ? "decaps" : "fillers"}]
    } else {
        set kind cells
    }
    dict incr count $kind
    dict set total $kind [expr {[dict get $total $kind] + [area $master]}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    error "the layout has no core area"
}
if {[dict get $count macros] != $macro_count} {
    error "[dict get $count macros] macros in the layout, $macro_count expected"
}

foreach kind $kinds {
    puts [format "%-8s %7d %12.1f um2" $kind [dict get $count $kind] [dict get $total $kind]]
}
set used [expr {[dict get $total cells] + [dict get $total taps] + [dict get $total macros]}]
set utilization [expr {$used / $core_area}]
puts [format "core     %7s %12.1f um2 (%.3f x %.3f um)" "" $core_area [expr {double([$core dx]) / $dbu}] \
    [expr {double([$core dy]) / $dbu}]]
puts [format "utilization %.2f%% (cells, taps and macros %.1f um2), target %.1f%% +/- %.1f points" \
    [expr {100 * $utilization}] $used [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]

if {abs($utilization - $target_utilization) > $utilization_band + 1e-9} {
    puts "FAIL utilization outside the band"
    exit 1
}
puts "utilization within the band"
