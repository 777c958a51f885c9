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

foreach path [list $lef_file $tech_lef $layout_db $netlist_file] {
    if {![file isfile $path]} { cannot_check "no file $path" }
}
puts "abstract check of $design: $lef_file"

# ROUTED LAYOUT
# The notch and the supply pins as the layout has them.
if {[catch { read_db $layout_db } message]} { cannot_check "the layout database can't be read: $message" }
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [box_of [$block getDieArea]]
set layout_notch {}
foreach obstruction [$block getObstructions] {
    set box [box_of [$obstruction getBBox]]
    if {[lindex $box 2] == [lindex $die 2] && [lindex $box 3] == [lindex $die 3]} { lappend layout_notch $box }
}
set layout_notch [lsort -unique $layout_notch]
if {[llength $layout_notch] != 1} { cannot_check "the layout has no single notch obstruction: $layout_notch" }
set layout_notch [lindex $layout_notch 0]

set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set supplies [$bterm getName] [list [$bterm getSigType] [lsort -unique $layers]]
}

# NETLIST PORTS
# Every bit of every port of the hand-off netlist's top module.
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
# Read into a database of its own. Any message of the LEF reader beyond the
# file's summary means a statement was dropped, so the abstract can't be
# judged.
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
set size [list 0 0 [$master getWidth] [$master getHeight]]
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
# The overlap shapes, cut on a grid of their own edges, must cover the SIZE
# box except for one rectangle at its northeast corner, and that rectangle
# must be the layout's notch.
set xs [list 0 [lindex $size 2]]
set ys [list 0 [lindex $size 3]]
set outside 0
foreach box $overlap {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
    if {$x1 < 0 || $y1 < 0 || $x2 > [lindex $size 2] || $y2 > [lindex $size 3]} { incr outside }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set open_cells {}
set open_area 0
for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
        set cell [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
        set covered 0
        foreach box $overlap { if {[overlaps $cell $box]} { set covered 1 } }
        if {$covered} continue
        lappend open_cells $cell
        set open_area [expr {$open_area + ([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
    }
}
set notch {}
if {$open_cells ne ""} {
    set notch [list [tcl::mathfunc::min {*}[lmap cell $open_cells { lindex $cell 0 }]] \
        [tcl::mathfunc::min {*}[lmap cell $open_cells { lindex $cell 1 }]] \
        [tcl::mathfunc::max {*}[lmap cell $open_cells { lindex $cell 2 }]] \
        [tcl::mathfunc::max {*}[lmap cell $open_cells { lindex $cell 3 }]]]
}
set size_ok [expr {[lindex $size 2] == [lindex $die 2] && [lindex $size 3] == [lindex $die 3]}]
if {$notch eq ""} {
    check_line outline 0 "the overlap shapes ([llength $overlap]) cover the whole SIZE box, no notch"
} else {
    lassign $notch x1 y1 x2 y2
    set l_shaped [expr {$size_ok && !$outside && $open_area == ($x2 - $x1) * ($y2 - $y1) && $notch eq $layout_notch}]
    check_line outline $l_shaped [format "SIZE %s x %s um, %d overlap shapes, notch %s x %s um at (%s, %s), %s" \
        [microns [lindex $size 2]] [microns [lindex $size 3]] [llength $overlap] [microns [expr {$x2 - $x1}]] \
        [microns [expr {$y2 - $y1}]] [microns $x1] [microns $y1] \
        [expr {$notch eq $layout_notch ? "as in the layout" : "the layout's at [box_text $layout_notch]"}]]
}
set notch $layout_notch

# OBSTRUCTIONS
set bare_layers {}
foreach layer $routing_layers {
    if {![dict exists $obstructions $layer]} { lappend bare_layers $layer }
}
check_line layers [expr {$bare_layers eq ""}] \
    [expr {$bare_layers eq "" ? "obstructions on every routing layer, $routing_layers" : "no obstruction on $bare_layers"}]

set in_notch {}
set shape_count 0
dict for {layer boxes} $obstructions {
    foreach box $boxes {
        incr shape_count
        if {[overlaps $box $notch]} { lappend in_notch "$layer [box_text $box]" }
    }
}
check_line obstructions [expr {$in_notch eq ""}] [expr {$in_notch eq "" ? "$shape_count rectangles, none in the notch" :
    "[llength $in_notch] of $shape_count rectangles in the notch, such as [join [lrange $in_notch 0 2] {, }]"}]

# PINS
set missing {}
foreach port $ports {
    if {![dict exists $pins $port] || [lindex [dict get $pins $port] 1] eq ""} { lappend missing $port }
}
set extra {}
set pins_in_notch {}
dict for {name pin} $pins {
    if {[lindex $pin 0] ni {POWER GROUND} && $name ni $ports} { lappend extra $name }
    foreach shape [lindex $pin 1] {
        if {[overlaps [lindex $shape 1] $notch]} { lappend pins_in_notch $name }
    }
}
set pins_in_notch [lsort -unique $pins_in_notch]
check_line pins [expr {$missing eq "" && $extra eq "" && $pins_in_notch eq ""}] [format "%d netlist ports, %s, %s, %s" [llength $ports] \
    [expr {$missing eq "" ? "each with a pin" : "[llength $missing] without a pin: [join [lrange $missing 0 4] {, }]"}] \
    [expr {$extra eq "" ? "no other signal pin" : "[llength $extra] pins not in the netlist: [join [lrange $extra 0 4] {, }]"}] \
    [expr {$pins_in_notch eq "" ? "no pin shape in the notch" : "shapes in the notch: [join [lrange $pins_in_notch 0 4] {, }]"}]]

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

# PIN ACCESS
# A pin off the box's edges must face the notch across a strip of its own
# layer that is free of obstructions and one spacing wider on either side.
set inside 0
set blocked {}
dict for {name pin} $pins {
    foreach shape [lindex $pin 1] {
        lassign $shape layer box
        lassign $box x1 y1 x2 y2
        if {$x1 == 0 || $y1 == 0 || $x2 == [lindex $size 2] || $y2 == [lindex $size 3]} continue
        incr inside
        set spacing [[$tech findLayer $layer] getSpacing]
        set strip [list [expr {$x1 - $spacing}] $y2 [expr {$x2 + $spacing}] [lindex $notch 1]]
        set free [expr {$x1 >= [lindex $notch 0] && $x2 <= [lindex $notch 2] && $y2 <= [lindex $notch 1]}]
        if {$free && [dict exists $obstructions $layer]} {
            foreach obstruction [dict get $obstructions $layer] {
                if {[overlaps $obstruction $strip]} { set free 0 }
            }
        }
        if {!$free} { lappend blocked $name }
    }
}
check_line access [expr {$blocked eq ""}] [expr {$blocked eq "" ? "$inside pin shapes inside the box, each open to the notch" :
    "[llength $blocked] of $inside pin shapes inside the box not open to the notch: [join [lrange $blocked 0 4] {, }]"}]

puts "$checks checks, $misses missed"
exit [expr {$misses ? 1 : 0}]
