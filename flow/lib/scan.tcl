# Plain flops and their scan twins in the IHP library.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# Area that the design will have once every flop is a scan flop.
proc scan_cell_area {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[dict exists $::scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $::scan_twins [$master getName]]]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Every flop becomes its scan twin under the same name, with its shift enable
# on the port scan_en. The scan inputs stay open until the chains are stitched.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} continue
        set twin [$db findMaster [dict get $::scan_twins $plain]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        if {![dict exists $nets RESET_B]} { error "scan: $name has no reset connection" }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setOrient $orient
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops swapped to their scan twins"
    return $count
}

# Scan flops of the block whose scan input is still open.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[pin_net $inst SCD] ne "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake through the flops in columns of the given width, from west to east or back.
proc snake_order {flops column eastward} {
    set width [expr {$column * [[ord::get_db_block] getDefUnits]}]
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set col [expr {int($x / $width)}]
        if {!$eastward} { set col [expr {-$col}] }
        set rank [expr {($col % 2) ? -$y : $y}]
        lappend keyed [list $col $rank [$inst getName] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# Split the flops into horizontal strips of equal count, one a chain. Each
# chain runs west along the upper half of its strip and back east along the
# lower half, so both of its ends lie near the ports on the east edge.
proc scan_order {flops chains column} {
    set by_y [lsort -integer -index 1 [lmap inst $flops { list [$inst getName] [lindex [inst_center $inst] 1] $inst }]]
    set total [llength $by_y]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lmap item [lrange $by_y $first $last] { lindex $item 2 }]
        set half [expr {[llength $strip] / 2}]
        set lower [lrange $strip 0 [expr {$half - 1}]]
        set upper [lrange $strip $half end]
        lappend order [concat [snake_order $upper $column 0] [snake_order $lower $column 1]]
    }
    return $order
}

proc q_net {inst} {
    set net [pin_net $inst Q]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

proc is_tie {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }

# Follow a net back through buffers to the tie cell that drives it, if any.
proc tie_behind {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[is_tie $inst]} { return $inst }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Remove a driver that is left without loads, and the tie or buffers behind it.
proc drop_idle_driver {net} {
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set input [expr {[is_tie $inst] ? "NULL" : [[$inst findITerm A] getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input eq "NULL"} return
        set net $input
    }
}

# Synthesis ties the scan outputs low, straight from a tie cell or through
# buffers. The port moves to a net of its own, driven by an AND of the chain's
# last flop and scan_mode, and the tie goes once nothing else reads it.
# Chains end on data flops without reset, so the AND keeps the scan outputs
# low, and known from reset on, in functional mode.
proc drive_scan_out {port_name source gate_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set tied [port_net $port_name]
    if {[tie_behind $tied] eq ""} {
        error "scan: $port_name is not tied to a constant in the netlist"
    }
    $port disconnect
    $tied rename "${gate_name}_tied"
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $gate_name]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [port_net scan_mode]
    [$gate findITerm X] connect $net
    foreach iterm [$gate getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    drop_idle_driver $tied
}

# Stitch the chains in placement order, scan_in[n] to scan_out[n], and list
# each chain's flops from scan_in onwards in the file. The crossing check of
# sign-off fails a chain that ends on the first stage of a synchronizer, so
# such a flop trades places with the one before it.
proc scan_stitch {chains column first_stage file} {
    set flops [scan_flops]
    if {[llength $flops] < $chains} { error "scan: only [llength $flops] flops for $chains chains" }
    set list [open $file w]
    set lengths {}
    set chain 0
    foreach order [scan_order $flops $chains $column] {
        set last [lindex $order end]
        if {[regexp $first_stage [$last getName]]} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
        }
        if {[regexp $first_stage [[lindex $order end] getName]]} {
            error "scan: chain $chain still ends on [[lindex $order end] getName]"
        }
        set source [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [q_net $inst]
        }
        drive_scan_out "scan_out\[$chain\]" $source "scan_out_gate_$chain"
        puts $list "chain $chain [llength $order] [lmap inst $order { $inst getName }]"
        lappend lengths [llength $order]
        incr chain
    }
    close $list
    puts "scan: stitched $chains chains of [join $lengths {, }] flops"
    return $lengths
}
