source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# FLOORPLAN FIGURES
set slabs [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_cell} continue
    set box [$inst getBBox]
    list [um [$box yMin]] [um [$box yMax]] [um [$box xMax]]
}]]
lassign [lindex $slabs 0] - slab0_north part_east
set slab1_south [lindex $slabs 1 0]
set slab_pitch [expr {$slab1_south - [lindex $slabs 0 0]}]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [um [$notch xMin]]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs east-west over everything and its straps are the block's
# supply pins. Its pitch divides the slab pitch on the 5 nm grid, so that one
# pair lies in each channel between partitions and feeds the rows there. No
# TopMetal2 line is wider than 5 um, which keeps the kit's wide-line spacing
# rule (TM2.bR) out of play between straps.
set tm2_width 4.0
set tm2_spacing 4.0
set count [expr {round($slab_pitch / 60.0)}]
while {abs($slab_pitch / $count * 200 - round($slab_pitch / $count * 200)) > 1e-6} { incr count -1 }
set tm2_pitch [expr {$slab_pitch / $count}]
set pair [expr {2 * $tm2_width + $tm2_spacing}]
set channel_mid [expr {($slab0_north + $slab1_south) / 2}]
set tm2_offset [expr {fmod($channel_mid - $core_y - $pair / 2, $tm2_pitch)}]

# TopMetal1 runs north-south in the top region only, since the partitions hold
# their own: the first pair is offset past the partition column into the
# channel beside the notch, where it feeds the rows. Metal4 straps run half a
# pitch from them, which keeps them out of that channel, and join the rails to
# the TopMetal2 pair in the sensor A channel. Over the partitions and SRAMs
# their obstructions stop them.
set tm1_width 2.2
set tm1_spacing 2.0
set tm1_pitch 75.0
set pair [expr {2 * $tm1_width + $tm1_spacing}]
set tm1_offset [expr {($part_east + $notch_x) / 2 - $core_x - $pair / 2}]

set m4_width 1.2
set m4_spacing 1.2
set m4_pitch $tm1_pitch
set m4_offset [expr {fmod($tm1_offset + $tm1_pitch / 2, $tm1_pitch)}]

define_pdn_grid -name top -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width $m4_width -spacing $m4_spacing -pitch $m4_pitch -offset $m4_offset
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch -offset $tm2_offset \
    -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal4 TopMetal2}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# TopMetal2 lands on the partitions' TopMetal1 supply pins.
define_pdn_grid -macro -name partitions -cells $part_cell
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# The SRAMs' supply pins are Metal4 columns, so Metal5 straps cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -macro -name srams -cells [list $buffer_cell $map_cell] -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

save_stage pdn

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
