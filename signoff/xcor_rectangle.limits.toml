kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sa_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["sa_data", "sa_fval", "sa_lval", "sb_data", "sb_fval", "sb_lval"]
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"

[[timing.port]]
name = ["res_data", "res_last", "res_valid", "res_ready"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_in_valid", "ring_in_sop", "ring_in_data", "ring_out_valid", "ring_out_sop", "ring_out_data"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_frame_cycles"
max = 600

# Rectangular outline at 50% flat utilization of every cell and macro inside it
[[goal]]
figure = "die_area_um2"
max = 6680000
