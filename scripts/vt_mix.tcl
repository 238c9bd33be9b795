source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

# standard cells by flavour, from the tag that ends the master's name; macros, taps, fillers and
# decaps have no part in the mix
foreach tag $vt_tags {
    dict set count $tag 0
}
set cells 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr left_out
        continue
    }
    if {![regexp {_([A-Z]+)$} [$master getName] -> tag] || ![dict exists $count $tag]} {
        error "no threshold flavour in the name of [$master getName] ([$inst getName])"
    }
    dict incr count $tag
    incr cells
}
if {$cells == 0} {
    error "the layout has no standard cells"
}

set shares {}
foreach tag $vt_tags {
    dict set shares $tag [expr {double([dict get $count $tag]) / $cells}]
    puts [format "%-5s %7d cells %6.2f%%" [dict get $vt_names $tag] [dict get $count $tag] \
        [expr {100 * [dict get $shares $tag]}]]
}
puts "$cells standard cells counted, $left_out macros, taps, fillers and decaps left out"

set failures 0
if {[dict get $shares SL] > $slvt_share_max} {
    puts [format "FAIL SLVT above %.0f%%" [expr {100 * $slvt_share_max}]]
    incr failures
}
if {[dict get $shares R] < $rvt_share_min} {
    puts [format "FAIL RVT below %.0f%%" [expr {100 * $rvt_share_min}]]
    incr failures
}
if {$failures} {
    exit 1
}
puts [format "SLVT at most %.0f%% and RVT at least %.0f%%" [expr {100 * $slvt_share_max}] [expr {100 * $rvt_share_min}]]
