source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/checks.tcl

open_stage pdn
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}

# SCAN CHAINS
# A first placement by wire length alone, which leaves the netlist as it
# is, gives the flops the places by which the four chains are stitched.
set density 0.65
global_placement -density $density
if {[info exists ::env(SPARE_PITCH)]} {
    source $flow_lib/spares.tcl
    place_spares {*}$::env(SPARE_PITCH) $::env(SPARE_CLOCK) scan_en
}
scan_stitch 4 100.0 {stage_q\[0\]} $build_dir/scan_chains.txt

# The functional constraints hold the test inputs at 0, and a port or net
# under case analysis gets no buffers. They are let go while ports and
# nets are buffered, so that scan_en gets its buffer tree.
set test_ports [get_ports {scan_en scan_mode}]

# GLOBAL PLACEMENT
unset_case_analysis $test_ports
buffer_ports
set_case_analysis 0 $test_ports
global_placement -timing_driven -density $density

# DESIGN RULES
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement

# TIMING REPAIR
# Pins and logic stay as synthesized, which keeps the equivalence proof
# short; the slack at placement allows it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
summarize_stage place

# CHECKS
check_constrained
check_macros
check_supplies VDD VSS

save_stage place
write_verilog $build_dir/place.v
