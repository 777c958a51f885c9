set design xcor
set build_dir $::env(BUILD_DIR)
set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]

# KIT
# The layout reads the flow platform's LEF views, as sign-off does. The
# platform has no views of the top's two SRAM types, so theirs are the kit's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set buffer_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set map_cell RM_IHPSG13_1P_256x32_c2_bm_bist
set rc_file $platform/setRC.tcl

# PARTITION
# The partition enters as its abstract and its Liberty views, one a corner.
set part_cell corr_part
set part_lef $::env(PART_LEF)
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : ""}]

set macro_lefs [list $kit/sg13g2_sram/lef/$buffer_cell.lef $kit/sg13g2_sram/lef/$map_cell.lef $part_lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${buffer_cell}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${map_cell}_slow_1p08V_125C.lib]

set netlist $::env(NETLIST)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : ""}]

# LAYERS
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2

set_thread_count $::env(THREADS)
source $flow_lib/stage.tcl
source $flow_lib/scan.tcl

# The partition's views are named by corner alone.
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
    set libs [kit_corner_libs $corner]
    if {$::part_views ne ""} { lappend libs $::part_views/${::part_cell}_$corner.lib }
    return $libs
}

set corners {slow typ fast}

# Both modes at every corner in one session, so that each repair sees every
# check. The libraries are read once each and named by the scenes.
proc open_modes {stage} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
    foreach corner $::corners {
        foreach lib [corner_libs $corner] { read_liberty $lib }
    }
    read_db $::build_dir/$stage.odb
    read_modes
    source $::rc_file
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_modes {} {
    read_sdc -mode func $::sdc_file
    read_sdc -mode shift $::shift_sdc
    if {[info exists ::scenes_defined]} {
        set_mode func
        return
    }
    set ::scenes_defined 1
    foreach mode {func shift} {
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
        }
    }
    set_mode func
}
