# CLOCKS
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Reset synchronizer in use, bypass off
set_case_analysis 0 [get_ports scan_mode]
# Flops take functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PAIR, CONTROL AND SCAN INPUTS
# The top runs each chain from one partition to the next on core_clk, so scan_in is timed here as well
# and the partition's views carry its arcs. At 7.5 ns the top's registers and wiring take 4.0 ns of each
# cycle at these inputs and 5.0 ns at the outputs, as the plan derives from release 1.1's flat timing.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set part_inputs [get_ports {pair_valid pair_pixel[*] pair_count_a[*] pair_count_b[*] pair_bin ctl_clear ctl_drain drain_ready scan_in[*]}]
set_input_delay {*}$core_outside -max 4.0 $part_inputs
set_input_delay {*}$core_outside -min 0.0 $part_inputs

# DRAIN, STATUS AND SCAN OUTPUTS
set part_outputs [get_ports {ctl_busy drain_valid drain_data[*] drain_last scan_out[*]}]
set_output_delay {*}$core_outside -max 5.0 $part_outputs
set_output_delay {*}$core_outside -min 0.0 $part_outputs

# RESET
# core_rst_n is asynchronous and meets only the reset synchronizer here. Its delay is bounded to one
# core_clk period, and its release is left to the synchronizer, which holds it for two edges.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is the synchronizer's job
set_false_path -hold -from [get_ports core_rst_n]
