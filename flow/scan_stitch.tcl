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

# first placement, by wire length alone, to give the flops a place
global_placement -density $place_density -random_seed $place_seed

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order over bands of band_height, so that neighbours in the list are neighbours on the die
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$y / $band_height}]
        if {$band % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $band $x $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
    puts "[llength $flops] scan flops on $clock"
}
foreach clock [dict keys $domains] {
    if {$clock ni [dict values $chain_clocks]} {
        error "flops clocked from $clock fit no chain"
    }
}

set flop_clock {}
dict for {clock flops} $domains {
    foreach inst $flops {
        dict set flop_clock $inst $clock
    }
}
set synchronizers [synchronizer_stages $flop_clock]
puts "[dict size $synchronizers] synchronizer first stages kept off the chain ends"

# chains, balanced within each clock and cut from one serpentine order
set band_height [expr {round($stitch_band * [$block getDbUnitsPerMicron])}]
set chains {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
    set numbers [lsort -integer [lmap {chain name} $chain_clocks { if {$name ne $clock} continue; set chain }]]
    set order [serpentine [dict get $domains $clock] $band_height]
    set count [llength $numbers]
    set total [llength $order]
    foreach chain $numbers position [lsearch -all $numbers *] {
        set first [expr {$position * $total / $count}]
        set last [expr {($position + 1) * $total / $count - 1}]
        set flops [lrange $order $first $last]
        set end [expr {[llength $flops] - 1}]
        if {[dict exists $synchronizers [lindex $flops $end]]} {
            for {set swap [expr {$end - 1}]} {$swap >= 0} {incr swap -1} {
                if {![dict exists $synchronizers [lindex $flops $swap]]} break
            }
            if {$swap < 0} {
                error "chain $chain holds only synchronizer stages"
            }
            set last_flop [lindex $flops $end]
            lset flops $end [lindex $flops $swap]
            lset flops $swap $last_flop
        }
        dict set chains $chain $flops
    }
}

# stitching: scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out
# through a buffer that takes the place of the RTL's tie cell
set buffer_master [$db findMaster $scan_out_buffer]
dict for {chain flops} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }
    set out_net [$out_port getNet]
    if {[llength [$out_net getBTerms]] > 1} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $out_port connect $out_net
    } else {
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    puts "chain $chain: [llength $flops] flops on [dict get $chain_clocks $chain]"
}

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[$inst findITerm H] ne "NULL" ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}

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
