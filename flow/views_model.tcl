source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
set corner $::env(CORNER)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(IN_DEF)
read_spef $::env(SPEF)

# function mode without the port driver, which the model would count into every arc
set ::clock_tree_built 1
set ::without_driving_cell 1
set SIGNOFF_MODE func
set GRADE standard
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT_LIB)
