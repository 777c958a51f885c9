source [file join [file dirname [info script]] setup.tcl]

open_modes cts
set ::clock_tree_built 1
read_modes
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}

# PARTITION DIODES
# The partition's abstract has no antenna areas, so no check here sees a net
# into or out of it break the rule. Every net that enters a partition gets a
# diode beside its pin, and every gate that a partition drives gets one.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master partition_diode_$::diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x - [$::diode_master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    incr ::diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_cell} continue
    set east [[$inst getBBox] xMax]
    set west [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            if {$east - [$pin xCenter] <= [$pin xCenter] - $west} {
                add_diode $net [expr {$east + 2000}] [$pin yCenter]
            } else {
                add_diode $net [expr {$west - 2000}] [$pin yCenter]
            }
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            set box [[$load getInst] getBBox]
            add_diode $net [$box xMax] [$box yMin]
        }
    }
}
puts "route: $diodes diodes at the partitions' pins"

# PORT DIODES
# Sign-off's antenna check counts no diffusion at a port, so every input's
# net gets a diode beside its pin too.
source $flow_lib/antenna.tcl
puts "route: [protect_inputs sg13g2_antennanp port_diode] diodes at the input ports"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
set congestion $build_dir/route_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# REPAIR ON GLOBAL ROUTES
# Only the nets that the repair touches are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion

# ANTENNAS
# Bridges alone, since diodes placed here moved cells beside the partitions'
# edges and a new global route overflowed there.
repair_antennas sg13g2_antennanp -ratio_margin 20 -jumper_only

# FILL
# Plain fill cells only, since the kit's decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Long nets from the north ports can still break the rule once routed. They
# get diodes, and the changed nets are routed again.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 20 -diode_only
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/route_antenna.rpt

report_stage route
summarize_stage route
save_stage route
