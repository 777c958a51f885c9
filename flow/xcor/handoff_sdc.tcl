# HAND-OFF CONSTRAINTS
# The flow's constraints take their budgets' reference from the sign-off
# helper and propagate the clocks only once the flow says the tree is built.
# An integrator has neither, so the hand-off copy is written out plain: the
# clocks propagated, every reference register named, every port list spelt
# out, and nothing sourced.

proc handoff_sdc_lines {path} {
    set input [open $path]
    set text [string map [list "\\\n" " "] [read $input]]
    close $input
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^source (constraints/\S+\.sdc)$} $line -> inner]} {
            lappend lines {*}[handoff_sdc_lines $inner]
        } else {
            lappend lines $line
        }
    }
    return $lines
}

proc handoff_reference {clock} {
    lassign [at_mean_arrival $clock] -> name option pin
    if {$option ne "-reference_pin"} {
        error "hand-off constraints: $clock has no register to count from"
    }
    set label [string map {\[ \\\[ \] \\\]} [get_full_name $pin]]
    return "-clock $name -reference_pin \[get_pins {$label}\]"
}

proc write_handoff_sdc {source file} {
    read_sdc $source
    source $::rc_file
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

    set words {}
    set lists {}
    set lines [handoff_sdc_lines $source]
    set out {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$line eq "if \{!\[info exists ::clock_tree_built\]\} \{"} {
            incr index 2
            continue
        }
        if {$line eq "if \{\$::clock_tree_built\} \{"} {
            lappend out [string trim [lindex $lines [incr index]]]
            incr index
            continue
        }
        if {$line eq "source /opt/signoff/sdc.tcl"} continue
        # The helper is asked again, now that the wires are extracted
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            dict set words $variable [handoff_reference $clock]
            puts "$clock counts from [dict get $words $variable]"
            continue
        }
        if {[regexp {^set (\w+) (\[get_ports \{[^\}]*\}\])$} $line -> variable ports]} {
            dict set lists $variable $ports
            continue
        }
        set bare $line
        dict for {variable value} $words {
            set line [string map [list "{*}\$$variable" $value] $line]
            set bare [string map [list "{*}\$$variable" ""] $bare]
        }
        dict for {variable value} $lists {
            set line [string map [list "\$$variable" $value] $line]
            set bare [string map [list "\$$variable" ""] $bare]
        }
        if {[regexp {\$|\{\*\}|^\s*(set|if|source|proc|foreach)\M|^\s*\}} $bare]} {
            error "hand-off constraints: cannot write '$line' of $source plainly"
        }
        lappend out $line
    }

    set mode [expr {[string match *shift* [file tail $file]] ? "shift" : "func"}]
    set output [open $file w]
    puts $output "# Mode $mode of the hand-off netlist and SPEF, written by flow/xcor/views.tcl from $source and the"
    puts $output "# routed layout. The clocks are propagated, and each port budget counts from the clock's arrival at the"
    puts $output "# named register, the one nearest the mean arrival at slow, typical and fast."
    puts $output ""
    puts $output [join $out \n]
    close $output
}
