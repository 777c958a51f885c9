kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Release 1.0's outline bound, since the 133 MHz grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 1303000
