set design xcor
set build_dir $::env(BUILD_DIR)
set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set buffer_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set map_cell RM_IHPSG13_1P_256x32_c2_bm_bist
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PARTITION
# The partition enters as its abstract and, once it has timing views, as its Liberty.
set part_cell corr_part
set part_lef $::env(PART_LEF)
set part_lib [expr {[info exists ::env(PART_LIB)] ? $::env(PART_LIB) : ""}]

set macro_lefs [list $kit/sg13g2_sram/lef/$buffer_cell.lef $kit/sg13g2_sram/lef/$map_cell.lef $part_lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${buffer_cell}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${map_cell}_slow_1p08V_125C.lib]
if {$part_lib ne ""} { lappend slow_libs $part_lib }

set netlist $::env(NETLIST)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]

# LAYERS
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2

set_thread_count $::env(THREADS)
source $flow_lib/stage.tcl
