# Shift runs on scan_clk alone, which the grade leaves as released.
source constraints/corr_part_shift.sdc
