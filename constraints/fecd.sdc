set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "fecd.sdc: unknown mode $mode"
}

# speed grade: standard at 1.0625 GHz, fast at 1.125 GHz
set grade standard
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {$grade ni {standard fast}} {
    error "fecd.sdc: unknown grade $grade"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
    set reg_clk_period 10000
} elseif {$grade eq "fast"} {
    set clk_period 888
    set reg_clk_period 4000
} else {
    set clk_period 941
    set reg_clk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# func and shift hold scan_en by case analysis; the flow's own mode leaves it free so that
# hold repair also sees the shift paths
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram_256x128 has a typical view only, so it gets twice the margin of the cells, and its setup
# and hold times grow by that margin in both directions
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# port electrical
# the timing models are written with without_driving_cell set, because the model would otherwise
# count the driver's delay into every arc, and the top adds its own driver
if {!([info exists ::without_driving_cell] && $::without_driving_cell)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
    set ingress_share 0.50
    set retire_share 0.50
    set flip_outside [expr {0.50 * $clk_period}]
} else {
    set ingress_share 0.45
    set retire_share 0.40
    # the window buffer's repeaters across the line DSP take 612 ps at either grade, so the flip
    # link's budget is a time and not a share of the period
    set flip_outside 612
}
set reg_share 0.50
set scan_share 0.50

# ingress, on clk
set ingress_in [get_ports {in_valid in_data[*] in_stream[*] in_block[*] in_row[*]}]
set_input_delay {*}$clk_outside -max [expr {$ingress_share * $clk_period}] $ingress_in
set_input_delay {*}$clk_outside -min 0 $ingress_in
set_output_delay {*}$clk_outside -max [expr {$ingress_share * $clk_period}] [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# flip link, on clk
set flip_out [get_ports {flip_valid flip_mask[*] flip_data[*]}]
set_input_delay {*}$clk_outside -max $flip_outside [get_ports flip_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports flip_ready]
set_output_delay {*}$clk_outside -max $flip_outside $flip_out
set_output_delay {*}$clk_outside -min 0 $flip_out

# retire status, on clk
set retire_out [get_ports retire_*]
set_output_delay {*}$clk_outside -max [expr {$retire_share * $clk_period}] $retire_out
set_output_delay {*}$clk_outside -min 0 $retire_out

# register port, on reg_clk
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max [expr {$reg_share * $reg_clk_period}] $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set_output_delay {*}$reg_outside -max [expr {$reg_share * $reg_clk_period}] $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out

# scan, chains 0 to 6 on clk and chain 7 on reg_clk
set scan_clk_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $scan_clk_ports
set_input_delay {*}$clk_outside -min 0 $scan_clk_ports
set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $scan_clk_outs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outs
set_input_delay {*}$reg_outside -max [expr {$scan_share * $reg_clk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max [expr {$scan_share * $reg_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]

# scan_en is timed from clk, and reaches the reg_clk flops over the crossing bound below
set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# crossings between clk and reg_clk
set crossing_bound [expr {min($clk_period, $reg_clk_period)}]
# the clocks are asynchronous, and each word crosses behind a synchronized four-phase handshake,
# so the path needs only to arrive within one period of the faster clock
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and reg_rst_n are asynchronous and land on two-flop synchronizers, so they are bounded
# like the crossings
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n reg_rst_n}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
