include = "signoff/corr_part_133.limits.toml"
design = "designs/corr_part_133.json"

[files]
synth = "build/corr_part_133/synth.v"
def = "build/corr_part_133/final.def"
gds = "build/corr_part_133/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/corr_part_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_part_133_shift.sdc"]

# PORT BUDGETS
# At 7.5 ns the top's registers and wiring take 4 ns of each core_clk cycle at the inputs and 5 ns at
# the outputs, and the tester 10 ns of each scan_clk cycle.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["pair_valid", "pair_pixel", "pair_count_a", "pair_count_b", "pair_bin", "ctl_clear", "ctl_drain", "drain_ready", "scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ctl_busy", "drain_valid", "drain_data", "drain_last", "scan_out"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["pair_valid", "pair_pixel", "pair_count_a", "pair_count_b", "pair_bin", "ctl_clear", "ctl_drain", "drain_ready", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ctl_busy", "drain_valid", "drain_data", "drain_last", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# FOOTPRINT
[frozen]
start = "build/corr_part/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation of the released partition, placed where release 1.1 places it, so only what the top and the chip see is kept"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, for the testbench only
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the chip and released through the partition's own reset synchronizer (u_rst_sync)"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizer is bypassed and the tester drives every flop's reset directly, holding it steady while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added in placement, so functional comparisons hold the test inputs low"

# DECKS
# The extra rules run on one core each, and the latch-up pair (LU.c, LU.c1)
# was still running after 40 minutes on this block. A release of a block over
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# POWER
# Averaged over the streaming part of the workload run, without the map load,
# the arming and the drain.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
