source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
if {[string match *.def $::env(IN_NETLIST)]} {
    read_def $::env(IN_NETLIST)
} else {
    read_verilog $::env(IN_NETLIST)
    link_design $::env(TOP)
}

# the reference has no scan outputs, so the netlist loses them too; OpenSTA keeps a port list of
# its own, so the ports are taken out of the written text
set temporary $::env(OUT_NETLIST).full
write_verilog $temporary
set in [open $temporary]
set text [read $in]
close $in
file delete $temporary
regsub -all {,\s*scan_out\M} $text {} text
regsub -all {\n\s*output\s+\[7:0\]\s+scan_out;} $text {} text
regsub -all {\.(\w+)\(scan_out\[\d+\]\)} $text {.\1()} text
if {[regexp {scan_out\M[^_]} $text]} {
    error "scan_out is still in the netlist"
}
set out [open $::env(OUT_NETLIST) w]
puts -nonewline $out $text
close $out
