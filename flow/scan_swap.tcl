source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# every flop becomes its scan twin (DFFHQNx1 to SDFHx1), with scan_en on SE
# the twin has two more pins, which swapMaster refuses, so the flop is made anew under its own name
# SI stays open until the chains are stitched after the first placement
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $flop_pattern $master_name]} continue
    regsub {^DFF([HL])QN} $master_name {SDF\1} twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
connect_supplies
puts "swapped $swapped flops to their scan twins"

set left 0
foreach inst [$block getInsts] {
    if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left flops have no scan twin"
}

write_def $::env(OUT_DEF)
