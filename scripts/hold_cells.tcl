source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[llength [$block getInsts]] == 0} {
    error "the layout has no cells"
}

# hold repair names its cells hold<N>, and the leakage swap keeps the names
proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}
}

proc loads {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] drives no net"
    }
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# chains of hold cells, each counted from the cell that ends it by where its load lies
foreach kind {scan macro other} {
    dict set chains $kind 0
    dict set cells $kind 0
    dict set areas $kind 0.0
}
set total 0
set area 0.0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set area [expr {$area + [cell_area $inst]}]
    set ends_here 1
    set kind other
    foreach iterm [loads $inst] {
        set load [$iterm getInst]
        if {[is_hold $load]} {
            set ends_here 0
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
                  && [regexp $scan_flop_pattern [[$load getMaster] getName]]} {
            set kind scan
        } elseif {[[$load getMaster] getName] eq $macro_master && $kind ne "scan"} {
            set kind macro
        }
    }
    if {!$ends_here} continue
    set length 0
    set cell $inst
    while {$cell ne "NULL" && [is_hold $cell]} {
        incr length
        dict set areas $kind [expr {[dict get $areas $kind] + [cell_area $cell]}]
        set from [driver [[$cell findITerm A] getNet]]
        set cell [expr {[string match *dbITerm $from] ? [$from getInst] : "NULL"}]
    }
    dict incr chains $kind
    dict incr cells $kind $length
}

puts [format "hold cells %d, %.1f um2, in %d chains" $total $area \
    [expr {[dict get $chains scan] + [dict get $chains macro] + [dict get $chains other]}]]
foreach kind {scan macro other} label {"at scan inputs" "at macro inputs" "elsewhere"} {
    puts [format "%-16s %5d chains %6d cells %7.1f um2" $label [dict get $chains $kind] [dict get $cells $kind] \
        [dict get $areas $kind]]
}
