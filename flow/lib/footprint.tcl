# FOOTPRINT
# A speed grade keeps the place that integration sees: the die, the core and
# every signal pin of a released layout, read from its DEF.

proc footprint_text {def} {
    if {![file exists $def]} { error "footprint: no $def" }
    set channel [open $def]
    set text [read $channel]
    close $channel
    return $text
}

# Die and core in microns, the core as the span of the rows.
proc footprint_outline {def} {
    set text [footprint_text $def]
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} { error "footprint: no units in $def" }
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x1 y1 x2 y2]} {
        error "footprint: no rectangular die in $def"
    }
    set core {}
    foreach {- origin_x origin_y count step} [regexp -all -inline -line \
            {^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
        set box [list $origin_x $origin_y [expr {$origin_x + $count * $step}] $origin_y]
        if {![llength $core]} {
            set core $box
        } else {
            set core [list [expr {min([lindex $core 0], $origin_x)}] [expr {min([lindex $core 1], $origin_y)}] \
                [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], $origin_y)}]]
        }
    }
    if {![llength $core]} { error "footprint: no rows in $def" }
    set heights {}
    foreach {- y} [regexp -all -inline -line {^ROW \S+ CoreSite \d+ (\d+) } $text] { lappend heights $y }
    set heights [lsort -integer -unique $heights]
    lset core 3 [expr {[lindex $core 3] + [lindex $heights 1] - [lindex $heights 0]}]
    set die [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $units} }]
    set core [lmap value $core { expr {double($value) / $units} }]
    list $die $core
}

# Every signal pin of the DEF on the same layer, shape and place. The DEF
# gives each shape around the pin's point, turned by its orientation.
proc footprint_pins {def} {
    set text [footprint_text $def]
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set scale [expr {double([$block getDefUnits]) / $units}]
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "footprint: no pins in $def" }
    set count 0
    foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
        if {[string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {^(\S+)} $entry -> name]} continue
        set name [string map {"\\" ""} $name]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "footprint: the design has no port $name" }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x1 y1 x2 y2]} {
            error "footprint: no shape for $name"
        }
        if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status px py orient]} {
            error "footprint: $name is not placed"
        }
        set corners {}
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            switch $orient {
                N { lappend corners $x $y }
                W { lappend corners [expr {-$y}] $x }
                S { lappend corners [expr {-$x}] [expr {-$y}] }
                E { lappend corners $y [expr {-$x}] }
                default { error "footprint: orientation $orient of $name" }
            }
        }
        lassign $corners ax ay bx by
        set box [lmap value [list [expr {min($ax, $bx) + $px}] [expr {min($ay, $by) + $py}] \
            [expr {max($ax, $bx) + $px}] [expr {max($ay, $by) + $py}]] { expr {int(round($value * $scale))} }]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
        $bpin setPlacementStatus $status
        incr count
    }
    puts "footprint: $count pins from $def"
    return $count
}
