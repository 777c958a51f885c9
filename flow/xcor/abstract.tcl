set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc microns {value} { string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] . }
proc to_dbu {text} { expr {int(round($text * $::dbu))} }

# NOTCH
# The floorplan closes the notch with one obstruction on every routing layer,
# the one that reaches the die's northeast corner.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set notch_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    dict set notch_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set notch [lindex [dict values $notch_boxes] 0]
if {[lsort [dict keys $notch_boxes]] ne [lsort $routing_layers] || [llength [lsort -unique [dict values $notch_boxes]]] != 1} {
    error "abstract: no single notch obstruction on every routing layer: $notch_boxes"
}
lassign $notch notch_x notch_y

# PIN ACCESS
# The result pins end short of the notch, under the abstract's obstructions.
# Each gets an opening on its own layer from its south end to the notch, one
# spacing wider either side, so that the serializer's wires can reach it. A
# clean layout has nothing of another net there, as all of that area lies
# within one spacing of the pin or of the notch's obstruction.
set openings {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ||
                [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} continue
            if {[$box xMin] < $notch_x || [$box yMax] > $notch_y} {
                error "abstract: [$bterm getName] lies inside the die and not under the notch"
            }
            set spacing [$layer getSpacing]
            dict lappend openings [$layer getName] \
                [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] $notch_y]
        }
    }
}

# Pieces of a rectangle outside a hole, none overlapping.
proc cut {rect hole} {
    lassign $rect x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$x2 <= $hx1 || $x1 >= $hx2 || $y2 <= $hy1 || $y1 >= $hy2} { return [list $rect] }
    set pieces {}
    if {$x1 < $hx1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
    if {$x2 > $hx2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
    set middle_x1 [expr {max($x1, $hx1)}]
    set middle_x2 [expr {min($x2, $hx2)}]
    if {$y1 < $hy1} { lappend pieces [list $middle_x1 $y1 $middle_x2 $hy1] }
    if {$y2 > $hy2} { lappend pieces [list $middle_x1 $hy2 $middle_x2 $y2] }
    return $pieces
}

# OUTLINE AND OBSTRUCTIONS
# The abstract is written for the bounding box, then its obstructions are cut
# back to the L and the L is given on the overlap layer.
set box_file [file rootname $file]_box.lef
write_abstract_lef $box_file

set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] $notch_y \
    $notch_x $notch_y $notch_x [$die yMax] [$die xMin] [$die yMax]] { microns $value }]

set input [open $box_file]
set output [open $file w]
set in_obs 0
set kept 0
set dropped 0
while {[gets $input line] >= 0} {
    if {!$in_obs} {
        puts $output $line
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            puts $output "    LAYER OVERLAP ;"
            puts $output "      POLYGON $outline ;"
        }
        continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        puts $output $line
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer_name]} {
        puts $output $line
        set holes [list $notch]
        if {[dict exists $openings $layer_name]} { lappend holes {*}[dict get $openings $layer_name] }
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        set pieces [list [lmap value [list $x1 $y1 $x2 $y2] { to_dbu $value }]]
        foreach hole $holes {
            set pieces [concat {*}[lmap piece $pieces { cut $piece $hole }]]
        }
        if {$pieces eq ""} { incr dropped }
        foreach piece $pieces {
            puts $output "     RECT  [join [lmap value $piece { microns $value }]] ;"
            incr kept
        }
    } else {
        error "abstract: unexpected line in the obstructions of $box_file: $line"
    }
}
close $input
close $output
file delete $box_file

puts [format "abstract: notch %s x %s um at (%s, %s), %d pin openings, %d obstruction rectangles written, %d dropped" \
    [microns [expr {[$die xMax] - $notch_x}]] [microns [expr {[$die yMax] - $notch_y}]] [microns $notch_x] [microns $notch_y] \
    [llength [concat {*}[dict values $openings]]] $kept $dropped]
