source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/$::env(STAGE).def

save_image -resolution 2.0 $build_dir/$::env(STAGE).png
