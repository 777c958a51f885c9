source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set view $::env(VIEW)
set file $::env(VIEW_FILE)
set corners [expr {[regexp {(slow|typ|fast)$} $view corner] ? $corner : "slow"}]
# The register nearest the mean clock arrival is chosen against every corner, as sign-off chooses it.
if {$view eq "sdc"} { set corners {slow typ fast} }
read_views $corners
read_db $build_dir/final.odb

# HAND-OFF VIEWS
# The Liberty views are one corner a session, since with several loaded
# every view would take the slow corner's clock-to-output delays.
switch $view {
    lef {
        set script abstract.tcl
        if {[info exists ::env(ABSTRACT_SCRIPT)]} { set script $::env(ABSTRACT_SCRIPT) }
        source [file join [file dirname [info script]] $script]
    }
    netlist {
        write_verilog $file
    }
    spef {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $file
    }
    sdc {
        source [file join [file dirname [info script]] handoff_sdc.tcl]
        write_handoff_sdc $::env(SOURCE_SDC) $file
    }
    default {
        read_sdc $sdc_file
        source $rc_file
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        write_timing_model -library_name xcor_$view -cell_name xcor $file
    }
}
