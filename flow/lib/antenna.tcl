# A diode on every input port's net, placed at the port and legalized later.
proc protect_inputs {cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "antenna: no cell $cell" }
    set core [$block getCoreArea]
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        set diode [odb::dbInst_create $block $master ${prefix}_$count]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    return $count
}
