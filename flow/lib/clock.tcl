# Take a macro type's clock pins off their net before the register tree is
# built, so that they can be given a branch of their own afterwards.
proc detach_clock_pins {cell pin} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { error "clock: [$inst getName]/$pin is not connected" }
        $iterm disconnect
        lappend names [$inst getName]/$pin
    }
    if {![llength $names]} { error "clock: no $cell in the design" }
    return $names
}

proc attach_clock_pins {names net} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst [file dirname $name]]
        [$inst findITerm [file tail $name]] connect $net
    }
}

# Points every step microns along a path of corners {x y}, from start on.
proc points_along {path step start} {
    set points {}
    set walked 0.0
    set next $start
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
        while {$next <= $walked + $length} {
            set part [expr {($next - $walked) / $length}]
            lappend points [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
            set next [expr {$next + $step}]
        }
        set walked [expr {$walked + $length}]
    }
    return $points
}

proc pin_location {name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "clock: $name has no shape" }
    set dbu [$block getDefUnits]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# One buffer ahead of the given pins, which then hang on its output.
proc buffer_ahead {names cell location prefix} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location $location \
        -buffer_name $prefix -net_name ${prefix}_net
}

# Latency of a pin's rising clock edge at a corner, midway between early and late.
proc clock_arrival {name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $name]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising clock edge at $name in $corner"
    }
    expr {($early + $late) / 2}
}

# Delay the earlier pins of a set until all lie within tolerance of the
# latest, with one buffer at a time just ahead of each pin.
proc balance_clock_pins {names corner tolerance cell prefix} {
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap name $names { clock_arrival $name $corner }]]
    set added 0
    foreach name $names {
        while {[clock_arrival $name $corner] < $latest - $tolerance} {
            if {$added == 40} { error "clock: $name still early after $added buffers" }
            lassign [pin_location $name] x y
            buffer_ahead [list $name] $cell [list $x $y] ${prefix}_$added
            incr added
            estimate_parasitics -placement
        }
    }
    return $added
}

# Lengthen the way from the clock root to the register tree by buffers
# until the registers' mean latency at the corner reaches the target.
proc delay_register_tree {clock loads target corner cell location prefix} {
    set added 0
    estimate_parasitics -placement
    while {[mean_clock_arrival $clock $corner] < $target} {
        if {$added == 20} { error "clock: $clock still short of $target ns after $added buffers" }
        buffer_ahead $loads $cell $location ${prefix}_$added
        incr added
        estimate_parasitics -placement
    }
    return $added
}

# Offset of each pin against the registers' mean latency, at every corner.
proc report_clock_offsets {clock names corners} {
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        puts [format "clock offsets at %s: registers' mean latency %.3f ns" $corner $mean]
        foreach name $names {
            set arrival [clock_arrival $name $corner]
            puts [format "  %-32s %.3f ns, %.3f ns early" $name $arrival [expr {$mean - $arrival}]]
        }
    }
}
