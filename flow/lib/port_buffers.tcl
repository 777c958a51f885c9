# PORT BUFFERS AT THEIR PINS
# Each input port whose net drives one buffer gets that buffer on the row
# nearest its pin, legalized there and then fixed.
proc hold_port_buffers {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set held {}
    foreach port [all_inputs -no_clocks] {
        set bterm [sta::sta_to_db_port $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set px [$pin xCenter]
        set py [$pin yCenter]

        set best ""
        foreach row $rows {
            set box [$row getBBox]
            set dx [expr {max(0, max([$box xMin] - $px, $px - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - $py, $py - [$box yMax]))}]
            set distance [expr {$dx + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
        }
        set row [lindex $best 1]
        set box [$row getBBox]
        set width [[$buffer getMaster] getWidth]
        set x [expr {min(max($px, [$box xMin]), [$box xMax] - $width)}]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend held $buffer
    }
    detailed_placement
    foreach buffer $held { $buffer setPlacementStatus FIRM }
    puts "place: [llength $held] port buffers held at their pins"
}
