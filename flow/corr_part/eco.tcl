source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/eco.tcl

# MODES
# The ECO times both modes at every corner, as sign-off does, where the
# earlier stages repair against the flow constraints.
set ::clock_tree_built 1
set modes {func shift}
set corners {slow typ fast}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}
read_db $build_dir/route.odb
read_sdc -mode func $sdc_file
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode $modes {
    foreach corner $corners { define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner] }
}
set_mode func
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# TIMING BEFORE
file delete -force $build_dir/eco_drc.rpt $build_dir/eco_antenna.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [eco_timing $modes $corners]
set share_before [hold_share]
set failures [eco_failures $before $modes $corners]
set snapshot [eco_snapshot]

if {![llength $failures]} {
    puts "eco: nothing to repair"
} else {
    puts "eco: to repair: [join $failures {, }]"
    remove_fillers
    global_route -start_incremental

    # LIMITS
    if {[lsearch -regexp $failures {(slew|capacitance|fanout)$}] >= 0} {
        repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
    }

    # SETUP
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }

    # HOLD
    # Plain buffers are barred here, so that hold repair pads with delay
    # cells. The margin is small because the wires are extracted, and hold
    # reads about 0.035 ns worse here than at sign-off on these layouts.
    if {[worst_slack -min] < 0} {
        set_dont_use {sg13g2_buf_*}
        repair_timing -hold -hold_margin 0.01
        unset_dont_use {sg13g2_buf_*}
    }

    # PLACEMENT
    # Cells that the repair left alone are locked, so that only new and
    # resized cells move.
    set locked [lock_unchanged $snapshot]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # GLOBAL ROUTE
    foreach name [dict get [eco_diff $snapshot] nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    # FILL
    filler_placement $fill_cells
    global_connect
    check_placement

    # DETAILED ROUTE
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $build_dir/eco_drc.rpt
    if {[file size $build_dir/eco_drc.rpt] > 0} { error "eco: DRC violations after routing, see $build_dir/eco_drc.rpt" }
    set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
    if {$antennas > 0} { error "eco: $antennas antenna violations after routing" }

    eco_report [eco_diff $snapshot] [eco_rerouted $snapshot]
}

# Written before extraction, as the final database is.
save_stage eco

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco
summarize_stage eco
set after [eco_timing $modes $corners]
eco_compare $before $after $modes $corners
set share [hold_share]
puts [format "eco: hold cells %.2f%% of the standard-cell area before, %.2f%% after" $share_before $share]

set failures [eco_failures $after $modes $corners]
if {[llength $failures]} { error "eco: still failing: [join $failures {, }]" }
if {$share >= 10} { error [format "eco: hold cells take %.2f%% of the standard-cell area, over the budget of 10%%" $share] }
