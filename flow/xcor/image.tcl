source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/$::env(STAGE).def

# Pictures in build/ are drawn at 2 um a pixel; the README's at 5.
set resolution 2.0
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
set image $build_dir/$::env(STAGE).png
if {[info exists ::env(IMAGE_FILE)]} { set image $::env(IMAGE_FILE) }
save_image -resolution $resolution $image
