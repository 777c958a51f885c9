# SPARE CELLS
# One cluster of spares: the kinds and shares of the gates that release
# 1.1's functional ECO added to the top, and one scan flop.
set spare_cluster {
    sg13g2_inv_1 sg13g2_inv_1
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_a22oi_1 sg13g2_a22oi_1
    sg13g2_a21oi_1
    sg13g2_o21ai_1 sg13g2_o21ai_1
    sg13g2_xor2_1
    sg13g2_mux2_1
    sg13g2_sdfrbpq_1
}
set spare_ties_per_cell 8

proc spare_supply {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
}

# The net of a port, or of an instance's output pin given as INST/PIN.
proc spare_clock_net {driver} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "spares: no instance $inst_name" }
        set net [[$inst findITerm $pin] getNet]
    } else {
        set net [[$block findBTerm $driver] getNet]
    }
    if {$net eq "NULL"} { error "spares: $driver drives no net" }
    return $net
}

# Rows whose span holds the box, by the row's lower edge.
proc spare_rows {x1 y1 x2 y2} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            lappend rows [list [$box yMin] $row]
        }
    }
    lsort -integer -index 0 $rows
}

# Clusters on a grid of the given pitch over the core, each in two rows
# beside its grid point. A point whose rows are cut by a macro, a halo or a
# blockage moves by up to 0.3 of a step to find room, or gets no cluster. Spares are fixed in place, so that placement
# works around them, and gates and ties are dont_touch. The flops stay free
# for the tree builder and join the chains when they are stitched. Given a
# span (west and east x in um), clusters go only inside it.
proc place_spares {pitch_x pitch_y clock_driver enable_port {span {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set clock [spare_clock_net $clock_driver]
    set enable [[$block findBTerm $enable_port] getNet]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set masters [lmap name $::spare_cluster { $db findMaster $name }]
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    set row_width [expr {(($width / 2 + 8 * $site_width) / $site_width) * $site_width}]
    set tie_width [expr {8 * [[$db findMaster sg13g2_tielo] getWidth]}]

    set columns [expr {int([$core dx] / ($pitch_x * $dbu))}]
    set lines [expr {int([$core dy] / ($pitch_y * $dbu))}]
    set step_x [expr {[$core dx] / $columns}]
    set step_y [expr {[$core dy] / $lines}]
    set clusters {}
    set count 0
    set area 0.0
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set rows {}
            foreach {shift_x shift_y} {0 0 0.3 0 -0.3 0 0 0.3 0 -0.3 0.3 0.3 -0.3 0.3 0.3 -0.3 -0.3 -0.3} {
                set x [expr {[$core xMin] + int(($i + 0.5 + $shift_x) * $step_x)}]
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
                set y [expr {[$core yMin] + int(($j + 0.5 + $shift_y) * $step_y)}]
                if {[llength $span] == 2 && ($x < [lindex $span 0] * $dbu ||
                    $x + $row_width + $tie_width > [lindex $span 1] * $dbu)} continue
                set rows [spare_rows $x [expr {$y - $row_height}] [expr {$x + $row_width + $tie_width}] \
                    [expr {$y + 2 * $row_height}]]
                if {[llength $rows] >= 2 && [lindex $rows 1 0] - [lindex $rows 0 0] == $row_height} break
                set rows {}
            }
            if {![llength $rows]} continue
            set rows [lrange $rows 0 1]

            # CELLS
            set prefix spare_${count}
            set loads {}
            set highs {}
            set placed {}
            set row 0
            set cursor $x
            foreach master $masters {
                if {$row == 0 && $cursor + [$master getWidth] > $x + $row_width} {
                    set row 1
                    set cursor $x
                }
                set inst [odb::dbInst_create $block $master ${prefix}_[llength $placed]]
                lassign [lindex $rows $row] row_y row_object
                $inst setOrient [$row_object getOrient]
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                spare_supply $inst
                incr cursor [$master getWidth]
                lappend placed $inst
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    switch [$mterm getName] {
                        CLK { $iterm connect $clock }
                        SCE { $iterm connect $enable }
                        SCD {}
                        RESET_B { lappend highs $iterm }
                        default { lappend loads $iterm }
                    }
                }
            }

            # TIES
            set ties {}
            foreach {kind pins} [list lo $loads hi $highs] {
                set master [$db findMaster sg13g2_tie$kind]
                set output [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]
                for {set first 0} {$first < [llength $pins]} {incr first $::spare_ties_per_cell} {
                    set tie [odb::dbInst_create $block $master ${prefix}_tie_${kind}_[llength $ties]]
                    set net [odb::dbNet_create $block ${prefix}_${kind}_[llength $ties]]
                    [$tie findITerm $output] connect $net
                    foreach iterm [lrange $pins $first [expr {$first + $::spare_ties_per_cell - 1}]] { $iterm connect $net }
                    set row_object [lindex $rows 1 1]
                    $tie setOrient [$row_object getOrient]
                    $tie setLocation $cursor [lindex $rows 1 0]
                    $tie setPlacementStatus FIRM
                    spare_supply $tie
                    incr cursor [$master getWidth]
                    lappend ties $tie
                    $net setDoNotTouch 1
                    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                }
            }
            foreach inst [concat $placed $ties] {
                if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
            }
            lappend clusters [list [expr {$x + $row_width / 2}] [expr {$y + $row_height / 2}]]
            incr count
        }
    }
    if {!$count} { error "spares: no grid point has room for a cluster" }

    # REACH
    # The distance from each logic cell, where global placement has put it,
    # to the nearest cluster.
    set distances {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [inst_center $inst] px py
        set nearest inf
        foreach point $clusters {
            set d [expr {hypot($px - [lindex $point 0], $py - [lindex $point 1])}]
            if {$d < $nearest} { set nearest $d }
        }
        lappend distances $nearest
    }
    set distances [lsort -real $distances]
    set reach [lindex $distances end]
    set reach_95 [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]
    set gates [expr {$count * ([llength $::spare_cluster] - 1)}]
    puts [format "spares: %d clusters on a %.0f x %.0f um grid, %d gates, %d flops, %.0f um2 with ties, reach %.0f um (95%% of cells %.0f um)" \
        $count [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}] $gates $count $area \
        [expr {$reach / $dbu}] [expr {$reach_95 / $dbu}]]
    return $count
}
