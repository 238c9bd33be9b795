source flow/settings.tcl

set top $::env(TOP)
set out_dir $::env(UNIT_DIR)
set view [lindex $argv 0]

set_thread_count $::env(UNIT_THREADS)

# same libraries, don't-use list, register policy and clock as the flow's synthesis
foreach lib $slow_libs {
    read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units are the modules that the top instantiates; parts adds the decoder's tables, multipliers and
# inverters and the update path's delta table
set units {sync_2ff reg_port regs ingress scheduler syndrome_ram bank_mux bch_decoder update_path flip_fifo}
set parts {bch_cube_root_table bch_cubic_table bch_log_table gf_multiplier gf_norm gf_inverse_from_norm
           update_word_delta_table}
switch $view {
    flat {}
    units { set_keep_hierarchy {*}$units }
    parts { set_keep_hierarchy {*}$units {*}$parts }
    default { error "unknown view $view" }
}

read_rtl -top $top {*}$::env(RTL_FILES)
set GRADE $flow_grade
read_sdc -read_dir /opt/signoff $::env(SDC)
set_clock_uncertainty -setup [expr {28 + $synth_setup_margin}] [get_clocks clk]

synthesize
report_results > $out_dir/$view.results.txt
report_cell_usage > $out_dir/$view.cells.txt
write_netlist -noattr $out_dir/$view.v
