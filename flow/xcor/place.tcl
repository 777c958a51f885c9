source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}

# GLOBAL PLACEMENT
# The top region is about a third full, so the target density is set near
# the flat figure to keep cells beside their macros and ports rather than
# spread over the whole region.
set density 0.5
global_placement -timing_driven -density $density

# Legal places, so that the picture and the floorplan check see real rows.
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place

foreach net {VDD VSS} { check_power_grid -net $net }
