source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MACRO COLUMNS
# TopMetal1 straps stay over the macro columns, so the east end is left
# free for the top level's nets on TopMetal1.
set macro_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
}
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set top_width 4.0
set top_pitch 40.0
set top_offset 10.0
set top_reach [expr {double($macro_east) / $dbu - $core_west - $top_offset - $top_pitch / 2 - $top_width / 2}]
set top_straps [expr {int(floor($top_reach / $top_pitch)) + 1}]

# CORE GRID
# Metal1 rails, Metal4 and Metal5 straps across the whole core, and
# TopMetal1 straps, which are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.8 -pitch 50.0 -offset 20.0
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.0 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
    -number_of_straps $top_straps
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The kit's SRAMs bring their supplies up on Metal4 stripes. The core grid's
# Metal5 straps run on over the macros and land on them here.
define_pdn_grid -name sram -macro -cells $sram_cell -halo 0.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
