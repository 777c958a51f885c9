include = "signoff/xcor.limits.toml"
design = "designs/xcor_eco1.json"
# The flat top holds about 90,000 cells with its partitions, so its decks run longer than a block's.
patience = 3

[files]
synth = "build/xcor_eco1/synth.v"
def = "build/xcor_eco1/final.def"
gds = "build/xcor_eco1/final.gds"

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

# FROZEN
# Release 1.0's final top as make rebuilds it. This is an all-layer ECO,
# since release 1.0 holds no spare cells: the new logic is placed in free
# sites and routed on every layer.
[frozen]
start = "build/xcor/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the run number to release 1.0's routed top, and only the cells under except differ from the start"
except = [
    # The old cones of header word 1 bits 31:24 and of the STATUS and ID
    # read data bits, which lose every load once the patch drives those
    # registers, and the buffers and delay cells that the layout had put on them.
    "_3070_", "_3165_", "_3166_", "_3167_", "_3168_", "_3169_", "_3170_", "_3171_", "_3172_",
    "_3173_", "_3205_", "_3206_", "_3207_", "_3208_", "_3209_", "_3210_", "_3211_", "_3212_",
    "_3213_", "_3214_", "_3215_", "_3216_", "_3217_", "_3218_", "_3219_", "_3220_", "_3221_",
    "_3222_", "_4823_", "_4932_", "_4933_", "_4934_", "_4941_", "_4942_", "_4944_", "_4945_",
    "_4946_", "_4948_", "_4949_", "_4951_", "_4952_", "_4954_", "_4955_", "_4957_", "_4958_",
    "_4959_", "_4961_", "_4962_", "_4963_",
    "max_length2509", "max_length2510", "max_length2512", "max_length2513", "max_length2515",
    "max_length2516", "max_length2517", "max_length2518", "max_length2536", "max_length2537",
    "fanout2691", "fanout2981", "hold3400", "hold3402", "hold3407",
    # The run number's flops, new sinks of the core_clk tree's leaf nets.
    "u_run_ctrl.run_number\\[0\\]$_DFFE_PP0P_", "u_run_ctrl.run_number\\[1\\]$_DFFE_PP0P_",
    "u_run_ctrl.run_number\\[2\\]$_DFFE_PP0P_", "u_run_ctrl.run_number\\[3\\]$_DFFE_PP0P_",
    "u_run_ctrl.run_number\\[4\\]$_DFFE_PP0P_", "u_run_ctrl.run_number\\[5\\]$_DFFE_PP0P_",
    "u_run_ctrl.run_number\\[6\\]$_DFFE_PP0P_", "u_run_ctrl.run_number\\[7\\]$_DFFE_PP0P_",
]

# ECO GOALS
# Set from the patch's synthesis (build/xcor_eco1/patch.log) before the ECO
# stage ran. The patch copies 175 gates and 8 flops; its own synthesis had
# buffered those cones with 16 buffers more, which the layout's repair
# replaces with its own, and each of the 8 new scan links may need a delay
# cell. A quarter over the 183 cells covers those and the odd diode.
[[goal]]
figure = "cells_added"
max = 229

# 49 gates of release 1.0's netlist lose every load. Release 1.0's routed top
# holds 1.84 cells for each synthesized one (6,610 against 3,592), so up to
# 90 cells may go with the buffers and delay cells on those nets.
[[goal]]
figure = "cells_removed"
max = 90

# Every start cell is locked while the new cells are legalized.
[[goal]]
figure = "cells_moved"
max = 0

# The patch creates 183 nets and reads 128 of the start layout, and the new
# flops join 32 more (clock, reset, scan enable and chain), 343 in all. The
# detailed router also rips up and reroutes neighbours of a changed net, so
# up to twice as many wires may change.
[[goal]]
figure = "nets_rerouted"
max = 686
