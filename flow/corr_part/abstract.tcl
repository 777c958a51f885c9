set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc microns {value} { string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] . }
proc to_dbu {text} { expr {int(round($text * $::dbu))} }

# PIN ACCESS
# Grown shapes can reach over a pin on the east edge, where the partition's
# own wire meets it, and the top's router then keeps its wire a spacing from
# that obstruction and cannot land on the pin. Each edge pin gets an opening
# on its own layer, one spacing larger than the pin on its inner sides. A
# clean layout has nothing of another net there.
set openings {}
set count 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$box xMax] != [$die xMax]} continue
            set spacing [$layer getSpacing]
            dict lappend openings [$layer getName] [list [expr {[$box xMin] - $spacing}] \
                [expr {[$box yMin] - $spacing}] [$box xMax] [expr {[$box yMax] + $spacing}]]
            incr count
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

# OBSTRUCTIONS
set grown_file [file rootname $file]_grown.lef
write_abstract_lef $grown_file

set input [open $grown_file]
set output [open $file w]
set in_obs 0
set cut_count 0
set holes {}
while {[gets $input line] >= 0} {
    if {!$in_obs} {
        puts $output $line
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        puts $output $line
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer_name]} {
        puts $output $line
        set holes [expr {[dict exists $openings $layer_name] ? [dict get $openings $layer_name] : {}}]
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        set rect [lmap value [list $x1 $y1 $x2 $y2] { to_dbu $value }]
        set pieces [list $rect]
        foreach hole $holes {
            set pieces [concat {*}[lmap piece $pieces { cut $piece $hole }]]
        }
        if {$pieces ne [list $rect]} { incr cut_count }
        foreach piece $pieces {
            puts $output "     RECT  [join [lmap value $piece { microns $value }]] ;"
        }
    } else {
        error "abstract: unexpected line in the obstructions of $grown_file: $line"
    }
}
close $input
close $output
file delete $grown_file
puts "abstract: $count edge pin openings, $cut_count obstruction rectangles cut back"
