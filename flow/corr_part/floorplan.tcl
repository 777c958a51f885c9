source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# MACROS
# The four record SRAMs are told apart by the index in their instance name.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    if {![regexp {u_mem([0-3])} [$inst getName] -> index]} {
        error "floorplan: [$inst getName] has no u_mem0 to u_mem3 in its name"
    }
    dict set memories $index $inst
}
if {[dict size $memories] != 4} { error "floorplan: found [dict size $memories] of 4 record SRAMs" }
set sram [[dict get $memories 0] getMaster]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set macro_area [expr {4 * $macro_width * $macro_height}]

# OUTLINE
# The core holds the cells, with every flop already counted as its scan
# twin, and the macros at 54% utilization. Its height is the two macro rows
# and the datapath band; if that leaves the core too narrow for two macros
# and the control at the east end, the band gives way.
set utilization 0.54
set band 500.0
set halo 10.0
set east_end_least 120.0
set cell_area [scan_cell_area]
if {[info exists ::env(FOOTPRINT_DEF)]} {
    # A speed grade takes the released outline, whatever its cells need.
    source $flow_lib/footprint.tcl
    lassign [footprint_outline $::env(FOOTPRINT_DEF)] die core
    lassign $core margin_x margin_y core_east core_north
    set core_width [expr {$core_east - $margin_x}]
    set core_height [expr {$core_north - $margin_y}]
    set die_width [lindex $die 2]
    set die_height [lindex $die 3]
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {2 * $macro_height + $band}]
    set core_width [expr {$core_area / $core_height}]
    set least_width [expr {2 * $macro_width + 2 * $halo + $east_end_least}]
    if {$core_width < $least_width} {
        set core_width $least_width
        set core_height [expr {$core_area / $core_width}]
    }
    set rows [expr {int(ceil($core_height / $row_height))}]
    set sites [expr {int(ceil($core_width / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]

    # The margins keep the rows on the site grid and the horizontal tracks.
    set margin_x [expr {5 * $site_width}]
    set margin_y $row_height
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.3f x %.3f um), die %.3f x %.3f um" \
    $cell_area $macro_area [expr {$core_width * $core_height}] $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%%, band %.1f um" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_height - 2 * $macro_height}]]

# TRACKS
# Tracks on the cells' own pitches, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PLACEMENT
# The A half (M0, M1) lies along the north edge with its pins facing south,
# the B half (M2, M3) mirrored along the south edge with its pins facing
# north, so lag tau of both halves sits at the same x above the band.
set west $margin_x
set east_column [expr {$west + $macro_width + 2 * $halo}]
set east_column [expr {$west + ceil(($east_column - $west) / $site_width) * $site_width}]
set south $margin_y
set north [expr {$margin_y + floor(($core_height - $macro_height) / $row_height) * $row_height}]
place_macro -macro_name [[dict get $memories 0] getName] -location [list $west $north] -orientation R0 -exact
place_macro -macro_name [[dict get $memories 1] getName] -location [list $east_column $north] -orientation R0 -exact
place_macro -macro_name [[dict get $memories 2] getName] -location [list $west $south] -orientation MX -exact
place_macro -macro_name [[dict get $memories 3] getName] -location [list $east_column $south] -orientation MX -exact

# KEEP-OUTS
foreach inst [dict values $memories] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set region [list \
        [expr {max($margin_x, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($margin_y, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($margin_x + $core_width, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($margin_y + $core_height, double([$box yMax]) / $dbu + $halo)}]]
    create_blockage -region $region
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Every port sits on the lower 40% of the east edge, facing the top level's
# logic. The upper part of the edge is closed to pins.
set pin_top [expr {0.4 * $die_height}]
# Pins reach 2 um into the block, so that the partition's own wire meets the
# inner end and the top's router lands on the outer end a spacing away.
set_pin_length -hor_length 2.0 -ver_length 2.0
if {[info exists ::env(FOOTPRINT_DEF)]} {
    footprint_pins $::env(FOOTPRINT_DEF)
} else {
    place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks \
        -exclude top:* -exclude bottom:* -exclude left:* \
        -exclude right:[format %.2f $pin_top]-[format %.2f $die_height] \
        -exclude right:0-[format %.2f [expr {$margin_y + 10}]]
}

# SCAN
scan_swap scan_en

save_stage floorplan
