source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

# every port with its net, and every instance with its master and each pin's use and net, supplies
# included; a line a port or instance, fields separated by tabs
set block [ord::get_db_block]
set channel [open $::env(OUT) w]
foreach bterm [$block getBTerms] {
    puts $channel [join [list port [$bterm getName] [string tolower [$bterm getIoType]] [[$bterm getNet] getName]] \t]
}
foreach inst [$block getInsts] {
    set fields [list inst [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        lappend fields [$mterm getName] [string tolower [$mterm getSigType]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    puts $channel [join $fields \t]
}
close $channel
