# Each corner's Liberty lies beside the slow corner's under the kit's names.
# The SRAMs' fast views are at -55 C where the cells' are at -40 C.
set corner_names {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m*C}

proc corner_libs {corner} {
    if {$corner eq "slow"} { return $::slow_libs }
    lmap lib $::slow_libs {
        set suffix "_${corner}_[dict get $::corner_names $corner].lib"
        if {![regsub {_slow_1p08V_125C\.lib$} $lib $suffix pattern]} { error "$lib is not named by its corner" }
        set found [glob -nocomplain $pattern]
        if {[llength $found] != 1} { error "no single $corner view for $lib: $found" }
        lindex $found 0
    }
}

# With one corner the session's libraries serve it unnamed; with several,
# each corner is named and timing repair works on all of them together.
proc read_views {{corners slow}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
    if {[llength $corners] == 1} {
        foreach lib [corner_libs $corners] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
}

# A warning while the constraints are read, such as a name that matches
# nothing, fails the stage, because the constraint would otherwise be lost.
proc read_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::sdc_file} message]
    set text [utl::teeStringEnd]
    if {$failed} { error "constraints: $message" }
    set warnings [regexp -all -line {^\[WARNING } $text]
    if {$warnings} { error "constraints: $warnings warnings while reading $::sdc_file" }
    source $::rc_file
}

proc open_stage {stage {corners slow}} {
    read_views $corners
    read_db $::build_dir/$stage.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The DEF serves the picture, the early sign-off run and every tool that
# can't read this database.
proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc report_stage {stage} {
    set file $::build_dir/$stage.rpt
    report_design_area > $file
    report_cell_usage >> $file
    report_worst_slack -max >> $file
    report_tns >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} >> $file
}

# One line of figures per stage: cells, utilization as cells and macros over
# the core, and setup slack.
proc summarize_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set line [format "%s %s: %d cells, %.0f um2 of cells, utilization %.1f%%, WNS %.3f ns, TNS %.3f ns" \
        [$block getName] $stage $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
        [worst_slack -max] [total_negative_slack -max]]
    set file [open $::build_dir/$stage.summary w]
    puts $file $line
    close $file
    puts $line
}
