include = "signoff/xcor_rectangle.limits.toml"
design = "designs/xcor_eco1.json"
# The flat top holds about 90,000 cells with its partitions, so its decks run longer than a block's.
patience = 3

[files]
synth = "build/xcor_rectangle/synth.v"
def = "build/xcor_rectangle/final.def"
gds = "build/xcor_rectangle/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_shift.sdc"]

# PORT BUDGETS
# In scan shift the tester drives and samples every port on scan_clk, with 10 ns of its cycle outside.
[[timing.port]]
name = ["sa_data", "sa_fval", "sa_lval", "sb_data", "sb_fval", "sb_lval", "res_ready", "ring_in_valid", "ring_in_sop", "ring_in_data", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["res_data", "res_last", "res_valid", "ring_out_valid", "ring_out_sop", "ring_out_data", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "corr_part"
lef = "build/corr_part/views/corr_part.lef"
gds = "build/corr_part/views/corr_part.gds"
lib = { slow = "build/corr_part/views/corr_part_slow.lib", typical = "build/corr_part/views/corr_part_typ.lib", fast = "build/corr_part/views/corr_part_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part0.core_rst_n", "u_part1.core_rst_n", "u_part2.core_rst_n", "u_part3.core_rst_n"]
modes = ["func"]
reason = "each partition releases core_rst_n through its own reset synchronizer, which the partition's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sa_rst_n", "sb_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through a two-flop reset synchronizer in its domain (u_core_rst_sync, u_sa_rst_sync, u_sb_rst_sync, u_ring_rst_sync)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sa_rst_n", "sb_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives every flop's reset directly, holding it steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap_a.write_pointer", "u_cap_b.write_pointer"]
reason = "Gray count of stored frames, one bit changes per frame, synchronized bit by bit into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap_a.fval_q", "u_cap_b.fval_q"]
reason = "registered fval, a level the core watches for the frame gap in which it arms both sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap_a.armed", "u_cap_b.armed", "u_run_ctrl.arm"]
reason = "arm and armed levels of the arming handshake between the core and each sensor side"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap_a.overrun", "u_cap_b.overrun", "u_cap_a.frame_error", "u_cap_b.frame_error"]
reason = "sticky error levels of a sensor side, read by the core only while that side reports armed"

[[crossing]]
scheme = "synchroniser"
from = ["u_run_ctrl.release_pointer"]
reason = "Gray count of released slots, one bit changes per frame, synchronized bit by bit into each sensor clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap_a.ready", "u_cap_b.ready", "u_ring_node.ring_ready", "u_ring_core.core_ready"]
reason = "each side's ready level, low while that side is in reset, so that the core ends its run, or the ring node drops its requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_core.ack"]
reason = "four-phase request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_address", "u_ring_node.hold_data"]
reason = "payload of a ring request, loaded only while the handshake is idle and read by the core only once the synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.fetch_data"]
reason = "fetch data, loaded with ack and taken into the staging register only while the synchronized ack is high"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the top's own chains are added in placement, so functional comparisons hold the test inputs low"

# POWER
# Averaged over the streaming part of the workload run, without the map load,
# the arming and the drain.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
