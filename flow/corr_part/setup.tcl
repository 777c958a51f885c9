set design corr_part
set build_dir $::env(BUILD_DIR)
set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]

# KIT
# The layout reads the flow platform's LEF views, as sign-off does. The
# kit's own technology LEF names its generated vias otherwise, and a DEF
# written with it can't be read there.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $platform/lef/$sram_cell.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set rc_file $platform/setRC.tcl
set sdc_file $::env(SDC_FILE)

# LAYERS
# Metal1 carries the cells' pins and rails.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

set_thread_count $::env(THREADS)
source $flow_lib/stage.tcl
source $flow_lib/scan.tcl
