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
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

set ::clock_tree_built 1
set SIGNOFF_MODE $::env(MODE)
set GRADE $::env(GRADE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# units by instance name; the flip port's output ports and flip_ready's loads count with the flip FIFO,
# and the macros' input pins with the SRAM field
set units {
    decoders     {cells gen_decoder*}
    scheduler    {cells u_scheduler*}
    flip_port    {cells u_flip_fifo*}
    flip_outputs {ports {flip_valid flip_mask* flip_data*}}
    macros       {pins gen_bank*.u_ram.u_macro/*}
    bank_mux     {cells u_bank_mux*}
    update_path  {cells u_update_path*}
    ingress      {cells u_ingress*}
    registers    {cells {u_regs* u_reg_port*}}
    retire       {ports retire_*}
}

set channel [open $::env(REPORT) w]
foreach {unit selection} $units {
    lassign $selection kind patterns
    switch $kind {
        cells { set ends [get_cells $patterns] }
        ports { set ends [get_ports $patterns] }
        pins { set ends [get_pins $patterns -filter "direction == input"] }
    }
    set line [format "%-13s no path" $unit]
    foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set line [format "%-13s %8.1f ps  %s" $unit [get_property $path slack] $endpoint]
    }
    puts $channel $line
    puts $line
}
close $channel
