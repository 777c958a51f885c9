source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc to_dbu {value} { expr {int(round($value * $::dbu))} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc names {objects} { lmap object $objects { get_full_name $object } }

# The one instance of a macro cell whose name matches the pattern.
proc find_macro {cell pattern} {
    set found [names [get_cells -hierarchical -filter "ref_name == $cell && full_name =~ $pattern"]]
    if {[llength $found] != 1} { error "floorplan: expected one $cell matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

# OUTLINE
# The partitions' measured size sets everything else. Their column, with the
# channel beside the notch, is 70% of the width, and four slabs with their
# channels fill the height. Only the channel between u_part0 and u_part1
# carries nets (sensor A), so the two above it are kept just wide enough to
# hold the partitions' edge shapes apart. No supply ring lies outside the
# core, so the margins only hold the pins. The core and the partition origins
# sit on multiples of the site width in x and of 0.42 um in y (the row height
# is nine of them), so that the partitions' pins stay on the top's tracks.
set part_master [[ord::get_db] findMaster $part_cell]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set channel_limit 20.0
set quiet_channel 4.2
set column_share 0.70
set notch_share 0.40

set slab_pitch [snap_down [expr {$part_height + $channel_limit}] 0.42]
set channel [expr {$slab_pitch - $part_height}]
set part_east [expr {$margin_x + $part_width}]
set notch_x [expr {$margin_x + [snap_down [expr {$part_width + $channel_limit}] $site_width]}]

set core_width [snap_up [expr {$notch_x / $column_share - 2 * $margin_x}] $site_width]
set core_height [snap_up [expr {4 * $part_height + $channel + 2 * $quiet_channel}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_east [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]
set notch_y [expr {$margin_y + round(((1.0 - $notch_share) * $die_height - $margin_y) / $row_height) * $row_height}]

puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
puts [format "outline: partition %.2f x %.2f um, channels %.2f, %.2f and %.2f um, beside the notch %.2f um" \
    $part_width $part_height $channel $quiet_channel $quiet_channel [expr {$notch_x - $part_east}]]

# OpenROAD's die is the L's bounding box. The notch gets no rows and is closed
# to cells and wires on every layer, and the flat utilization is taken over the
# L's core area (core box less the notch) by the floorplan check.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_east $core_north]
make_tracks

# The platform's TopMetal1 pitch of 2.28 um is below its width plus spacing,
# so only every other track could be used. The corridor's nets need the
# kit's pitch of 3.28 um.
set tm1_layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $tm1_layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# NOTCH
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]
}

# Rows that overlap a box are cut back to the parts outside it.
proc clear_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    lassign [list [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]] x1 y1 x2 y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        set count [$row getSiteCount]
        lassign [$row getOrigin] row_x row_y
        odb::dbRow_destroy $row
        set west [expr {($x1 - $row_x) / $step}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west $step
        }
        set skip [expr {($x2 - $row_x + $step - 1) / $step}]
        if {$skip < $count} {
            odb::dbRow_create $block ${name}_e $site [expr {$row_x + $skip * $step}] $row_y $orient HORIZONTAL [expr {$count - $skip}] $step
        }
    }
}
clear_rows $notch_x $notch_y $die_width $die_height

# Rows beside the notch end two sites short of it, the row under its south
# edge too, since the cells' NWell reaches 0.24 um past their outline and the
# serializer abuts the notch.
clear_rows [expr {$notch_x - 2 * $site_width}] [expr {$notch_y - $row_height}] $notch_x $die_height

# The row under the notch's south edge goes too: its upper rail would lie half
# inside the notch's Metal1 blockage, and the grid leaves it out.
clear_rows $notch_x [expr {$notch_y - $row_height}] $die_width $notch_y

# TOP REGION MACROS
# B buffer on the south edge with its pins north, the map above it with its
# pins south towards the B buffer's read port, and the A buffer above with its
# pins south. The column keeps to the east so that the gap on the west takes
# u_part0's nets and the sensor B bus. The bands between the macros hold the
# registers at their pins and the issue pipeline.
set sram_halo 15.0
set band 150.0
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set map_master [[ord::get_db] findMaster $map_cell]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]

set column_x [snap_down [expr {$core_east - $sram_halo - $buffer_width}] $site_width]
set axis [expr {$column_x + $buffer_width / 2}]
set buffer_b_y [snap_up [expr {$margin_y + $sram_halo}] $row_height]
set map_y [snap_up [expr {$buffer_b_y + $buffer_height + $band}] $row_height]
set buffer_a_y [snap_up [expr {$map_y + $map_height + $band}] $row_height]

place_macro -macro_name [find_macro $buffer_cell *u_buf_b*] -location [list $column_x $buffer_b_y] -orientation MX -exact
place_macro -macro_name [find_macro $map_cell *u_map*] \
    -location [list [snap_down [expr {$axis - $map_width / 2}] $site_width] $map_y] -orientation R0 -exact
place_macro -macro_name [find_macro $buffer_cell *u_buf_a*] -location [list $column_x $buffer_a_y] -orientation R0 -exact
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# PARTITIONS
# cut_rows takes one halo for every placed block, so the partitions are placed
# and cut after the SRAMs with a narrow halo that leaves rows in the channels.
set part_halo 2.0
set slab 0
set slab_y $margin_y
set slab_south {}
foreach name [lsort -dictionary [names [get_cells -filter "ref_name == $part_cell"]]] {
    place_macro -macro_name $name -location [list $margin_x $slab_y] -orientation R0 -exact
    lappend slab_south $slab_y
    set slab_y [expr {$slab_y + $part_height + ($slab == 0 ? $channel : $quiet_channel)}]
    incr slab
}
if {$slab != 4} { error "floorplan: expected four $part_cell instances, found $slab" }
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo

# The two quiet channels get no rows and no cells.
foreach y [lrange $slab_south 2 3] {
    clear_rows $margin_x [expr {$y - $quiet_channel}] $part_east $y
}

# PINS
# Ports go in rows along their edge, alternating between the given layers.
proc pin_row {ports layers x y dx dy {size {}}} {
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set location [list [expr {$x + $index * $dx}] [expr {$y + $index * $dy}]]
        if {$size eq ""} {
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        }
        incr index
    }
}
proc ports {args} {
    set names {}
    foreach pattern $args { lappend names {*}[lsort -dictionary [names [get_ports $pattern]]] }
    return $names
}

# Sensor A enters on the west edge at the first channel and runs east in it.
set sa_ports [ports sa_clk sa_rst_n sa_fval sa_lval sa_data*]
set channel_mid [expr {$margin_y + $part_height + $channel / 2}]
set pitch 0.84
pin_row $sa_ports {Metal3 Metal5} 0 [expr {$channel_mid - $pitch * ([llength $sa_ports] - 1) / 2}] 0 $pitch

# Sensor B enters on the south edge in the gap west of the B buffer.
set sb_ports [ports sb_clk sb_rst_n sb_fval sb_lval sb_data*]
set gap_mid [expr {($part_east + $column_x - $sram_halo) / 2}]
set pitch 0.96
pin_row $sb_ports {Metal2 Metal4} [snap_down [expr {$gap_mid - $pitch * ([llength $sb_ports] - 1) / 2}] $site_width] 0 $pitch 0

# The result port faces the serializer across the notch's south edge. These
# pins lie inside the box die, so they are placed by location, and they keep
# Metal2 spacing from the notch's blockage.
set res_ports [ports res_valid res_ready res_last res_data*]
set pitch 1.92
set pin_length 1.0
set first [snap_down [expr {($notch_x + $core_east) / 2 - $pitch * ([llength $res_ports] - 1) / 2}] $site_width]
pin_row $res_ports {Metal2 Metal4} $first [expr {$notch_y - 0.3 - $pin_length / 2}] $pitch 0 [list 0.2 $pin_length]

# Clock, ring and scan enter on the north edge over the partitions' east ends,
# which hold no TopMetal1, and run south there on TopMetal1.
set tm1_east 0
foreach mterm [$part_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal1"} {
                set tm1_east [expr {max($tm1_east, [$shape xMax])}]
            }
        }
    }
}
foreach shape [$part_master getObstructions] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal1"} {
        set tm1_east [expr {max($tm1_east, [$shape xMax])}]
    }
}
set corridor_west [expr {$margin_x + double($tm1_east) / $dbu}]
set north_ports [ports core_clk core_rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_clk scan_mode scan_en scan_in* scan_out*]
set tm1_pitch 3.28
set room [expr {$part_east - $corridor_west - 2 * $tm1_pitch}]
set pitch [expr {$room >= 2 * $tm1_pitch * [llength $north_ports] ? 2 * $tm1_pitch : $tm1_pitch}]
if {$pitch * [llength $north_ports] > $room} {
    error [format "floorplan: the TopMetal1 corridor (%.1f um) is too narrow for %d north pins" $room [llength $north_ports]]
}
puts [format "corridor: TopMetal1 free from x = %.2f to %.2f um" $corridor_west $part_east]
set first [expr {($corridor_west + $part_east) / 2 - $pitch * ([llength $north_ports] - 1) / 2}]
pin_row $north_ports TopMetal1 $first $die_height $pitch 0

# SCAN SWAP
# The flops become scan flops before the grid is built, with their shift
# enable on scan_en. The chains are stitched once the flops are placed.
scan_swap scan_en

save_stage floorplan
