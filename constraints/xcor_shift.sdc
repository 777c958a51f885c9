# CLOCKS
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# In shift the four clock muxes pass scan_clk to every domain, so it is the only clock.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Clock muxes on scan_clk, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# Flops take scan data and clock gates are open
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN CHAINS
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and samples these on scan_clk too, with the scan ports' budget.
set tester_inputs [get_ports {sa_data[*] sa_fval sa_lval sb_data[*] sb_fval sb_lval res_ready ring_in_valid ring_in_sop ring_in_data[*]}]
set_input_delay {*}$scan_outside -max 10.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs

set tester_outputs [get_ports {res_data[*] res_last res_valid ring_out_valid ring_out_sop ring_out_data[*]}]
set_output_delay {*}$scan_outside -max 10.0 $tester_outputs
set_output_delay {*}$scan_outside -min 0.0 $tester_outputs

# RESETS
# With the synchronizers bypassed, each reset reaches every flop of its domain. The tester holds them
# steady while it shifts, so their delay is only bounded, like a scan input's.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n sa_rst_n sb_rst_n ring_rst_n}]
# Never released next to a shift edge
set_false_path -hold -from [get_ports {core_rst_n sa_rst_n sb_rst_n ring_rst_n}]
