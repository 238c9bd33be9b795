source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $::env(CORNER)] {
    read_liberty $lib
}
read_def $::env(IN_DEF)
read_spef $::env(SPEF)

# the constraints as sign-off reads them, with the routed tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
set SIGNOFF_MODE $::env(MODE)
set GRADE $::env(GRADE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)
