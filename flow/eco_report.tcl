source flow/settings.tcl
source flow/eco_settings.tcl
set_thread_count $eco_threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $::env(CORNER)] {
    read_liberty $lib
}
read_def $::env(IN_DEF)

source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

# constraints after the parasitics, so the port budgets' reference register is found on real wires
set ::clock_tree_built 1
set SIGNOFF_MODE $::env(MODE)
set GRADE $::env(GRADE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# worst slew at the register and macro clock pins
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
        set clock_slew [expr {max($clock_slew, [get_property $pin $property])}]
    }
}

set file $::env(REPORT)
report_tns -digits 1 > $file
report_wns -digits 1 >> $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
set channel [open $file a]
puts $channel [format "clock pin slew %.1f" $clock_slew]
close $channel
report_clock_skew -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $file
puts [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, clock pin slew %.1f ps" $SIGNOFF_MODE $::env(CORNER) \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $clock_slew]
