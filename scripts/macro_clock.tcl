source flow/settings.tcl
set_thread_count $check_threads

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
set SIGNOFF_MODE func
set GRADE $flow_grade
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# clock arrival at each macro's clock pin, as the capture side of the path into its ce_in sees it
# (early derate applied)
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    set pin [get_pins "$name/ce_in"]
    sta::redirect_string_begin
    report_checks -path_delay max -to $pin -format full -digits 1
    set report [sta::redirect_string_end]
    set delays [regexp -all -inline {(-?[0-9.]+) +[0-9.]+ +clock network delay} $report]
    if {[llength $delays] != 4} {
        error "$name: no path into ce_in with both clock network delays"
    }
    set arrival [lindex $delays 3]
    puts [format "%-26s %s: clock arrival %6.1f ps" [string map {\\ ""} $name] $corner $arrival]
    lappend arrivals $arrival
}
if {[llength $arrivals] != $macro_count} {
    error "expected $macro_count $macro_master instances, found [llength $arrivals]"
}
puts [format "macro clock arrival at %s: %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
