foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros only. Without a window the display controls are not
# available, so the supply wires are dropped from this copy instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { $net destroySWires }
}

set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
set picture [file normalize $::env(PICTURE_FILE)]
file delete $picture
save_image -width $width $picture
if {![file exists $picture]} { error "no picture written to $picture" }
