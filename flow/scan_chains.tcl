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

# the net that feeds a chain's first SI, behind any port buffers; before the first stitch, the port's own net
proc chain_start {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
    }
    set start $net
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            set inst [$iterm getInst]
            if {[regexp $::repeater_pattern [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    return $start
}

# the repeater at the head of the path from a chain's last QN to scan_out, or "" where none leads there
proc chain_end {port} {
    set net [$port getNet]
    while {$net ne "NULL"} {
        set from [driver $net]
        if {![string match *dbITerm $from]} break
        set inst [$from getInst]
        if {![regexp $::repeater_pattern [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        set from [driver $net]
        if {[string match *dbITerm $from] && [regexp $::scan_flop_pattern [[[$from getInst] getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

# scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out. At the first stitch a
# buffer takes the place of the RTL's tie at scan_out; after that the path to scan_out, with the buffers
# that repair and the port buffering put on it, moves to the new end. Every end is found before any
# chain is rewired, because a chain's old ends may sit in another chain by then.
proc connect_chains {block chains} {
    set buffer_master [[ord::get_db] findMaster $::scan_out_buffer]
    set starts {}
    set ends {}
    dict for {chain flops} $chains {
        dict set starts $chain [chain_start $block [$block findBTerm "scan_in\[$chain\]"]]
        dict set ends $chain [chain_end [$block findBTerm "scan_out\[$chain\]"]]
    }
    dict for {chain flops} $chains {
        set net [dict get $starts $chain]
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
        set head [dict get $ends $chain]
        if {$head eq ""} {
            set out_port [$block findBTerm "scan_out\[$chain\]"]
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
            set head [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
            [$head findITerm Y] connect $out_net
        }
        lassign [center [lindex $flops end]] x y
        $head setLocation $x $y
        $head setPlacementStatus PLACED
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        puts "chain $chain: [llength $flops] flops on [dict get $::chain_clocks $chain]"
    }
}

# repeaters that the stitch left driving nothing, such as the RTL's buffers from the tie to scan_out and
# port buffers of a chain's old start
proc remove_idle_repeaters {block} {
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp $::repeater_pattern [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]]
                                   || [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]])} continue
            lappend idle $inst $net
        }
        if {![llength $idle]} break
        foreach {inst net} $idle {
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && ![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "$removed repeaters without a load removed"
}
