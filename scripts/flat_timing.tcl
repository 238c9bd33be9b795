source flow/settings.tcl
source scripts/port_figures.tcl
set_thread_count $check_threads

set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(CORNER)
set mode $::env(MODE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef

# the block's constraints as the models were written from them, in the mode of the group
set ::clock_tree_built 1
set ::without_driving_cell 1
set SIGNOFF_MODE $mode
set GRADE $::env(GRADE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the models leave the clock uncertainty to the top
set_clock_uncertainty 0 [all_clocks]

set channel [open $::env(FIGURES) w]
foreach clock [all_clocks] {
    puts $channel [list clock [get_name $clock] [get_property $clock period]]
}
dict for {group ports} [group_ports $mode] {
    foreach port $ports {
        puts $channel [list $group [get_full_name $port] {*}[port_figures $port]]
    }
}
close $channel
