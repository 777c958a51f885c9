# CLOCKS
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# In shift the top feeds scan_clk into the partition's clock pin.
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Reset synchronizer bypassed for the tester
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

# PAIR, CONTROL AND DRAIN PORTS
set part_inputs [get_ports {pair_valid pair_pixel[*] pair_count_a[*] pair_count_b[*] pair_bin ctl_clear ctl_drain drain_ready}]
set_input_delay {*}$scan_outside -max 10.0 $part_inputs
set_input_delay {*}$scan_outside -min 0.0 $part_inputs

set part_outputs [get_ports {ctl_busy drain_valid drain_data[*] drain_last}]
set_output_delay {*}$scan_outside -max 10.0 $part_outputs
set_output_delay {*}$scan_outside -min 0.0 $part_outputs

# RESET
# With the synchronizer bypassed, core_rst_n reaches every flop's reset pin. The tester holds it steady
# while it shifts, so its delay is only bounded, like a scan input's.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Never released next to a shift edge
set_false_path -hold -from [get_ports core_rst_n]
