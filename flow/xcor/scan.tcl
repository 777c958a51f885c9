# Flops of one clock domain in chain order. The chain's ports are on the
# north edge, so it runs south through the west half of the flops in rows and
# back north through the east half.
proc domain_order {flops row} {
    set dbu [[ord::get_db_block] getDefUnits]
    set height [expr {$row * $dbu}]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list [$inst getName] [lindex [inst_center $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] southward {1 0} {
        set keyed {}
        foreach item $part {
            set inst [lindex $item 2]
            lassign [inst_center $inst] x y
            set band [expr {int($y / $height)}]
            if {$southward} { set band [expr {-$band}] }
            set rank [expr {($band % 2) ? -$x : $x}]
            lappend keyed [list $band $rank [$inst getName] $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
            lappend order [lindex $item 3]
        }
    }
    return $order
}

# Stitch one chain through the scan flops of a clock, scan_in[chain] to
# scan_out[chain], and add its line to the chain list. Crossing checks fail a
# chain that ends on a synchronizer's first stage, so such a flop trades
# places with the one before it.
proc stitch_domain {chain clock row first_stage list} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[pin_net $inst SCD] ne "NULL"} { error "scan: [$inst getName] is on two chains" }
        lappend flops $inst
    }
    if {[llength $flops] < 2} { error "scan: $clock has [llength $flops] scan flops" }

    set order [domain_order $flops $row]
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
    puts $list "chain $chain $clock [llength $order] [lmap inst $order { $inst getName }]"
    puts "scan: chain $chain holds [llength $order] flops of $clock"
}
