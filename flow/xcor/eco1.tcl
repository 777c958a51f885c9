source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/eco.tcl

# START
# Release 1.0's final top, copied into this build as start.odb.
open_modes start
set ::clock_tree_built 1
read_modes
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set modes {func shift}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set max_fanout 8

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [eco_timing $modes $corners]
set share_before [hold_share]
set snapshot [eco_snapshot]
set start_status {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} { lappend start_status [$inst getName] [$inst getPlacementStatus] }
}

remove_fillers
global_route -start_incremental

# PATCH
# eco_gates, eco_flops and eco_sinks come from the two synthesized netlists.
source $::env(ECO_PATCH)

proc patch_net {target} {
    set block [ord::get_db_block]
    switch [lindex $target 0] {
        new {
            set net [$block findNet [lindex $target 1]]
        }
        port {
            set port [$block findBTerm [lindex $target 1]]
            if {$port eq "NULL"} { error "eco: no port [lindex $target 1]" }
            set net [$port getNet]
        }
        pin {
            lassign $target kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: the start layout has no cell $name" }
            set net [pin_net $inst $pin]
        }
    }
    if {$net eq "NULL"} { error "eco: no net for $target" }
    return $net
}

proc connect_pins {inst pins} {
    foreach {pin target} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        $iterm connect [patch_net $target]
    }
}

foreach name $eco_nets { odb::dbNet_create $block $name }

set new_cells {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    connect_pins $inst $pins
    lappend new_cells $inst
}

# New flops are scan flops from the start, as every flop of the top is.
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master pins clock_siblings reset_siblings
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    connect_pins $inst $pins
    lappend new_cells $inst
    lappend new_flops [list $inst $clock_siblings $reset_siblings]
}

foreach sink $eco_sinks {
    lassign $sink name pin target
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $target]
}
puts "eco: [llength $eco_gates] gates and [llength $eco_flops] flops added, [llength $eco_sinks] inputs reconnected"

# DEAD LOGIC
# Cells whose outputs no longer reach a load go, and so do the diodes on
# their nets. Flops, macros and partitions stay whatever they drive.
proc is_load {iterm} {
    expr {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::diode_master}
}

proc dead_output {net} {
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} { return 0 }
    }
    return 1
}

set diode_master [$db findMaster sg13g2_antennanp]
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || $master eq $diode_master} continue
        if {[string match sg13g2_*df* [$master getName]]} continue
        set outputs [lsearch -all -inline -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]
        if {![llength $outputs]} continue
        set nets {}
        set dead 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {![dead_output $net]} { set dead 0; break }
            lappend nets $net
        }
        if {!$dead} continue
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                lappend removed [list [$other getName] [[$other getMaster] getName]]
                odb::dbInst_destroy $other
            }
            odb::dbNet_destroy $net
        }
        set sweeping 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells of the old logic removed"
foreach cell $removed { puts "eco: dead cell [lindex $cell 0] ([lindex $cell 1])" }

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to, new
# cells between them settle by a few rounds of averaging, and legalizing
# then moves only the new cells, every start cell being locked.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} { lappend found $cell }
        }
    }
    return $found
}

set position [dict create]
foreach inst $new_cells { dict set position $inst {} }
for {set round 0} {$round < 20} {incr round} {
    dict for {inst place} $position {
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            if {[dict exists $position $other]} {
                set other_place [dict get $position $other]
                if {![llength $other_place]} continue
                lassign $other_place x y
            } else {
                lassign [inst_center $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
    set place [dict get $position $inst]
    if {![llength $place]} { error "eco: [$inst getName] has no placed neighbour" }
    place_at $inst {*}$place
}

proc distance {inst x y} {
    lassign [inst_center $inst] other_x other_y
    expr {abs($other_x - $x) + abs($other_y - $y)}
}

proc load_count {net} {
    llength [lsearch -all -inline -exact [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
}

# The placed sibling nearest to the flop whose net still has room.
proc sibling_net {inst siblings pin} {
    lassign [inst_center $inst] x y
    set block [ord::get_db_block]
    set ranked {}
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} continue
        lappend ranked [list [distance $sibling $x $y] $sibling]
    }
    foreach item [lsort -real -index 0 $ranked] {
        set net [pin_net [lindex $item 1] $pin]
        if {$net ne "NULL" && [load_count $net] < $::max_fanout} { return $net }
    }
    error "eco: no net with room for [$inst getName] $pin among [llength $siblings] flops"
}

# CLOCK
# Each flop joins the leaf net of its clock whose buffer lies nearest and
# still has room, and moves beside that buffer, so that the tree's cells and
# places stay as they are and its new wire is short. A leaf that took six new
# flops 200 um away broke the clock slew limit at the typical corner, and six
# beside the buffer still raised the tree's worst slew from 56 to 131 ps, so
# a leaf takes two new flops at most.
set max_leaf_flops 2
set leaf_flops [dict create]
foreach item $new_flops {
    lassign $item inst clock_siblings reset_siblings
    lassign [inst_center $inst] x y
    set leaves [dict create]
    foreach name $clock_siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} continue
        set net [pin_net $sibling CLK]
        if {$net eq "NULL" || [dict exists $leaves $net]} continue
        set driver [[$net getFirstOutput] getInst]
        dict set leaves $net [list [distance $driver $x $y] $driver]
    }
    set chosen ""
    foreach {net item} [lsort -stride 2 -index {1 0} -real [dict get $leaves]] {
        set added [expr {[dict exists $leaf_flops $net] ? [dict get $leaf_flops $net] : 0}]
        if {[load_count $net] < $max_fanout && $added < $max_leaf_flops} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} { error "eco: no leaf net of its clock has room for [$inst getName]" }
    dict incr leaf_flops $chosen
    [$inst findITerm CLK] connect $chosen
    set driver [lindex [dict get $leaves $chosen] 1]
    place_at $inst {*}[inst_center $driver]
    dict set position $inst [inst_center $driver]
}

# The gates settle again between the flops' new places.
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            lassign [expr {[dict exists $position $other] ? [dict get $position $other] : [inst_center $other]}] x y
            lappend xs $x
            lappend ys $y
        }
        dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        place_at $inst {*}[dict get $position $inst]
    }
}

# RESET AND SCAN ENABLE
foreach item $new_flops {
    lassign $item inst clock_siblings reset_siblings
    [$inst findITerm RESET_B] connect [sibling_net $inst $reset_siblings RESET_B]
}

# SCAN CHAIN
# Each new flop goes into the top's core_clk chain just before the chain
# flop nearest to it, so the chain keeps its ends and its clock.
set chain_file [open $::env(START_CHAINS)]
set chains [split [string trim [read $chain_file]] \n]
close $chain_file
set core_chain [lsearch -regexp $chains {^chain [0-9]+ core_clk }]
if {$core_chain < 0} { error "eco: no core_clk chain in $::env(START_CHAINS)" }
set order [lrange [lindex $chains $core_chain] 4 end]

foreach item $new_flops {
    set inst [lindex $item 0]
    lassign [inst_center $inst] x y
    set best ""
    foreach name [lrange $order 1 end] {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} { error "eco: chain flop $name is not in the layout" }
        set cost [distance $flop $x $y]
        if {$best eq "" || $cost < $best_cost} {
            set best $flop
            set best_cost $cost
        }
    }
    set scan_in [$best findITerm SCD]
    set upstream [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [q_net $inst]
    [$inst findITerm SCD] connect $upstream
    [$inst findITerm SCE] connect [sibling_net $inst $order SCE]
    set index [lsearch -exact $order [$best getName]]
    set order [linsert $order $index [$inst getName]]
    puts "eco: [$inst getName] joins the core_clk chain before [$best getName]"
}
lset chains $core_chain [concat [lrange [lindex $chains $core_chain] 0 2] [llength $order] $order]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [join $chains \n]
close $chain_file

global_connect

# Only the new cells are unlocked while they are legalized.
set start_cells {}
foreach {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend start_cells [list $inst $status] }
}
foreach item $start_cells { [lindex $item 0] setPlacementStatus LOCKED }
detailed_placement
check_placement

# REPAIR
# Start cells are held as they are, so the repair sizes and buffers the new
# logic alone.
foreach item $start_cells { [lindex $item 0] setDoNotTouch 1 }
estimate_parasitics -placement
repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use {sg13g2_buf_*}
repair_timing -hold -hold_margin 0.05
unset_dont_use {sg13g2_buf_*}
foreach item $start_cells { [lindex $item 0] setDoNotTouch 0 }
detailed_placement
check_placement
foreach item $start_cells { [lindex $item 0] setPlacementStatus [lindex $item 1] }

# ROUTING
# Nets whose pins changed since the snapshot lose their old wires and are
# routed again, with diodes where a new wire breaks the antenna rule.
proc route_changes {snapshot} {
    set block [ord::get_db_block]
    foreach name [dict get [eco_diff $snapshot] nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    filler_placement $::fill_cells
    global_connect
    check_placement

    set report $::build_dir/eco1_drc.rpt
    file delete -force $report
    detailed_route -output_drc $report -verbose 1
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 20 -diode_only
        detailed_placement
        filler_placement $::fill_cells
        global_connect
        detailed_route -output_drc $report -verbose 1
    }
    if {[file size $report] > 0} { error "eco: DRC violations after routing, see $report" }
    set antennas [check_antennas -report_file $::build_dir/eco1_antenna.rpt]
    if {$antennas > 0} { error "eco: $antennas antenna violations after routing" }
}

route_changes $snapshot

# REPAIR ON EXTRACTED WIRES
# What still fails once the new logic is routed is repaired as in the
# release's own ECO stage, touching only new cells and the nets between them.
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set failures [eco_failures [eco_timing $modes $corners] $modes $corners]
    if {![llength $failures]} break
    puts "eco: round $round to repair: [join $failures {, }]"

    set round_snapshot [eco_snapshot]
    remove_fillers
    global_route -start_incremental
    foreach item $start_cells { [lindex $item 0] setDoNotTouch 1 }
    if {[lsearch -regexp $failures {(slew|capacitance|fanout)$}] >= 0} {
        repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
    }
    if {[lsearch -regexp $failures {setup$}] >= 0} {
        repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    if {[lsearch -regexp $failures {hold$}] >= 0} {
        set_dont_use {sg13g2_buf_*}
        repair_timing -hold -hold_margin 0.03
        unset_dont_use {sg13g2_buf_*}
    }
    foreach item $start_cells { [lindex $item 0] setDoNotTouch 0 }

    set locked [lock_unchanged $round_snapshot]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach item $start_cells { [lindex $item 0] setPlacementStatus [lindex $item 1] }
    check_placement
    route_changes $round_snapshot
}

eco_report [eco_diff $snapshot] [eco_rerouted $snapshot]

# CHECKS
check_placement
drt::check_drc -output_file $build_dir/final_drc.rpt
foreach net {VDD VSS} { check_power_grid -net $net }
save_stage final

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
summarize_stage final
set after [eco_timing $modes $corners]
eco_compare $before $after $modes $corners
set share [hold_share]
puts [format "eco: hold cells %.2f%% of the standard-cell area before, %.2f%% after" $share_before $share]

set failures [eco_failures $after $modes $corners]
if {[llength $failures]} { error "eco: still failing: [join $failures {, }]" }
if {$share >= 10} { error [format "eco: hold cells take %.2f%% of the standard-cell area, over the budget of 10%%" $share] }
