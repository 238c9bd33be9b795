# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t

# threshold flavours, the first gives taps, ties and port drivers
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set primary_vt [lindex $vt_tags 0]
# shares of the standard cells on the final layout, from the line card's thermal budget
set slvt_share_max 0.32
set rvt_share_min 0.35

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_ ${tag} _1x_220121a.lef }]
set macro_master fakeram_256x128
set macro_lef $lef_dir/$macro_master.lef

# corners; the macro's Liberty is its only (typical) view, read last
proc corner_libs {corner} {
    global lib_dir vt_tags vt_names macro_master
    set files {}
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        foreach family {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/$macro_master.lib
    return $files
}
set slow_libs [corner_libs SS]

# cells kept out of synthesis and repair
# the fractional drives (xp25 to xp75 and x1p5) are the platform's stock list, kept out because the
# router has trouble reaching their pins
# DFFHQx4 and DFFLQx4 have no scan twin, and DFFASRHQNx1 has an asynchronous set and reset, which no
# scan flop has; scan flops come only from the swap after the floorplan, so synthesis leaves them out too
# clock gates come only from their wrapper, and the tree stage sizes them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*}
set synth_dont_use [concat $dont_use SDF*]

# hold repair alone may use the delay cells, which give 1.8 to 2.4 times the delay of a BUFx2 at FF
# in 1.2 to 1.4 times its area, so the macros' 50 ps of hold takes two cells an input in place of five
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# setup margin that synthesis adds to the clock's uncertainty, in ps
set synth_setup_margin 60

# threads for every tool of the flow, and for the own checks, which run beside other jobs
set threads 6
set check_threads 2

# outline
set die_aspect 2.0
set target_utilization 0.54
# cells, taps and macros over the core on the final layout, within this many points of the target
set utilization_band 0.015
set core_margin 1.08

# area that the layout adds to the synthesized netlist, calibrated on the final layouts of runs r09, r11 and r12
# each flop grows by its scan twin (SDFHx1 over DFFHQNx1)
set flop_pattern {^DFF[HL]QNx[0-9]_ASAP7_75t_}
set scan_flop_growth 0.0729
# the clock tree, port buffers and setup repair grew the scanned logic by 4.7%
set logic_growth 0.047
# hold cells, on the layout of run r21 with the chains stitched again by leaf: 44.6 um^2 on register
# paths, and 96.1 um^2 at the macro inputs, whose fakeram needs about 50 ps of hold at every corner
set hold_area_per_flop 0.003
set macro_count 8
set macro_inputs 138
set hold_area_per_macro_input 0.087

# macros
set macro_halo 2.0
set pin_channel 13.0
# macro rows stay on the M4 track pitch, so the pins land on tracks
set macro_y_grid 0.048

# the macros with their bank index, in bank order; the index is read from the numbers that differ
# between the instance paths, as a mixed-radix number (g_stream[1].g_bank[0] is bank 2)
proc macro_banks {insts} {
    set numbers [lmap inst $insts { regexp -all -inline {[0-9]+} [$inst getName] }]
    set positions [tcl::mathfunc::min {*}[lmap list $numbers { llength $list }]]
    set indices [lrepeat [llength $insts] 0]
    for {set position 0} {$position < $positions} {incr position} {
        set digits [lmap list $numbers { scan [lindex $list $position] %d }]
        set radix [expr {[tcl::mathfunc::max {*}$digits] + 1}]
        if {[llength [lsort -unique $digits]] > 1} {
            set indices [lmap index $indices digit $digits { expr {$index * $radix + $digit} }]
        }
    }
    set banks [lsort -integer -index 0 [lmap index $indices inst $insts { list $index $inst }]]
    set expected {}
    for {set bank 0} {$bank < [llength $insts]} {incr bank} {
        lappend expected $bank
    }
    if {[lmap bank $banks { lindex $bank 0 }] ne $expected} {
        error "no bank index runs 0 to [expr {[llength $insts] - 1}] in [lmap inst $insts { $inst getName }]"
    }
    return $banks
}

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_groups {
    west  {in_*}
    east  {flip_*}
    south {reg_* retire_* scan_* clk rst_n reg_clk reg_rst_n}
}

# taps
set tap_distance 25
set tap_limit 30.0

# fillers and decaps are both spacers in the LEF, told apart by name
set decap_pattern {^DECAP}

# supplies of every cell, also of cells added after the grid
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# power grid: rails, then straps as layer, width, spacing, pitch and offset
set grid_pin_layers {M8 M9}
set rail_width 0.018
set rail_pitch 0.54
set grid_straps {
    M5 0.12 0.072 2.16 1.5
    M6 0.288 0.096 4.32 1.504
    M7 0.544 0.192 10.88 2.0
    M8 1.6 1.0 21.6 5.0
    M9 1.6 1.0 21.6 5.0
}
set macro_straps {
    M5 0.12 0.072 2.16 1.0
    M6 0.288 0.096 4.32 1.504
}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# routing
set signal_layers M2-M7
set clock_layers M2-M7
set top_signal_layer M7
# M2 and M3 carry the cells' pin access, so global routing leaves them a quarter short; the same cut above
# M3, or 30% on M2 and M3, left overflow at the foot of the macro row between the second and third pair
set layer_adjustments {M2-M3 0.25}
# the reroute after repair moves only the nets of new and moved cells, whose hot edges still had free
# tracks under the full capacity, so it keeps a smaller reserve; at 0.15 one edge beside the row break
# at (133, 66) stayed one track over its reserve
set incremental_layer_adjustments {M2-M3 0.10}
# fill of every flavour, since the filler follows each row's implant
set fill_cells {}
foreach tag $vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$tag
    }
}

# scan chains, by number and clock
set scan_flop_pattern {^SDF[HL]x[0-9]_ASAP7_75t_}
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 reg_clk}
set async_inputs {rst_n reg_rst_n}
set stitch_band 10.0
# leaf buffers are ordered in wider bands, since each stands for a cluster of flops
set leaf_band 20.0
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
# the last trunk nets of BUFx4 with 24 loads reached 447 ps of slew at the leaf buffers, over the 320 ps limit
set scan_enable_trunk_buffer BUFx8_ASAP7_75t_R
set scan_enable_trunk_fanout 12
# a tree rebuilt by repair is held only to this
set scan_enable_limit 64

# placement
set place_density 0.70
set place_seed 1
# the flow times func clocks with scan_en left free, so that repair sees the shift paths too
set flow_mode flow
# one layout serves both speed grades, so it is closed at the faster one
set flow_grade fast

# clock tree
# the tree is built for the slow corner and hold is repaired at both; the macros' typical view serves each
set timing_corners {SS FF}

proc read_corners {} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# constraints behind the tree, as repair sees them
# scan_en is held at 0 in func and shifts at 10 ns, so its setup against the core clock never binds;
# the clock gates see their clock some 200 ps early, and those paths would steer setup repair
proc read_clocked_constraints {sdc} {
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $::flow_mode
    set ::GRADE $::flow_grade
    set ::referenced_outputs {}
    rename ::set_output_delay ::sdc_set_output_delay
    rename ::recorded_output_delay ::set_output_delay
    try {
        read_sdc $sdc
    } finally {
        rename ::set_output_delay ::recorded_output_delay
        rename ::sdc_set_output_delay ::set_output_delay
    }
    set_propagated_clock [all_clocks]
    set_false_path -setup -from [get_ports scan_en]
    set restated [concat {*}[lmap call $::referenced_outputs { output_delay_as_signed_off $call }]]
    foreach command $restated {
        set_output_delay {*}$command
    }
}

proc recorded_output_delay {args} {
    if {"-reference_pin" in $args} {
        lappend ::referenced_outputs $args
    }
    sdc_set_output_delay {*}$args
}

# outputs against a reference register, as sign-off times them
# Sign-off takes the reference's early arrival for an output's hold and its late one for setup. The layout
# tool takes the opposite arrivals and credits back only the clock path that the launching register shares,
# which is little behind a clock gate, so the flip outputs read about 20 ps worse at FF and hold repair padded
# them with delay cells. Each output moves by that gap, at the corner where it is least.
proc output_delay_as_signed_off {call} {
    set clock [get_name [get_clocks [lindex $call [lsearch -exact $call -clock]+1]]]
    set reference [lindex $call [lsearch -exact $call -reference_pin]+1]
    set delay [lindex $call end-1]
    set sides [lsearch -all -inline -regexp $call {^-(min|max)$}]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    set options [lsearch -all -inline -not -regexp [lrange $call 0 end-2] {^-(min|max)$}]

    # early and late arrival at the reference, by corner
    set scenes $::timing_corners
    foreach scene $scenes {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $reference]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
            error "no arrival of $clock at [get_full_name $reference]"
        }
        dict set spread $scene [expr {$late - $early}]
    }

    set commands {}
    foreach port [lindex $call end] {
        foreach side $sides {
            set gap inf
            foreach scene $scenes {
                with_output_to_variable text [list report_checks -path_delay [string range $side 1 end] -to $port \
                    -scene $scene -digits 6]
                set credit 0.0
                regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> credit
                if {[regexp {slack} $text]} {
                    set gap [expr {min($gap, [dict get $spread $scene] - abs($credit))}]
                }
            }
            if {$gap == inf || $gap <= 0} continue
            set moved [expr {$side eq "-min" ? $delay + $gap : $delay - $gap}]
            lappend commands [concat $options [list $side $moved $port]]
        }
    }
    return $commands
}

set clock_wire_layer M5
# the tree is built in LVT, whose buffers are about a fifth faster than RVT ones, to shorten the insertion
# delay that 5% OCV acts on; SLVT would gain a little more at ten times the leakage
set clock_vt L
set clock_root_buffer BUFx12_ASAP7_75t_$clock_vt
set clock_buffers [list BUFx12_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt]
set clock_max_skew 25
set clock_max_slew 70
set macro_clock_pin clk
set clock_gate_pattern {^ICGx1_}
# a gate's clock arrives some 200 ps ahead of its flops, which leaves its enable less time than their
# data, and the SLVT gate needs about 20 ps less setup there than the RVT one
set clock_gate_cell ICGx3_ASAP7_75t_SL
set hold_margin 10

# options of the layout tool's own
source tools/layout_options.tcl

# hold repair, sizing and placing the delay cells
# The repair also pads ends that meet the margin narrowly, up to about 27 ps at FF, which no port's budget
# asks for. Port paths are taken out of that pass, and are then repaired only where they miss the margin.
proc repair_hold {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[get_full_name $port] in $::async_inputs} continue
        set port
    }]
    set outputs [all_outputs]
    unset_dont_use $::hold_cells
    set_false_path -hold -from $inputs
    set_false_path -hold -to $outputs
    repair_timing -hold -hold_margin $::hold_margin
    unset_path_exceptions -hold -from $inputs
    unset_path_exceptions -hold -to $outputs
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_repair_missed_only
    set_dont_use $::hold_cells
}

# picture
# the viewer leaves out cells that come out near one pixel high, which a core of 310 um did at 1,200
set picture_width 2000

# netlist tracing for the scan scripts and checks
set repeater_pattern {^(BUF|INV|CKINV|HB)}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# the port at the start of a clock net, through buffers, inverters and clock gates
proc source_port {net} {
    while {$net ne "NULL"} {
        set from [driver $net]
        if {$from eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm $from]} {
            return [$from getName]
        }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $::repeater_pattern $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# flops that must not end a chain: those whose data come straight (through buffers and inverters)
# from an asynchronous input or from a flop of another clock; flop_clock maps each flop to its clock
proc synchronizer_stages {flop_clock} {
    set stages {}
    dict for {inst clock} $flop_clock {
        set from [driver [[$inst findITerm D] getNet]]
        while {$from ne "NULL" && [string match *dbITerm $from]
               && [regexp $::repeater_pattern [[[$from getInst] getMaster] getName]]} {
            set from [driver [[[$from getInst] findITerm A] getNet]]
        }
        if {$from eq "NULL"} continue
        if {[string match *dbBTerm $from]} {
            if {[$from getName] in $::async_inputs} {
                dict set stages $inst 1
            }
        } elseif {[dict exists $flop_clock [$from getInst]] && [dict get $flop_clock [$from getInst]] ne $clock} {
            dict set stages $inst 1
        }
    }
    return $stages
}
