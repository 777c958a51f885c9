set design xcor
set lef_file $::env(CHECK_LEF)
set tech_lef $::env(CHECK_TECH_LEF)
set layout_db $::env(CHECK_DB)
set netlist_file $::env(CHECK_NETLIST)

set checks 0
set misses 0
proc check_line {name ok detail} {
    incr ::checks
    if {!$ok} { incr ::misses }
    puts [format "%-12s %-5s %s" $name [expr {$ok ? "ok" : "MISS"}] $detail]
}
proc cannot_check {reason} {
    puts "cannot check: $reason"
    exit 2
}
proc box_of {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }
proc box_text {box} { join [lmap value $box { microns $value }] " " }
proc first_few {names} { join [lrange $names 0 4] ", " }

foreach path [list $lef_file $tech_lef $layout_db $netlist_file] {
    if {![file isfile $path]} { cannot_check "no file $path" }
}
puts "rectangular abstract check of $design: $lef_file"

# ROUTED LAYOUT
if {[catch { read_db $layout_db } message]} { cannot_check "the layout database can't be read: $message" }
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [box_of [$block getDieArea]]

set supplies {}
set layout_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]] }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [list [$bterm getSigType] [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]]
    } else {
        dict set layout_pins [$bterm getName] [lsort $shapes]
    }
}

# NETLIST PORTS
set handle [open $netlist_file]
set text [read $handle]
close $handle
set start [string first "module $design " $text]
set end [string first endmodule $text $start]
if {$start < 0 || $end < 0} { cannot_check "no module $design in $netlist_file" }
set ports {}
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;} [string range $text $start $end]]
foreach {-> range first last name} $declarations {
    if {$range eq ""} {
        lappend ports $name
        continue
    }
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} { lappend ports "$name\[$bit\]" }
}
if {$ports eq ""} { cannot_check "no ports in module $design of $netlist_file" }

# ABSTRACT
# The abstract goes into a database of its own. Any message of the LEF
# reader beyond the file's summary means a statement was dropped, so the
# abstract can't be judged.
ord::clear
utl::teeStringBegin
set failed [catch { read_lef $tech_lef; read_lef $lef_file } message]
set log [utl::teeStringEnd]
if {$failed} { cannot_check "the LEF reader stopped: $message" }
if {[regexp -line {^\[(WARNING|ERROR)[^\n]*} $log fault]} { cannot_check "the LEF reader reported: $fault" }
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { cannot_check "no macro $design in $lef_file" }
if {[$tech getDbUnitsPerMicron] != $dbu} { cannot_check "the LEF's units differ from the layout's" }

set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set width [$master getWidth]
set height [$master getHeight]
set size [list 0 0 $width $height]
set overlap {}
set obstructions {}
foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} continue
    if {[$layer getType] eq "OVERLAP"} {
        lappend overlap [box_of $shape]
    } elseif {[$layer getType] eq "ROUTING"} {
        dict lappend obstructions [$layer getName] [box_of $shape]
    }
}
set pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend shapes [list [$layer getName] [box_of $shape]] }
        }
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] $shapes]
}

# OUTLINE
# Overlap shapes are optional. When present, they are cut on a grid of their
# own edges, and every cell of the SIZE box must be covered.
set outside 0
set open_area 0
if {$overlap ne ""} {
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach box $overlap {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
        if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} { incr outside }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set cell [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
            if {[lindex $cell 2] <= 0 || [lindex $cell 0] >= $width || [lindex $cell 3] <= 0 || [lindex $cell 1] >= $height} continue
            set covered 0
            foreach box $overlap { if {[overlaps $cell $box]} { set covered 1 } }
            if {$covered} continue
            lassign $cell x1 y1 x2 y2
            set open_area [expr {$open_area + ($x2 - $x1) * ($y2 - $y1)}]
        }
    }
}
set outline_faults {}
if {$size ne $die} { lappend outline_faults "the layout's die is [box_text $die]" }
if {[$master getType] ne "BLOCK"} { lappend outline_faults "CLASS [$master getType]" }
if {$outside} { lappend outline_faults "overlap shapes reaching past the SIZE box ($outside)" }
if {$open_area} { lappend outline_faults [format "%.2f um2 of the SIZE box outside the overlap shapes" [expr {double($open_area) / $dbu / $dbu}]] }
set overlap_text [expr {$overlap eq "" ? "no overlap shapes" : "overlap shapes ([llength $overlap]) covering it"}]
check_line outline [expr {$outline_faults eq ""}] [format "SIZE %s x %s um, %s" [microns $width] [microns $height] \
    [expr {$outline_faults eq "" ? "the layout's die, CLASS BLOCK, $overlap_text" : [join $outline_faults {, }]}]]

# OBSTRUCTIONS
set bare_layers {}
foreach layer $routing_layers {
    if {![dict exists $obstructions $layer]} { lappend bare_layers $layer }
}
check_line layers [expr {$bare_layers eq ""}] \
    [expr {$bare_layers eq "" ? "obstructions on every routing layer, $routing_layers" : "no obstruction on $bare_layers"}]

# PINS
set missing {}
foreach port $ports {
    if {![dict exists $pins $port] || [lindex [dict get $pins $port] 1] eq ""} { lappend missing $port }
}
set extra {}
set off_edge {}
dict for {name pin} $pins {
    if {[lindex $pin 0] ni {POWER GROUND} && $name ni $ports} { lappend extra $name }
    foreach shape [lindex $pin 1] {
        lassign [lindex $shape 1] x1 y1 x2 y2
        if {$x1 != 0 && $y1 != 0 && $x2 != $width && $y2 != $height} { lappend off_edge $name }
    }
}
set off_edge [lsort -unique $off_edge]
check_line pins [expr {$missing eq "" && $extra eq "" && $off_edge eq ""}] [format "%d netlist ports, %s, %s, %s" [llength $ports] \
    [expr {$missing eq "" ? "each with a pin" : "ports without a pin ([llength $missing]): [first_few $missing]"}] \
    [expr {$extra eq "" ? "no other signal pin" : "pins not in the netlist ([llength $extra]): [first_few $extra]"}] \
    [expr {$off_edge eq "" ? "every pin shape on the box's edge" : "pins off the edge ([llength $off_edge]): [first_few $off_edge]"}]]

# SIDES
# A side is given as the index of the box coordinate that must lie on its
# edge, and the edge's value.
set edges [list west {0 0} south {1 0} east [list 2 $width] north [list 3 $height]]
set wrong_side {}
set moved {}
set centres {}
foreach port $ports {
    if {![dict exists $pins $port]} continue
    set shapes [lindex [dict get $pins $port] 1]
    if {$shapes eq ""} continue
    switch -glob $port {
        sa_*   { set side west }
        sb_*   { set side south }
        res_*  { set side east }
        core_* - ring_* - scan_* { set side north }
        default { set side "" }
    }
    if {$side eq ""} {
        lappend wrong_side "$port (no side)"
    } else {
        lassign [dict get $edges $side] index value
        foreach shape $shapes {
            if {[lindex $shape 1 $index] != $value} { lappend wrong_side "$port (off the $side edge)" }
        }
    }
    set low [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 1 }]]
    set high [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 1 3 }]]
    dict set centres $port [expr {($low + $high) / 2.0}]
    set placed [lsort [lmap shape $shapes { list [lindex $shape 0] {*}[lindex $shape 1] }]]
    if {![dict exists $layout_pins $port] || [dict get $layout_pins $port] ne $placed} { lappend moved $port }
}
set wrong_side [lsort -unique $wrong_side]

set result_order [list res_valid res_ready res_last {*}[lsearch -all -inline -glob $ports {res_data\[*}]]
set out_of_order {}
set below ""
foreach port $result_order {
    if {![dict exists $centres $port]} continue
    if {$below ne "" && [dict get $centres $port] <= [dict get $centres $below]} { lappend out_of_order "$port not above $below" }
    set below $port
}

set side_faults {}
if {$wrong_side ne ""} { lappend side_faults "pins on the wrong side ([llength $wrong_side]): [first_few $wrong_side]" }
if {$out_of_order ne ""} { lappend side_faults "results out of order: [first_few $out_of_order]" }
if {$moved ne ""} { lappend side_faults "pins placed unlike the layout ([llength $moved]): [first_few $moved]" }
set sides_text [format "%d pins: sa_* west, sb_* south, res_* east from %s to %s northward, core_* ring_* scan_* north,\
 each as placed in the layout" [dict size $centres] [lindex $result_order 0] [lindex $result_order end]]
check_line sides [expr {$side_faults eq ""}] [expr {$side_faults eq "" ? $sides_text : [join $side_faults {; }]}]

# SUPPLIES
set supply_faults {}
dict for {name supply} $supplies {
    lassign $supply use layers
    if {![dict exists $pins $name]} {
        lappend supply_faults "$name has no pin"
        continue
    }
    lassign [dict get $pins $name] pin_use shapes
    set pin_layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$pin_use ne $use || $pin_layers ne $layers} { lappend supply_faults "$name is $pin_use on $pin_layers, the layout's $use on $layers" }
}
check_line supplies [expr {$supplies ne "" && $supply_faults eq ""}] [expr {$supply_faults ne "" ? [join $supply_faults {; }] :
    [join [lmap {name supply} $supplies { string cat $name " on " [lindex $supply 1] }] ", "]}]

puts "$checks checks, $misses missed"
exit [expr {$misses ? 1 : 0}]
