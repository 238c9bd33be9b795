source flow/settings.tcl

set views $::env(VIEWS)
set top $::env(TOP)
set failures 0

proc item {name pass text} {
    if {$pass} {
        puts [format "%-5s %-22s %s" ok $name $text]
    } else {
        puts [format "%-5s %-22s %s" FAIL $name $text]
        incr ::failures
    }
}

proc first {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown {, }]
}

# ports of the RTL top, one bit each
set ports {}
set channel [open $::env(PORTS)]
foreach line [split [read $channel] \n] {
    if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} continue
    if {$msb == 0 && $lsb == 0} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
close $channel
item rtl_ports [expr {[dict size $ports] > 0}] "[dict size $ports] bits in the ports of $top"

set clocks $::env(CLOCKS)

# compares a view's pins with the RTL ports: names missing, extra and of the wrong direction
proc compare_pins {view pins} {
    set missing {}
    set wrong {}
    dict for {name direction} $::ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend wrong "$name [dict get $pins $name]"
        }
    }
    set extra {}
    foreach name [dict keys $pins] {
        if {![dict exists $::ports $name]} {
            lappend extra $name
        }
    }
    set text "[dict size $pins] signal pins"
    foreach {label list} [list missing $missing "wrong direction" $wrong extra $extra] {
        if {[llength $list]} {
            append text "; $label: [first $list]"
        }
    }
    item ${view}_pins [expr {![llength $missing] && ![llength $wrong] && ![llength $extra]}] $text
}

# abstract
read_lef $tech_lef
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    item lef_macro 0 "no macro $top in $views/$top.lef"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
item lef_macro [expr {[$master isBlock] && $width > 0 && $height > 0}] \
    [format "%s, class %s, %.3f x %.3f um" $top [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

set pins {}
set supplies {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set signal [$mterm getSigType]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend layers [$layer getName]
            if {[$box xMin] <= 0} { lappend edges west }
            if {[$box xMax] >= $width} { lappend edges east }
            if {[$box yMin] <= 0} { lappend edges south }
            if {[$box yMax] >= $height} { lappend edges north }
        }
    }
    if {$signal in {POWER GROUND}} {
        dict set supplies $name [list $signal [lsort -unique $layers]]
        continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]
    dict set sides $name [lsort -unique $edges]
}
compare_pins lef $pins

# pins by edge, as the floorplan places them
set misplaced {}
dict for {name edges} $sides {
    set wanted ""
    foreach {side patterns} $pin_groups {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$edges ne $wanted} {
        lappend misplaced "$name on [expr {[llength $edges] ? [join $edges /] : {no edge}}], not $wanted"
    }
}
item lef_pin_edges [expr {[dict size $sides] > 0 && ![llength $misplaced]}] \
    "[dict size $sides] pins checked[expr {[llength $misplaced] ? ", off: [first $misplaced]" : ""}]"

# supply pins on the top straps
set wanted_supplies [list VDD [list POWER [lsort $grid_pin_layers]] VSS [list GROUND [lsort $grid_pin_layers]]]
item lef_supplies [expr {$supplies eq $wanted_supplies}] \
    [join [dict values [dict map {name use} $supplies { string cat $name " " [lindex $use 0] " on " [join [lindex $use 1] /] }]] {, }]

# timing models, one per corner
foreach corner $::env(CORNERS) {
    set file $views/${top}_$corner.lib
    if {![file exists $file]} {
        item ${corner}_lib 0 "$file is missing"
        continue
    }
    read_liberty $file
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
        item ${corner}_lib 0 "no cell $top in library ${top}_$corner"
        continue
    }
    set pins {}
    set clock_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
        set name [get_name $pin]
        dict set pins $name [get_property $pin direction]
        if {[get_property $pin is_clock]} {
            lappend clock_pins $name
        }
    }
    compare_pins ${corner}_lib $pins
    set wanted_clocks [lsort [dict keys $clocks]]
    item ${corner}_lib_clocks [expr {[lsort $clock_pins] eq $wanted_clocks}] \
        "clock pins [join [lsort $clock_pins] {, }], against [join $wanted_clocks {, }]"
}

if {$failures} {
    puts "views: $failures checks failed"
    exit 1
}
puts "views: every check passed"
