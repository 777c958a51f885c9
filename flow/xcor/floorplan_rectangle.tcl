source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc to_dbu {value} { expr {int(round($value * $::dbu))} }
proc um {value} { expr {double($value) / $::dbu} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc names {objects} { lmap object $objects { get_full_name $object } }

proc find_macro {cell pattern} {
    set found [names [get_cells -hierarchical -filter "ref_name == $cell && full_name =~ $pattern"]]
    if {[llength $found] != 1} { error "floorplan: expected one $cell matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# OUTLINE
# A strip across the full height holds the top region, between two columns
# of two partitions. The east column is mirrored, so that every partition's
# pins open into the strip. The channels between each column's partitions
# carry sensor A from the west edge and the result port to the east edge.
# The strip's width brings the flat utilization to the target.
lassign [master_size $part_cell] part_width part_height
lassign [master_size $buffer_cell] buffer_width buffer_height
lassign [master_size $map_cell] map_width map_height

set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set channel [snap_down 20.0 0.42]
set utilization 0.50

# Flat area at placement: the partitions' placed contents (release 1.0's
# partition, 685,982 um2), the SRAMs, and the top's synthesized cells with
# half again for scan, port buffers, repair and spares, as release 1.2's top
# grew from synthesis to placement.
set part_placed 685982.0
set top_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set top_cells [expr {$top_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set srams [expr {2 * $buffer_width * $buffer_height + $map_width * $map_height}]
set flat_area [expr {4 * $part_placed + $srams + 1.5 * $top_cells}]

set core_height [snap_up [expr {2 * $part_height + $channel}] $row_height]
set core_width [snap_up [expr {$flat_area / $utilization / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_east [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]

set strip_west [expr {$margin_x + $part_width}]
set strip_east [expr {$core_east - $part_width}]
set strip_mid [expr {($strip_west + $strip_east) / 2}]
set north_row [expr {$margin_y + $part_height + $channel}]
set channel_mid [expr {$margin_y + $part_height + $channel / 2}]

puts [format "outline: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
puts [format "outline: flat area %.0f um2 (top cells %.0f um2 synthesized), %.1f%% of the core" \
    $flat_area $top_cells [expr {100 * $flat_area / $core_width / $core_height}]]
puts [format "outline: strip %.2f um wide from x = %.2f um, channels %.2f um at y = %.2f um" \
    [expr {$strip_east - $strip_west}] $strip_west $channel [expr {$margin_y + $part_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_east $core_north]
make_tracks

# The platform's TopMetal1 pitch of 2.28 um is below the layer's width plus
# spacing, so the north pins take the kit's 3.28 um.
set tm1_layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $tm1_layer]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# SRAMS
# A column down the middle of the strip. The B buffer at the south end
# beside sensor B, pins north. The map above its band, pins south, since the
# map's data register feeds the B buffer's address. The A buffer above the
# map, pins north at the sensor A channel.
set sram_halo 15.0
set buffer_x [snap_down [expr {$strip_mid - $buffer_width / 2}] $site_width]
set map_x [snap_down [expr {$strip_mid - $map_width / 2}] $site_width]
set buffer_b_y [snap_up [expr {$margin_y + $sram_halo}] $row_height]
set buffer_a_y [snap_down [expr {$channel_mid - $buffer_height}] $row_height]
set map_y [snap_down [expr {$buffer_a_y - $sram_halo - $map_height}] $row_height]

place_macro -macro_name [find_macro $buffer_cell *u_buf_b*] -location [list $buffer_x $buffer_b_y] -orientation MX -exact
place_macro -macro_name [find_macro $map_cell *u_map*] -location [list $map_x $map_y] -orientation R0 -exact
place_macro -macro_name [find_macro $buffer_cell *u_buf_a*] -location [list $buffer_x $buffer_a_y] -orientation MX -exact
puts [format "srams: B buffer at y = %.2f, map at %.2f, A buffer at %.2f um, B band %.2f um, side columns %.2f um" \
    $buffer_b_y $map_y $buffer_a_y [expr {$map_y - $buffer_b_y - $buffer_height}] \
    [expr {$buffer_x - $strip_west - $sram_halo}]]

# ROWS
# cut_rows takes one halo for every placed block, so it runs with the SRAMs'
# halo before the partitions are placed, and again with their narrow halo,
# which leaves rows in the channels for repeaters.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# PARTITIONS
# u_part0 south-west, u_part1 south-east, u_part2 north-west, u_part3
# north-east. The south row is mirrored about the x axis, which brings its
# pins from the lower to the upper 40% of its edge, next to the north row's.
set part_halo 2.0
set parts [lsort -dictionary [names [get_cells -filter "ref_name == $part_cell"]]]
if {[llength $parts] != 4} { error "floorplan: expected four $part_cell instances, found [llength $parts]" }
foreach name $parts location [list \
        [list $margin_x $margin_y MX] [list $strip_east $margin_y R180] \
        [list $margin_x $north_row R0] [list $strip_east $north_row MY]] {
    lassign $location x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set box [[$block findInst $name] getBBox]
    if {abs([um [$box xMin]] - $x) > 1e-3 || abs([um [$box yMin]] - $y) > 1e-3} {
        error "floorplan: $name lies at ([um [$box xMin]], [um [$box yMin]]), not at ($x, $y)"
    }
}
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo

# PINS
proc pin_row {ports layers x y dx dy} {
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location [list [expr {$x + $index * $dx}] [expr {$y + $index * $dy}]] \
            -force_to_die_boundary
        incr index
    }
}
proc ports {args} {
    set names {}
    foreach pattern $args { lappend names {*}[lsort -dictionary [names [get_ports $pattern]]] }
    return $names
}
proc centred {middle pitch count} { expr {$middle - $pitch * ($count - 1) / 2.0} }

# Sensor A on the west edge, along the west channel.
set sa_ports [ports sa_clk sa_rst_n sa_fval sa_lval sa_data*]
set pitch 0.84
pin_row $sa_ports {Metal3 Metal5} 0 [snap_down [centred $channel_mid $pitch [llength $sa_ports]] 0.42] 0 $pitch

# Sensor B on the south edge, in the strip's west column of rows beside the
# B buffer, which has no rows under it.
set sb_ports [ports sb_clk sb_rst_n sb_fval sb_lval sb_data*]
set column_mid [expr {($strip_west + $part_halo + $buffer_x - $sram_halo) / 2}]
set pitch 0.96
pin_row $sb_ports {Metal2 Metal4} [snap_down [centred $column_mid $pitch [llength $sb_ports]] $site_width] 0 $pitch 0

# The result port on the east edge faces the serializer, along the east
# channel, from south to north in the order of the integration notes.
set res_ports [ports res_valid res_ready res_last res_data*]
set pitch 0.42
pin_row $res_ports {Metal3 Metal5} $die_width [snap_down [centred $channel_mid $pitch [llength $res_ports]] 0.42] 0 $pitch

# Clock, ring and scan on the north edge over the strip.
set north_ports [ports core_clk core_rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_clk scan_mode scan_en scan_in* scan_out*]
set pitch 3.28
pin_row $north_ports TopMetal1 [expr {1.64 + $pitch * round(([centred $strip_mid $pitch [llength $north_ports]] - 1.64) / $pitch)}] \
    $die_height $pitch 0

# SCAN SWAP
scan_swap scan_en

save_stage floorplan
