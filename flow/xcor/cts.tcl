source [file join [file dirname [info script]] setup.tcl]

open_modes place
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}

# Latest rising arrival of a clock at a pin in one scene.
proc rise_arrival {pin scene clock} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line - name late] && $name eq $clock} { return $late }
    }
    error "cts: no rising $clock at [get_full_name $pin] in $scene"
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    expr {$sum / [llength $values]}
}

# SRAM CLOCK PINS
# The SRAMs are clocked early on purpose, so their clock pins stay off the
# trees while these are balanced and are hung on them afterwards.
set sram_pins {}
foreach inst [get_cells -filter "ref_name == $buffer_cell || ref_name == $map_cell"] {
    foreach port {A_CLK B_CLK} {
        set pin [get_pins -quiet [get_full_name $inst]/$port]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# CLOCK TREES
# Liberty's fanout limit of 8 binds the trees too. The partitions' clock pins
# are sinks whose models carry their own tree's delay, which the builder
# balances against the top's flops. In shift the builder also sees scan_clk
# reach the four clock muxes and delays its legs into the sensor and ring
# muxes until their trees end level with the core tree. The clock nets get no
# wider rules, since each took two or three of the TopMetal1 corridor's tracks
# and the global route overflowed there.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -apply_ndr none
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SRAM OFFSETS
# Each SRAM clock pin gets a buffer of its own, fed from the net of its tree
# whose arrival at the slow corner comes nearest to 1.1 ns before the mean of
# the domain's flops. Inverted nets and those behind clock gates are left out.
set offset 1.1
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set block [ord::get_db_block]
set index 0
foreach entry $sram_pins {
    lassign $entry iterm root_name
    set mux [[[$block findNet $root_name] getFirstOutput] getInst]
    if {![regexp {^u_(\w+)_clk_mux} [$mux getName] - domain]} { error "cts: $root_name is not driven by a clock mux" }
    set clock ${domain}_clk
    set flops {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend flops [rise_arrival $pin func_slow $clock]
    }
    set target [expr {[mean $flops] - $offset}]

    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    set candidates {}
    set nets [list [list [$block findNet $root_name] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        set driver [$net getFirstOutput]
        if {!$inverted && [llength $loads] < 8 && $driver ne "NULL" && ![string match sram_clock_* [$net getName]]} {
            set arrival [rise_arrival [sta::db_to_sta_pin $driver] func_slow $clock]
            if {$arrival < $target} {
                set box [$driver getBBox]
                set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
                lappend candidates [list [expr {$target - $arrival}] $distance $net]
            }
        }
        foreach load $loads {
            set master [[[$load getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [list [[[$load getInst] findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [list [[[$load getInst] findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }

    # The nearest dozen nets that arrive up to 0.8 ns early are tried in turn.
    set close [lmap candidate $candidates { expr {[lindex $candidate 0] < 0.8 ? $candidate : [continue]} }]
    if {[llength $close]} { set candidates $close }
    set candidates [lsort -integer -index 1 $candidates]
    if {![llength $candidates]} { lappend candidates [list 0 0 [$block findNet $root_name]] }

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # A buffer at the SRAM pin hangs its whole wire on the tapped net, which
    # can be the trunk of the register tree, and delays every flop behind it.
    # With SRAM_BUFFER_AT_TAP set, the buffer stands beside the tap's driver
    # and drives the long wire itself.
    set best ""
    foreach candidate [lrange $candidates 0 11] {
        set source [lindex $candidate 2]
        if {[info exists ::env(SRAM_BUFFER_AT_TAP)]} {
            set box [[$source getFirstOutput] getBBox]
            $buffer setLocation [$box xCenter] [$box yCenter]
        }
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        set arrival [rise_arrival [sta::db_to_sta_pin $iterm] func_slow $clock]
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $source $arrival] }
        [$buffer findITerm A] disconnect
    }
    lassign $best miss source arrival
    [$buffer findITerm A] connect $source
    if {[info exists ::env(SRAM_BUFFER_AT_TAP)]} {
        set box [[$source getFirstOutput] getBBox]
        $buffer setLocation [$box xCenter] [$box yCenter]
        estimate_parasitics -placement
        set arrival [rise_arrival [sta::db_to_sta_pin $iterm] func_slow $clock]
    }
    puts [format "cts: %s/%s at %.3f ns from %s, %.3f ns before its flops" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $arrival [$source getName] [expr {[mean $flops] - $arrival}]]
    incr index
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold in both modes at every corner. The hold margin
# covers the step from estimated to extracted wires.
repair_timing -setup -skip_pin_swap -skip_buffer_removal
set area_before [rsz::design_area]
repair_timing -hold -hold_margin 0.08
set hold_area [expr {[rsz::design_area] - $area_before}]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
foreach scene [list func_slow func_typ func_fast shift_slow shift_typ shift_fast] {
    puts [format "cts: %s setup %.3f ns, hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
summarize_stage cts
puts [format "cts: hold repair added %.0f um2" [expr {$hold_area * 1e12}]]
save_stage cts
