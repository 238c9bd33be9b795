source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(IN_DEF)

set SIGNOFF_MODE $flow_mode
set GRADE $flow_grade
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the stitch stage's scan_en tree stays as built
set_dont_touch [get_nets {scan_en scan_en_tree_*}]

global_placement -timing_driven -incremental -density $place_density {*}$place_seed_options
estimate_parasitics -placement
repair_design

# The timing-driven placer sizes cells while the placement is still spreading, and gives slower sizes and
# thresholds to paths that the settled placement makes late, such as the decoders' stage-1 and stage-2
# arithmetic. One setup repair on the settled placement wins them back.
repair_timing -setup

detailed_placement
check_placement

connect_supplies
write_def $::env(OUT_DEF)
