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

# instance inputs and output ports on a net
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            incr count
        }
    }
    return $count
}

proc is_repeater {inst} {
    regexp $::repeater_pattern [[$inst getMaster] getName]
}

# the net that feeds a chain's first SI, and the repeaters from scan_in to it, port side first; the walk
# goes on only over nets with exactly one load, so a repeater that also feeds logic never joins the path
proc chain_start {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
        return [list $net {}]
    }
    set start $net
    set path {}
    while {$net ne "NULL" && [load_count $net] == 1} {
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
        if {$load eq ""} break
        if {[[$load getMTerm] getName] eq "SI"} {
            return [list $net $path]
        }
        set inst [$load getInst]
        if {![is_repeater $inst]} break
        lappend path $inst
        set net [[$inst findITerm Y] getNet]
    }
    return [list $start {}]
}

# the repeaters from a chain's last QN to scan_out that serve that path alone, flop side first: each drives
# a net with exactly one load, the next repeater or the port
proc chain_end {port} {
    set path {}
    set net [$port getNet]
    while {$net ne "NULL" && [load_count $net] == 1} {
        set from [driver $net]
        if {![string match *dbITerm $from] || ![is_repeater [$from getInst]]} break
        set path [linsert $path 0 [$from getInst]]
        set net [[[$from getInst] findITerm A] getNet]
    }
    return $path
}

# the cell at the flop end of a path goes to the flop, the one at the port end stays, and those between
# are spread evenly on the line between them
proc lay_path {cells flop} {
    lassign [center $flop] x0 y0
    lassign [center [lindex $cells end]] x1 y1
    set count [llength $cells]
    set moved [expr {$count == 1 ? $cells : [lrange $cells 0 end-1]}]
    foreach inst $moved step [lsearch -all $moved *] {
        set share [expr {$count == 1 ? 0.0 : double($step) / ($count - 1)}]
        $inst setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
        $inst setPlacementStatus PLACED
    }
}

proc unused_name {block base} {
    set name $base
    for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr copy} {
        set name ${base}_$copy
    }
    return $name
}

# scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out. The repeaters that lead
# from scan_in to the old first SI, and from the old last QN to scan_out, move to the new ends with their
# nets, so that a stitch leaves none of them behind. Every end is found before any chain is rewired,
# because an old end may lie inside another chain by then.
proc connect_chains {block chains} {
    set starts {}
    set ends {}
    dict for {chain flops} $chains {
        dict set starts $chain [chain_start $block [$block findBTerm "scan_in\[$chain\]"]]
        dict set ends $chain [chain_end [$block findBTerm "scan_out\[$chain\]"]]
    }

    dict for {chain flops} $chains {
        lassign [dict get $starts $chain] net start_path
        if {[llength $start_path]} {
            lay_path [lreverse $start_path] [lindex $flops 0]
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

        # a port on a shared net or with no repeater before it gets a net and a buffer of its own
        set end_path [dict get $ends $chain]
        if {![llength $end_path]} {
            set out_port [$block findBTerm "scan_out\[$chain\]"]
            $out_port disconnect
            set out_net [odb::dbNet_create $block [unused_name $block scan_out_$chain]]
            $out_port connect $out_net
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] \
                [unused_name $block scan_out_buffer_$chain]]
            [$buffer findITerm Y] connect $out_net
            set end_path [list $buffer]
        }
        set head [lindex $end_path 0]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        lay_path $end_path [lindex $flops end]
        puts "chain $chain: [llength $flops] flops on [dict get $::chain_clocks $chain],\
            [llength $start_path] repeaters from scan_in, [llength $end_path] to scan_out\
            ([join [lmap inst $end_path { $inst getName }] {, }])"
    }
}

# repeaters and tie cells whose outputs reach no load, repeated until none is left, since removing one
# can leave the repeater before it without a load
proc remove_unloaded {block} {
    set removed {}
    while 1 {
        set found {}
        foreach inst [$block getInsts] {
            if {![is_repeater $inst] && ![regexp {^TIE} [[$inst getMaster] getName]]} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && [load_count $net]} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                lappend found $inst
            }
        }
        if {![llength $found]} break
        foreach inst $found {
            set nets [lmap iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
            }]
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    puts "[llength $removed] repeaters and tie cells without a load removed[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"
}
