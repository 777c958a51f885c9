source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# FLOORPLAN FIGURES
# The strip lies between the partitions' columns, and the channels between
# each column's two partitions.
set parts [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_cell} continue
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set south_rows [lmap box $parts { expr {[lindex $box 1] - $core_y < 1.0 ? $box : [continue]} }]
set north_rows [lmap box $parts { expr {[lindex $box 1] - $core_y >= 1.0 ? $box : [continue]} }]
set slab0_north [lindex $south_rows 0 3]
set slab1_south [lindex $north_rows 0 1]
set slab_pitch [expr {$slab1_south - $core_y}]
set strip_west [tcl::mathfunc::min {*}[lmap box $parts { expr {[lindex $box 0] - $core_x < 1.0 ? [lindex $box 2] : [continue]} }]]
set strip_east [tcl::mathfunc::max {*}[lmap box $parts { expr {[lindex $box 0] - $core_x >= 1.0 ? [lindex $box 0] : [continue]} }]]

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
# pair lies in each channel and feeds the rows there. No line is wider than
# 5 um, which keeps the kit's wide-line spacing rule (TM2.bR) out of play.
# TopMetal1 and Metal4 run north-south at 75 um, a TopMetal1 pair centred on
# the strip and Metal4 half a pitch from it, and feed the strip's and the
# channels' rows. Over the partitions and SRAMs their obstructions stop them.
set tm2_width 4.0
set tm2_spacing 4.0
set count [expr {round($slab_pitch / 60.0)}]
while {abs($slab_pitch / $count * 200 - round($slab_pitch / $count * 200)) > 1e-6} { incr count -1 }
set tm2_pitch [expr {$slab_pitch / $count}]
set pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_offset [expr {fmod(($slab0_north + $slab1_south) / 2 - $core_y - $pair / 2, $tm2_pitch)}]

set tm1_width 2.2
set tm1_spacing 2.0
set tm1_pitch 75.0
set pair [expr {2 * $tm1_width + $tm1_spacing}]
set tm1_offset [expr {fmod(($strip_west + $strip_east) / 2 - $core_x - $pair / 2, $tm1_pitch)}]

set m4_width 1.2
set m4_spacing 1.2
set m4_pitch $tm1_pitch
set m4_offset [expr {fmod($tm1_offset + $tm1_pitch / 2, $tm1_pitch)}]
puts [format "pdn: TopMetal2 pitch %.3f um, strip from x = %.2f to %.2f um" $tm2_pitch $strip_west $strip_east]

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
define_pdn_grid -macro -name partitions -cells $part_cell
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
define_pdn_grid -macro -name srams -cells [list $buffer_cell $map_cell] -halo 2.0
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

save_stage pdn

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
