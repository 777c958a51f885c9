source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/clock.tcl

set corners {slow fast}
open_stage place $corners
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# REGISTER TREE
# The SRAM clock pins are taken off the tree, which then balances the
# registers and clock gates alone. Leaves drive eight pins at most, the
# Liberty's fanout limit.
set sram_pins [detach_clock_pins $sram_cell A_CLK]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2
set ::clock_tree_built 1

set root [[$block findBTerm core_clk] getNet]
set tree_loads [lmap iterm [$root getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]

# SRAM BRANCH
# A trunk of buffers runs from the clock port through the middle of the
# band, and at each macro column a leg runs north and south to the pins.
attach_clock_pins $sram_pins $root
set core [$block getCoreArea]
set band_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin]) / $dbu}]
set port_y [expr {double([$port_box yMin]) / $dbu}]
set branch_cell sg13g2_buf_16
set branch_step 600.0

set columns {}
foreach name $sram_pins {
    lassign [pin_location $name] x y
    dict lappend columns $x $name
}
set columns [lsort -real -decreasing -stride 2 -index 0 $columns]
set west_x [lindex $columns end-1]
set trunk [list [list $port_x $port_y] [list [expr {$port_x - 30}] $port_y] \
    [list [expr {$port_x - 30}] $band_y] [list $west_x $band_y]]

set open $sram_pins
set count 0
foreach point [points_along $trunk $branch_step 10.0] {
    while {[llength $columns] && [lindex $columns 0] >= [lindex $point 0]} {
        set column_pins [lindex $columns 1]
        set columns [lrange $columns 2 end]
        buffer_ahead $column_pins $branch_cell [list [lindex [pin_location [lindex $column_pins 0]] 0] $band_y] \
            sram_clk_column_$count
        set open [lmap name $open { if {$name in $column_pins} continue; set name }]
        incr count
    }
    if {![llength $open]} break
    buffer_ahead $open $branch_cell $point sram_clk_trunk_$count
    incr count
}
foreach {x column_pins} $columns {
    buffer_ahead $column_pins $branch_cell [list $x $band_y] sram_clk_column_$count
    incr count
}
foreach name $sram_pins {
    lassign [pin_location $name] x y
    set leg_y [expr {$y > $band_y ? $y - 40.0 : $y + 40.0}]
    buffer_ahead [list $name] $branch_cell [list $x $leg_y] sram_clk_leg_$count
    incr count
}
detailed_placement

# The four pins are padded to within 20 ps of each other at slow, by the
# placement's estimates.
set padding [balance_clock_pins $sram_pins slow 0.02 sg13g2_buf_2 sram_clk_pad]
puts "cts: SRAM branch of $count buffers, $padding more to balance its pins"

# EARLY SRAM CLOCK
# The register tree starts behind buffers at the port until its mean
# latency is 1.1 ns after the SRAM pins at slow, enough for their hold.
set sram_offset 1.1
set sram_arrival [tcl::mathfunc::max {*}[lmap name $sram_pins { clock_arrival $name slow }]]
set delay [delay_register_tree core_clk $tree_loads [expr {$sram_arrival + $sram_offset}] slow \
    sg13g2_buf_2 [list [expr {$port_x - 20}] $port_y] tree_delay]
puts "cts: $delay buffers ahead of the register tree"
detailed_placement

set hand_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(sram_clk_|tree_delay_)} [$inst getName]]} { lappend hand_cells [$inst getName] }
}
set_dont_touch [get_cells $hand_cells]

# TIMING REPAIR
# The port budgets count from the registers' mean latency once the tree
# stands, so the constraints are read again.
read_constraints
estimate_parasitics -placement
report_clock_offsets core_clk $sram_pins $corners

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_offsets core_clk $sram_pins $corners
report_stage cts
summarize_stage cts
save_stage cts
