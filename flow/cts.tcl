source flow/settings.tcl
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
# the tree builder gives macros a tree of their own, clocked well ahead of the flops, and hold repair
# then pays for the difference at every macro input; behind a buffer of its own each macro clock pin is
# a gated branch, which the builder hangs on the register tree and balances against the flops
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm $macro_clock_pin]
    set clock_net [$pin getNet]
    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# port budgets against the tree
# the constraints pick a register near the mean clock arrival as the ports' reference, so they are read
# once the tree's wires are estimated; read before, they took one about 50 ps late
estimate_parasitics -placement
read_clocked_constraints $::env(SDC)

repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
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
