source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set view $::env(VIEW)
set stage $::env(VIEW_FROM)
set file $::env(VIEW_FILE)

if {$view eq "lef"} {
    # ABSTRACT
    # Shapes are grown until they merge, so the east end keeps its
    # TopMetal1 free for the top's corridor.
    read_views
    read_db $build_dir/$stage.odb
    source [file join [file dirname [info script]] abstract.tcl]
} else {
    # TIMING VIEW
    # One corner a session: with several loaded, every view would take the
    # slow corner's clock-to-output delays.
    read_views $view
    read_db $build_dir/$stage.odb
    read_constraints
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    report_clock_latency
    write_timing_model -library_name corr_part_$view -cell_name corr_part $file
}
