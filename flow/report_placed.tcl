source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $::env(CORNER)] {
    read_liberty $lib
}
read_def $::env(IN_DEF)

set SIGNOFF_MODE $::env(MODE)
set GRADE $::env(GRADE)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set file $::env(REPORT)
set channel [open $file w]
puts $channel [format "period clk %.1f" [get_property [get_clocks clk] period]]
close $channel
report_tns -digits 1 >> $file
report_wns -digits 1 >> $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -digits 1 >> $file
puts [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $SIGNOFF_MODE $::env(CORNER) \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
