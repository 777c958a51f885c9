set corner $::env(TIME_CORNER)
set out $::env(TIME_OUT)

# VIEWS
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {[info exists ::env(TIME_PART_LIB)]} {
    read_liberty [string map [list CORNER $corner] $::env(TIME_PART_LIB)]
}

# NETLISTS AND WIRES
# A partition netlist beside the top's times the two flat, each copy with
# the partition's own extraction.
foreach netlist $::env(TIME_NETLISTS) { read_verilog $netlist }
link_design $::env(TIME_TOP)
set ::clock_tree_built 1
read_sdc $::env(TIME_SDC)
read_spef [string map [list CORNER $cell_corner] $::env(TIME_SPEF)]
if {[info exists ::env(TIME_PART_SPEF)]} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ne "corr_part"} continue
        read_spef -path [get_name $cell] [string map [list CORNER $cell_corner] $::env(TIME_PART_SPEF)]
    }
}

# ENDPOINTS
# Every endpoint's worst path, setup and hold, for sorting into classes.
set file [open $out w]
foreach side {max min} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $file [format "%s\t%.3f\t%s\t%s" [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] $start $end]
    }
}
close $file
report_checks -path_delay max -digits 3 -fields {fanout}
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
