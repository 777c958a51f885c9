# CLOCKS
# The top's timing views are written from its clocks alone. A driving cell
# on a clock port would be counted into every arc of the model, and the
# integrator applies the chip's own derates, loads and port delays.
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name sa_clk -period 10.0 [get_ports sa_clk]
create_clock -name sb_clk -period 10.0 [get_ports sb_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# MODE
# Functional mode: the four clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# Flops take functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
