# CLOCKS
# The shift views are written from scan_clk alone, for the same reason as
# the functional views. In shift the four clock muxes pass scan_clk to
# every domain, so the views' arcs all count from it.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# MODE
# Clock muxes on scan_clk, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# Flops take scan data and clock gates are open
set_case_analysis 1 [get_ports scan_en]
