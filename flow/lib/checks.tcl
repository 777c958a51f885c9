proc report_some {title items} {
    puts "$title: [llength $items]"
    foreach item [lrange $items 0 9] { puts "  $item" }
    if {[llength $items] > 10} { puts "  and [expr {[llength $items] - 10}] more" }
}

# CONSTRAINTS
# Every data pin and output is timed, and every register is clocked.
proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
        error "check: unconstrained endpoints, unclocked registers or loops under $::sdc_file"
    }
    puts "check: every endpoint constrained under $::sdc_file"
}

# MACROS
# Every macro is fixed inside the core, with its lower left corner on the
# site and row grid, and overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        set off_x [expr {([$box xMin] - [$core xMin]) % $step_x}]
        set off_y [expr {([$box yMin] - [$core yMin]) % $step_y}]
        if {$off_x || $off_y} {
            lappend faults [format "%s is off the site grid by %.3f um in x and %.3f um in y" \
                $name [expr {double($off_x) / $dbu}] [expr {double($off_y) / $dbu}]]
        }
    }
    foreach first $macros {
        set box [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set other [$second getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        report_some "check: macro faults" $faults
        error "check: [llength $faults] macro faults"
    }
    puts "check: [llength $macros] macros fixed on the grid inside the core, none overlapping"
}

# SUPPLY
# Every supply pin of every cell and macro is on the supply net of its kind,
# and each supply net is one connected grid.
proc check_supplies {power ground} {
    set open {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            set wanted [expr {$kind eq "POWER" ? $power : $ground}]
            if {$net eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
            }
        }
    }
    if {[llength $open]} {
        report_some "check: supply pins off their nets" $open
        error "check: [llength $open] of $pins supply pins are not on $power or $ground"
    }
    puts "check: all $pins supply pins on $power or $ground"
    foreach net [list $power $ground] { check_power_grid -net $net }
}
