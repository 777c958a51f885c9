# CLOCKS
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name sa_clk -period 10.0 [get_ports sa_clk]
set_clock_uncertainty -setup 0.3 [get_clocks sa_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sa_clk]

create_clock -name sb_clk -period 10.0 [get_ports sb_clk]
set_clock_uncertainty -setup 0.3 [get_clocks sb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sb_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Clock muxes on the functional clocks, reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]
# Flops take functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The chain heads can change nothing while scan_en is low, so the scan inputs are held too.
set_case_analysis 0 [get_ports {scan_in[*]}]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SENSOR A
# The data changes 1.0 to 5.0 ns after the forwarded edge at the pin, so these delays have no reference pin.
set sensor_a_inputs [get_ports {sa_data[*] sa_fval sa_lval}]
set_input_delay -clock sa_clk -max 5.0 $sensor_a_inputs
set_input_delay -clock sa_clk -min 1.0 $sensor_a_inputs

# SENSOR B
set sensor_b_inputs [get_ports {sb_data[*] sb_fval sb_lval}]
set_input_delay -clock sb_clk -max 5.0 $sensor_b_inputs
set_input_delay -clock sb_clk -min 1.0 $sensor_b_inputs

# RESULT PORT
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 3.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]

set result_outputs [get_ports {res_data[*] res_last res_valid}]
set_output_delay {*}$core_outside -max 3.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# RING
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SCAN
# Nothing reads scan_out in functional mode, and its chains end on different clocks.
# The bound only keeps each chain's last flop close to its pin.
set_max_delay 7.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# RESETS
# Each reset is asynchronous and meets only its domain's reset synchronizer, and core_rst_n also the
# partitions' own. The delay is bounded to one period of the domain's clock, and the release is left
# to the synchronizers, which hold it for two edges.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {sa_rst_n sb_rst_n}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal is the synchronizers' job
set_false_path -hold -from [get_ports {core_rst_n sa_rst_n sb_rst_n ring_rst_n}]

# SENSOR CROSSINGS
# Each sensor side sends ready, fval, armed, overrun, frame error and its Gray write pointer to the core, and the
# core sends arm and its Gray release pointer back, every bit through a two-flop synchronizer. The bound of
# one core_clk period keeps the bits of a pointer within one cycle of each other at the synchronizers.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks sa_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sa_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks sb_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sb_clk]
# The first stages sample asynchronously, so hold has no meaning on these paths.
set_false_path -hold -from [get_clocks sa_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sa_clk]
set_false_path -hold -from [get_clocks sb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sb_clk]

# RING CROSSINGS
# req and ring_ready reach the core through synchronizers, and the core reads the holding registers only
# after the synchronized req, two core_clk edges or more after they were loaded. ack and core_ready return
# through synchronizers, and the staging register takes the fetch data only while the synchronized ack is
# high. One core_clk period bounds both directions.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Payloads are stable when read and handshakes are synchronized, so hold has no meaning here.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
