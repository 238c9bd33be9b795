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

# scan flops by clock port
proc scan_domains {block} {
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp $::scan_flop_pattern [[$inst getMaster] getName]]} continue
        set clock [source_port [[$inst findITerm CLK] getNet]]
        dict lappend domains $clock $inst
    }
    dict for {clock flops} $domains {
        puts "[llength $flops] scan flops on $clock"
        if {$clock ni [dict values $::chain_clocks]} {
            error "flops clocked from $clock fit no chain"
        }
    }
    return $domains
}

# chains of one clock, balanced and cut from one order, with no synchronizer first stage at a chain's end
proc cut_chains {clock order synchronizers} {
    set numbers [lsort -integer [lmap {chain name} $::chain_clocks { if {$name ne $clock} continue; set chain }]]
    set count [llength $numbers]
    set total [llength $order]
    set chains {}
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
    return $chains
}

# scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out through a buffer,
# which takes the place of the RTL's tie cell at the first stitch and is moved to the new end after
proc connect_chains {block chains} {
    set buffer_master [[ord::get_db] findMaster $::scan_out_buffer]
    dict for {chain flops} $chains {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $net
        }
        foreach flop $flops {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
        }
        set buffer [$block findInst "scan_out_buffer_$chain"]
        if {$buffer eq "NULL"} {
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
            [$buffer findITerm Y] connect $out_net
        }
        lassign [center [lindex $flops end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        puts "chain $chain: [llength $flops] flops on [dict get $::chain_clocks $chain]"
    }
}

