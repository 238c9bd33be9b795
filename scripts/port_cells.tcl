source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set block [ord::get_db_block]
if {[llength [$block getBTerms]] == 0 || [llength [$block getInsts]] == 0} {
    error "the layout has no ports or no cells"
}

# registers, clock gates and macros end a port's path
proc ends_path {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc is_delay_cell {inst} {
    expr {[regexp {^HB[0-9]} [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]]}
}

# the cells between a port and the registers, backwards from an output or forwards from an input
proc port_cone {bterm} {
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$bterm getIoType] eq "OUTPUT"} {
            set from [driver $net]
            set iterms [expr {[string match *dbITerm $from] ? [list $from] : {}}]
        } else {
            set iterms [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || [ends_path $inst]} continue
            dict set seen [$inst getName] $inst
            foreach next [$inst getITerms] {
                set wanted [expr {[$bterm getIoType] eq "OUTPUT" ? [$next isInputSignal] : [$next isOutputSignal]}]
                if {$wanted} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    dict values $seen
}

# delay cells by direction; an input's hold budget can call for them where its registers are clocked after
# the mean, an output's, counted from the mean, leaves some 40 ps at FF and never has
dict set found INPUT 0
dict set found OUTPUT 0
set ports 0
set masters {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$bterm getNet] getSigType] eq "CLOCK"} continue
    incr ports
    foreach inst [port_cone $bterm] {
        dict incr masters [[$inst getMaster] getName]
        if {[is_delay_cell $inst]} {
            dict incr found [$bterm getIoType]
            puts "delay cell: [string tolower [$bterm getIoType]] [$bterm getName] [$inst getName] [[$inst getMaster] getName]"
        }
    }
}
if {$ports == 0} {
    error "no signal port was traced"
}

puts "port paths: $ports ports, [tcl::mathop::+ {*}[dict values $masters]] cells"
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-28s %6d" $master [dict get $masters $master]]
}
puts "delay cells on input paths: [dict get $found INPUT], on output paths: [dict get $found OUTPUT]"
if {[dict get $found OUTPUT]} {
    exit 1
}
