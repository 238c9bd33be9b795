source flow/settings.tcl

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $threads

# libraries, the macro's last
foreach lib $slow_libs {
    read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef

# design
set_design_rules -same_polarity
# registers are neither merged nor dropped, so that the netlist matches the RTL register by register
set_register_policy keep
set_keep_registers
read_rtl -top $top {*}$::env(RTL_FILES)
set GRADE $flow_grade
read_sdc -read_dir /opt/signoff $::env(SDC)

# the decoder tables leave no slack at 941 ps before placement, so synthesis aims at a tighter setup
set_clock_uncertainty -setup [expr {28 + $synth_setup_margin}] [get_clocks clk]

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
