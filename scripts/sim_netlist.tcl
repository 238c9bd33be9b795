source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set block [ord::get_db_block]

# loads of a net through repeaters, each with the inversions on its way; a repeater whose output
# is on no net carries nothing further
proc loads_with_parity {net parity} {
    set found {}
    set queue [list $net $parity]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $::repeater_pattern $master]} {
                set inverts [regexp {^(INV|CKINV)} $master]
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out [expr {$parity ^ $inverts}]
                }
            } else {
                lappend found $iterm $parity
            }
        }
    }
    return $found
}

proc reaches_port {net parity port} {
    set queue [list $net $parity]
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {$port in [$net getBTerms]} {
            return $parity
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp $::repeater_pattern $master]
                && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet] [expr {$parity ^ [regexp {^(INV|CKINV)} $master]}]
            }
        }
    }
    return -1
}

# scan flops by clock
set flop_clock {}
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        dict set flop_clock $inst [source_port [[$inst findITerm CLK] getNet]]
    }
}

# chains from scan_in to scan_out; every flop inverts, and so does every inverter on the way
set table {}
set chains {}
set on_chain {}
dict for {chain clock} $chain_clocks {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set flops {}
    while {$net ne "NULL"} {
        set next ""
        foreach {iterm through} [loads_with_parity $net $parity] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$next ne ""} {
                    error "chain $chain forks after [llength $flops] flops"
                }
                set next [$iterm getInst]
                set next_parity $through
            }
        }
        if {$next eq ""} break
        if {[dict exists $on_chain $next]} {
            error "chain $chain meets [$next getName] a second time"
        }
        if {[dict get $flop_clock $next] ne $clock} {
            error "chain $chain on $clock holds [$next getName] on [dict get $flop_clock $next]"
        }
        dict set on_chain $next $chain
        lappend flops $next
        set parity [expr {$next_parity ^ 1}]
        set net [[$next findITerm QN] getNet]
    }
    if {![llength $flops]} {
        error "scan_in\[$chain\] reaches no flop"
    }
    set parity [reaches_port $net $parity [$block findBTerm "scan_out\[$chain\]"]]
    if {$parity < 0} {
        error "chain $chain ends on [[lindex $flops end] getName], which does not reach scan_out\[$chain\]"
    }
    dict set chains $chain $flops
    lappend table [list $chain $clock [llength $flops] $parity]
    puts "chain $chain on $clock: [llength $flops] flops, output [expr {$parity ? "inverted" : "true"}]"
}
if {[dict size $on_chain] != [dict size $flop_clock]} {
    error "[expr {[dict size $flop_clock] - [dict size $on_chain]}] of [dict size $flop_clock] scan flops are on no chain"
}

set out [open $::env(CHAINS) w]
foreach row $table {
    puts $out [join $row " "]
}
close $out

# faults that the simulations must catch
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault eq "chain"} {
    # two neighbours in the middle of chain 0 trade their SI nets: one flop drops out of the chain
    # and shifts its own output, and the chain is one flop shorter
    set flops [dict get $chains 0]
    set middle [expr {[llength $flops] / 2}]
    set first [[lindex $flops $middle] findITerm SI]
    set second [[lindex $flops [expr {$middle + 1}]] findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "fault: SI of [[$first getInst] getName] and [[$second getInst] getName] swapped"
} elseif {$fault eq "reset"} {
    # the flop behind flip_valid loses its reset: its D is taken from its own output
    set from [driver [[$block findBTerm flip_valid] getNet]]
    while {[string match *dbITerm $from] && [regexp $repeater_pattern [[[$from getInst] getMaster] getName]]} {
        set from [driver [[[$from getInst] findITerm A] getNet]]
    }
    if {![string match *dbITerm $from] || ![regexp $scan_flop_pattern [[[$from getInst] getMaster] getName]]} {
        error "flip_valid does not come from a flop"
    }
    set flop [$from getInst]
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm QN] getNet]
    puts "fault: [$flop getName] behind flip_valid has no reset"
} elseif {$fault ne ""} {
    error "unknown fault $fault"
}

# taps, fillers and decaps have no function and no model
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(NETLIST)
