source flow/settings.tcl
source flow/scan_chains.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set db [ord::get_db]
set block [ord::get_db_block]

# first placement, by wire length alone, to give the flops a place
global_placement -density $place_density {*}$place_seed_options

# chains, balanced within each clock and cut from one serpentine order
set domains [scan_domains $block]
set flop_clock {}
dict for {clock flops} $domains {
    foreach inst $flops {
        dict set flop_clock $inst $clock
    }
}
set synchronizers [synchronizer_stages $flop_clock]
puts "[dict size $synchronizers] synchronizer first stages kept off the chain ends"

set band_height [expr {round($stitch_band * [$block getDbUnitsPerMicron])}]
set chains {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
    set chains [dict merge $chains [cut_chains $clock [serpentine [dict get $domains $clock] $band_height] $synchronizers]]
}
connect_chains $block $chains

# repeaters and ties that the stitch left without a load
remove_unloaded $block

# scan_en tree, by location: each buffer drives its nearest neighbours
set root [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set level 0
while 1 {
    # above the leaves a group spans many flop groups, so its net is long and takes a stronger buffer
    # with fewer loads
    if {$level == 0} {
        set enable_master [$db findMaster $scan_enable_buffer]
        set fanout $scan_enable_fanout
    } else {
        set enable_master [$db findMaster $scan_enable_trunk_buffer]
        set fanout $scan_enable_trunk_fanout
    }
    if {[llength $loads] <= $fanout} break
    set keyed [lmap iterm $loads { list [$iterm getInst] $iterm }]
    set order [serpentine [lmap pair $keyed { lindex $pair 0 }] $band_height]
    set by_inst [dict create {*}[concat {*}$keyed]]
    set groups [expr {([llength $order] + $fanout - 1) / $fanout}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $order [expr {$group * [llength $order] / $groups}] [expr {($group + 1) * [llength $order] / $groups - 1}]]
        # buffer and net get different names, because a netlist reader refuses a cell named like a wire
        set buffer [odb::dbInst_create $block $enable_master "scan_en_buffer_${level}_$group"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$group"]
        set x 0
        set y 0
        foreach inst $members {
            set iterm [dict get $by_inst $inst]
            $iterm disconnect
            $iterm connect $net
            lassign [center $inst] cx cy
            incr x $cx
            incr y $cy
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        lappend next [$buffer findITerm A]
    }
    puts "scan_en tree level $level: $groups buffers"
    set loads $next
    incr level
}

connect_supplies
write_def $::env(OUT_DEF)
