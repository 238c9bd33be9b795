source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set block [ord::get_db_block]

# outputs of each judged cell; taps, fill and decaps have no signal output and are not judged
set outputs {}
foreach inst [$block getInsts] {
    set pins [lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} { set iterm } else continue
    }]
    if {[llength $pins]} {
        dict set outputs $inst $pins
    }
}

# a load counts unless its cell is already found unloaded, so a buffer that feeds only a dead port
# buffer is found on the next pass
set unloaded {}
set reason "no load"
while 1 {
    set found {}
    dict for {inst pins} $outputs {
        if {[dict exists $unloaded $inst]} continue
        set loaded 0
        foreach pin $pins {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {OUTPUT INOUT}} {
                    set loaded 1
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $unloaded [$iterm getInst]]} {
                    set loaded 1
                }
            }
            if {$loaded} break
        }
        if {!$loaded} {
            lappend found $inst
        }
    }
    if {![llength $found]} break
    foreach inst $found {
        dict set unloaded $inst $reason
    }
    set reason "loads unloaded cells only"
}
set judged [dict size $outputs]

if {$judged == 0} {
    puts "unloaded cells: FAILED, no cell with an output in $::env(IN_DEF)"
    exit 1
}
set names [lsort [lmap inst [dict keys $unloaded] { $inst getName }]]
foreach name $names {
    set inst [$block findInst $name]
    puts [format "unloaded %-24s %-20s %s" $name [[$inst getMaster] getName] [dict get $unloaded $inst]]
}
puts "unloaded cells: [dict size $unloaded] of $judged cells with outputs"
if {[dict size $unloaded]} {
    exit 1
}
