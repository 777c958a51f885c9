source constraints/xcor_func.sdc

# A setup uncertainty of nearly a whole core_clk period leaves no path its time.
set_clock_uncertainty -setup 8.0 [get_clocks core_clk]
