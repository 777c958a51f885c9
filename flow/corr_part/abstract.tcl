set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc microns {value} { string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] . }
proc to_dbu {text} { expr {int(round($text * $::dbu))} }

# WIDE LINES
# The supply straps come out as obstructions of their own width. The top's
# router keeps the minimum spacing from them, but the kit asks 0.24 um beside
# a line wider than 0.39 um on Metal2 to Metal5 (Mn.e), so such obstructions
# grow by the difference.
set wide_width [to_dbu 0.39]
set wide_space [to_dbu 0.24]
set grown_layers {Metal2 Metal3 Metal4 Metal5}

set abstract_file [file rootname $file]_plain.lef
write_abstract_lef $abstract_file

set input [open $abstract_file]
set output [open $file w]
set in_obs 0
set grown 0
set growth 0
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
        set growth 0
        if {$layer_name in $grown_layers} {
            set growth [expr {$wide_space - [[$tech findLayer $layer_name] getSpacing]}]
        }
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        lassign [lmap value [list $x1 $y1 $x2 $y2] { to_dbu $value }] x1 y1 x2 y2
        if {$growth > 0 && min($x2 - $x1, $y2 - $y1) > $wide_width} {
            set x1 [expr {max([$die xMin], $x1 - $growth)}]
            set y1 [expr {max([$die yMin], $y1 - $growth)}]
            set x2 [expr {min([$die xMax], $x2 + $growth)}]
            set y2 [expr {min([$die yMax], $y2 + $growth)}]
            incr grown
        }
        puts $output "     RECT  [join [lmap value [list $x1 $y1 $x2 $y2] { microns $value }]] ;"
    } else {
        error "abstract: unexpected line in the obstructions of $abstract_file: $line"
    }
}
close $input
close $output
file delete $abstract_file
puts "abstract: $grown obstructions wider than [microns $wide_width] um grown to the wide-line spacing"
