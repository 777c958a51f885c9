source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/clock.tcl

set ::clock_tree_built 1
set corners {slow fast}
open_stage $::env(FINISH_FROM) $corners
set block [ord::get_db_block]

# CHECKS
check_placement
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
check_antennas -report_file $build_dir/final_antenna.rpt

# The database and DEF are written ahead of extraction.
save_stage final

# TIMING
proc note {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set file $build_dir/final.rpt
report_worst_slack -max > $file
report_worst_slack -min >> $file
foreach corner $corners {
    note $file "\n[string toupper $corner] CORNER"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $file
}
report_clock_skew >> $file
report_clock_latency >> $file

# HOLD CELLS
# Cells that hold repair added, against all standard cells but fill.
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set line [format "hold cells %.0f um2 of %.0f um2 of standard cells, %.2f%%" \
    $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
puts $line
note $file $line

set sram_pins [lmap inst [get_cells -filter "ref_name == $sram_cell"] { string cat [get_full_name $inst] /A_CLK }]
report_clock_offsets core_clk $sram_pins $corners
summarize_stage final
