# ABSTRACT
# The outline is the die, and every pin lies on its edge, so the abstract
# needs no openings.
write_abstract_lef $file

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "abstract: rectangle %.2f x %.2f um, %d pins" [expr {double([$die dx]) / [$block getDefUnits]}] \
    [expr {double([$die dy]) / [$block getDefUnits]}] [llength [$block getBTerms]]]
