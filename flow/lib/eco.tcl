# Each cell's master and place, and each signal net's pins and wire, fill
# left out.
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        set wire [$net getWire]
        set shapes {}
        if {$wire ne "NULL"} {
            for {set i 0} {$i < [$wire length]} {incr i} { lappend shapes [$wire getOpcode $i] [$wire getData $i] }
        }
        dict set nets [$net getName] [list $pins $shapes]
    }
    list $cells $nets
}

# Cells added, resized, moved and removed since the snapshot, and the nets
# whose pins changed or moved, which must be routed again.
proc eco_diff {before} {
    lassign $before cells_before nets_before
    lassign [eco_snapshot] cells nets
    set diff [dict create added {} resized {} moved {} removed {} nets {}]
    set changed {}
    dict for {name cell} $cells {
        if {![dict exists $cells_before $name]} {
            dict lappend diff added [list $name [lindex $cell 0]]
            lappend changed $name
            continue
        }
        set old [dict get $cells_before $name]
        if {$old eq $cell} continue
        if {[lindex $old 0] ne [lindex $cell 0]} {
            dict lappend diff resized [list $name [lindex $old 0] [lindex $cell 0]]
        } else {
            dict lappend diff moved [list $name [lindex $cell 0]]
        }
        lappend changed $name
    }
    dict for {name cell} $cells_before {
        if {![dict exists $cells $name]} { dict lappend diff removed [list $name [lindex $cell 0]] }
    }

    set touched [dict create]
    dict for {name net} $nets {
        if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [lindex $net 0]} {
            dict set touched $name 1
        }
    }
    set block [ord::get_db_block]
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $nets [$net getName]]} { dict set touched [$net getName] 1 }
        }
    }
    dict set diff nets [lsort [dict keys $touched]]
    return $diff
}

# Lock every placed cell that stands as in the snapshot, and return them.
proc lock_unchanged {before} {
    set cells_before [lindex $before 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# Nets whose wire differs from the snapshot's, new nets included.
proc eco_rerouted {before} {
    set nets_before [lindex $before 1]
    set rerouted {}
    dict for {name net} [lindex [eco_snapshot] 1] {
        if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 1] ne [lindex $net 1]} {
            lappend rerouted $name
        }
    }
    return $rerouted
}

# LIMIT MARGIN
# The extraction rules are nominal, and sign-off takes the slow corner's wires
# at 1.12 times their capacitance, so a pin counts as over its slew or
# capacitance limit once it is within 11% of it here.
set ::eco_limit_margin 11

# Worst setup and hold slack of each scene, and the slew, capacitance and
# fanout violations of each mode, the first two with the margin above.
proc eco_timing {modes corners} {
    set figures [dict create]
    set share [expr {$::eco_limit_margin / 100.0}]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            dict set figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        }
        set_mode $mode
        set slews [sta::max_slew_violation_count]
        if {$slews == 0 && [sta::max_slew_check_slack_limit] < $share} { set slews 1 }
        set loads [sta::max_capacitance_violation_count]
        if {$loads == 0 && [sta::max_capacitance_check_slack_limit] < $share} { set loads 1 }
        dict set figures $mode [list $slews $loads [sta::max_fanout_violation_count]]
    }
    set_mode [lindex $modes 0]
    return $figures
}

# Checks that fail in the figures: a negative slack or a broken limit.
proc eco_failures {figures modes corners} {
    set failures {}
    foreach mode $modes {
        foreach corner $corners {
            lassign [dict get $figures ${mode}_$corner] setup hold
            if {$setup < 0} { lappend failures "${mode}_$corner setup" }
            if {$hold < 0} { lappend failures "${mode}_$corner hold" }
        }
        foreach limit {slew capacitance fanout} count [dict get $figures $mode] {
            if {$count > 0} { lappend failures "$mode $limit" }
        }
    }
    return $failures
}

# Hold cells, named so by hold repair, as a share of the standard cells'
# area without fill, in percent.
proc hold_share {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
    expr {100 * $hold_area / $cell_area}
}

# Every change on a line of its own, then the count of each kind.
proc eco_report {diff rerouted} {
    foreach kind {added removed} {
        foreach cell [dict get $diff $kind] { puts "eco: $kind cell [lindex $cell 0] ([lindex $cell 1])" }
    }
    foreach cell [dict get $diff resized] { puts "eco: resized cell [lindex $cell 0] from [lindex $cell 1] to [lindex $cell 2]" }
    foreach cell [dict get $diff moved] { puts "eco: moved cell [lindex $cell 0] ([lindex $cell 1])" }
    foreach net $rerouted { puts "eco: rerouted net $net" }
    puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
        [llength [dict get $diff added]] [llength [dict get $diff resized]] [llength [dict get $diff moved]] \
        [llength [dict get $diff removed]] [llength $rerouted]]
}

# Slack of each scene and limit violations of each mode, before and after.
proc eco_compare {before after modes corners} {
    puts [format "eco: %-12s %12s %8s %12s %8s (ns)" scene "setup before" after "hold before" after]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            lassign [dict get $before $scene] setup hold
            lassign [dict get $after $scene] setup_after hold_after
            puts [format "eco: %-12s %12.3f %8.3f %12.3f %8.3f" $scene $setup $setup_after $hold $hold_after]
        }
    }
    foreach mode $modes {
        lassign [dict get $before $mode] slew capacitance fanout
        lassign [dict get $after $mode] slew_after capacitance_after fanout_after
        puts "eco: $mode violations of max slew $slew -> $slew_after, max capacitance $capacitance -> $capacitance_after,\
            max fanout $fanout -> $fanout_after"
    }
}
