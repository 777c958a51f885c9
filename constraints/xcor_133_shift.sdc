# Shift runs on scan_clk alone, which the grade leaves as released.
source constraints/xcor_shift.sdc
