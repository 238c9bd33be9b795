source flow/settings.tcl
source flow/scan_chains.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_corners
read_def $::env(IN_DEF)

set SIGNOFF_MODE $flow_mode
set GRADE $flow_grade
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_nets {scan_en scan_en_tree_*}]

set block [ord::get_db_block]

# port buffers
# synthesis leaves some ports on logic directly, and every port that switches needs a buffer of its own
buffer_ports

# macro clocks
# each macro clock pin is driven by a clock gate of its own, which the builder hangs on the register tree
# and balances against the flops; a macro on the root net would get a tree of its own, clocked well ahead
# of the flops, and hold repair would pay for the difference at every macro input
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set driver [lindex [lmap iterm [[[$inst findITerm $macro_clock_pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else continue
    }] 0]
    if {$driver eq "" || ![regexp $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]: the clock pin is not driven by a clock gate"
    }
}

# clock gates
# synthesis leaves ICGx1, whose delay into its branch puts the gate's clock about 300 ps ahead of the
# flops and leaves its enable little time; a stronger gate shortens the branch
foreach inst [$block getInsts] {
    if {[regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
}
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# chains again, by leaf
# stitched by location before the tree, neighbours often hang on different leaf buffers, and hold repair
# then pays for the skew between them at the scan input; in the order of the leaf buffers, and by location
# within each leaf, most neighbours share a leaf
set domains [scan_domains $block]
set flop_clock {}
set leaf_flops {}
set leaf_clock {}
dict for {clock flops} $domains {
    foreach inst $flops {
        dict set flop_clock $inst $clock
        set from [driver [[$inst findITerm CLK] getNet]]
        if {![string match *dbITerm $from]} {
            error "[$inst getName]: the clock pin hangs on no leaf buffer"
        }
        set leaf [$from getInst]
        dict lappend leaf_flops $leaf $inst
        dict set leaf_clock $leaf $clock
    }
}
set synchronizers [synchronizer_stages $flop_clock]
set band_height [expr {round($leaf_band * [$block getDbUnitsPerMicron])}]
set chains {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
    set order {}
    set here {0 0}
    set clock_leaves [dict keys [dict filter $leaf_clock value $clock]]
    foreach leaf [serpentine $clock_leaves $band_height] {
        set rest [dict get $leaf_flops $leaf]
        while {[llength $rest]} {
            set best 0
            set best_distance inf
            foreach inst $rest index [lsearch -all $rest *] {
                lassign [center $inst] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set inst [lindex $rest $best]
            lappend order $inst
            set here [center $inst]
            set rest [lreplace $rest $best $best]
        }
    }
    puts "$clock: [llength $order] scan flops on [llength $clock_leaves] leaves"
    set chains [dict merge $chains [cut_chains $clock $order $synchronizers]]
}
connect_chains $block $chains
remove_unloaded $block

# port budgets against the tree
# the constraints pick a register near the mean clock arrival as the ports' reference, so they are read
# once the tree's wires are estimated; read before, they took one about 50 ps late
estimate_parasitics -placement
read_clocked_constraints $::env(SDC)

repair_timing -setup
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $timing_corners {
    puts [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_clock_skew -digits 1

connect_supplies
write_def $::env(OUT_DEF)
