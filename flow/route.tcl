source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_corners
read_def $::env(IN_DEF)

read_clocked_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_dont_touch [get_nets {scan_en scan_en_tree_*}]

set reports $::env(REPORTS)

# the router writes its congestion report only where demand exceeds capacity
proc check_overflow {file} {
    if {[file exists $file]} {
        error "global routing left overflow, see $file"
    }
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
check_overflow $reports/congestion.rpt

# repair on the global routes
# the placement estimate left hold at FF up to 12 ps short of the extracted figure
# the ports' reference register is picked again on the routed clock wires
estimate_parasitics -global_routing
read_clocked_constraints $::env(SDC)
global_route -start_incremental
repair_timing -setup
repair_hold
detailed_placement
foreach {layer adjustment} $incremental_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
check_overflow $reports/congestion.rpt
estimate_parasitics -global_routing
read_clocked_constraints $::env(SDC)
foreach corner $timing_corners {
    puts [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# antennas
repair_antennas
check_antennas -report_file $reports/antenna_global.rpt

# fill
# decap cells added after detailed routing can break spacing to the wires, so fill goes in first
filler_placement $fill_cells
check_placement
connect_supplies

detailed_route -output_drc $reports/drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
set violations 0
if {[file exists $reports/drc.rpt]} {
    set channel [open $reports/drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

connect_supplies
write_def $::env(OUT_DEF)

# parasitics for the routed timing reports, after the DEF, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

puts "routed: no global overflow, $violations router violations, $antennas antenna violations"
