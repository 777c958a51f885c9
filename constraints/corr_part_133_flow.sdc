# The layout is repaired against the functional constraints with the test
# inputs left free. Held at 0 they would hide the scan paths from hold repair,
# and the shift mode, which holds them at 1, would then fail on those paths.
source constraints/corr_part_133_func.sdc

# MODE
# Both modes at once: scan data and functional data are timed together
unset_case_analysis [get_ports {scan_mode scan_en}]
