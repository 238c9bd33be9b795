source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(IN_DEF)

set out $::env(VIEWS)
write_abstract_lef $out/$::env(TOP).lef

# the second netlist carries the supply connections that LVS of the top needs
write_verilog $out/$::env(TOP).v
write_verilog -include_pwr_gnd $out/$::env(TOP)_supplies.v
