package require json

source flow/settings.tcl
set_thread_count $check_threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs TT] {
    read_liberty $lib
}
read_def $::env(IN_DEF)
set SIGNOFF_MODE func
read_sdc $::env(SDC)

# each master's group: its flavour, the macro, or the physical cells, which need no Liberty view
set physical "taps, fillers, decaps"
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $groups $name]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        dict set groups $name $physical
        continue
    }
    if {[$master isBlock]} {
        dict set groups $name $name
    } elseif {[regexp {_([A-Z]+)$} $name -> tag] && $tag in $vt_tags} {
        dict set groups $name $tag
    } else {
        error "no threshold flavour in the name of $name ([$inst getName])"
    }
    if {![llength [get_lib_cells -quiet */$name]]} {
        error "no TT Liberty view of $name"
    }
}

# design total from the power report
set report $::env(REPORT)
report_power -format json -digits 6 > $report
set file [open $report]
set power [json::json2dict [read $file]]
close $file
set total [dict get $power Total leakage]
if {![string is double -strict $total] || $total <= 0} {
    error "no total leakage in $report"
}

# split by group, which must add up to the total
set scene [sta::cmd_scene]
foreach group [lsort -unique [dict values $groups]] {
    dict set sums $group 0.0
    dict set counts $group 0
}
foreach inst [get_cells *] {
    set name [get_property $inst ref_name]
    if {![dict exists $groups $name]} {
        error "[get_full_name $inst] is a $name, which is not in the layout's masters"
    }
    set group [dict get $groups $name]
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    dict set sums $group [expr {[dict get $sums $group] + $leakage}]
    dict incr counts $group
}
foreach tag $vt_tags {
    if {![dict exists $sums $tag]} {
        dict set sums $tag 0.0
        dict set counts $tag 0
    }
}
set cell_leakage [tcl::mathop::+ {*}[lmap tag $vt_tags { dict get $sums $tag }]]
puts [format "TT leakage %.2f uW, standard cells %.2f uW" [expr {$total * 1e6}] [expr {$cell_leakage * 1e6}]]
foreach tag $vt_tags {
    set sum [dict get $sums $tag]
    puts [format "  %-20s %7d %10.2f uW %6.2f%% of the total %6.2f%% of the cells' leakage" \
        [dict get $vt_names $tag] [dict get $counts $tag] [expr {$sum * 1e6}] [expr {100 * $sum / $total}] \
        [expr {$cell_leakage > 0 ? 100 * $sum / $cell_leakage : 0}]]
}
foreach group [dict keys $sums] {
    if {$group in $vt_tags} continue
    set sum [dict get $sums $group]
    puts [format "  %-20s %7d %10.2f uW %6.2f%% of the total" $group [dict get $counts $group] \
        [expr {$sum * 1e6}] [expr {100 * $sum / $total}]]
}

# the instances' figures come from another call than the report's, and differ from it by some 0.02%
set summed [tcl::mathop::+ {*}[dict values $sums]]
puts [format "instances add up to %.2f uW" [expr {$summed * 1e6}]]
if {abs($summed - $total) > 1e-3 * $total} {
    error [format "instances add up to %.6g W of leakage, the report to %.6g W" $summed $total]
}
