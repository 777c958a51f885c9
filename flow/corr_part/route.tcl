source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/clock.tcl
source $flow_lib/antenna.tcl

set ::clock_tree_built 1
set corners {slow fast}
open_stage cts $corners
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}
set block [ord::get_db_block]

# PORT DIODES
# The top sees this block through an abstract without antenna figures, so
# every input gets a diode beside its pin here.
set diode_cell sg13g2_antennanp
set diodes [protect_inputs $diode_cell port_diode]
puts "route: $diodes diodes at the input ports"
detailed_placement
global_connect

# GLOBAL ROUTE
# Lighter loads on Metal2 and Metal3 keep the cells' pins reachable.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build_dir/congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $diode_cell -ratio_margin 20
check_antennas -report_file $build_dir/antenna_global.rpt

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $build_dir/route_drc.rpt
check_antennas -report_file $build_dir/antenna.rpt

save_stage route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_offsets core_clk [lmap inst [get_cells -filter "ref_name == $sram_cell"] { string cat [get_full_name $inst] /A_CLK }] $corners
report_stage route
summarize_stage route
