# Cuttack-XCOR

Cuttack-XCOR is the dual-detector pseudo-cross correlator of a split-beam XPCS
readout, built in IHP SG13G2 for 120 MHz. Two photon-counting sensors stream
512-pixel frames into their own alignment buffers; the top level pairs the
frames by number, looks up the matched B pixel in an offset map and issues one
pixel pair per core cycle to four correlator partitions. Each partition owns
128 pixels and accumulates A x B and B x A products over two multi-tau levels
of 10 lags (radix-4 Booth 9x9 multipliers into 40-bit accumulators), with
24-bit per-pixel sums for normalization. Results drain through a 32-bit
valid/ready port between runs, and settings and the map are loaded over a
byte-wide register ring. The partition `corr_part` is hardened once and placed
four times in the L-shaped top `xcor`; the design holds 19 SRAM macros.

![Layout of the top level](doc/xcor_layout.png)

## Targets and results

Figures come from the whole sign-off runs of both levels on the layouts of
commit `5b2114c`, recorded in `runs/signoff.csv` at commit `e879f1d`, and
from the project's own checks on the same layouts (`runs/signoff-1.rst`).
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty unless stated.

| target | limit | corr_part | xcor |
|---|---|---|---|
| core_clk period | 8.333 ns | setup slack +0.775 ns | setup slack +1.934 ns; flat +0.719 ns |
| hold, both modes, slow/typical/fast | >= 0 | +0.131 ns (fast) | +0.083 ns; flat +0.068 ns (fast) |
| hold-fixing cells | < 10% of cell area | 0.1% (21 cells) | 3.8% (340 cells) |
| frame processing (bench_frame_cycles) | <= 600 cycles | 540, workload run | 540, workload run |
| cells (plan) | 18,000 / 10,000 | 18,294 at synthesis (LAGS 10) | 3,592 own cells at synthesis |
| utilization | 54% / 50% flat | 55.7% | 48.8% flat over the L, top region 33.2% |
| partition channels | <= 20 um | | 19.74 um |
| core_clk insertion, skew (flat) | 5.1 ns, 0.7 ns | 2.08 ns inside | 3.18 to 3.58 ns, 0.40 ns |
| sa_clk / sb_clk insertion, skew | 2.7 ns, 0.5 ns | | 1.77 / 1.76 ns, 0.08 / 0.02 ns |
| ring_clk skew | 0.8 ns | | 0.08 ns |
| static IR drop per rail | 1.5% a level | 0.064% | 0.079% |
| TopMetal2 wide-line spacing | 5 um over 50 um | no TopMetal2 | no pair closer |
| DRC, LVS | clean | clean (main rules) | clean (main and extra rules) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## Status

- Both levels are signed off by the sign-off command: each whole run ends
  SIGNOFF PASS, and a clean clone rebuilds both final DEFs byte for byte.
- Two of the project's own checks still miss and stand in `signoff/pending`
  under keys without a colon, so the project is not closed:
  - `reset`: the partition's `drain_data` is unknown after reset, and the
    top's `scan_out[4:0]` is unknown in func mode on the layout netlist.
    Every valid, last, busy and ring output is known.
  - `clock_tree`: the partition's internal core_clk insertion is 2.08 ns
    against its planned 2.0 ns share of the 5.1 ns budget; the flat figure
    meets the budget.
- The partition's DRC leaves out the kit's extra rules, as a release of a
  block over 10,000 cells does; the latch-up pair ran past 40 minutes.
- The alignment buffers' write ports are clocked 0.60 ns (sa_clk) and
  0.94 ns (sb_clk) early rather than the planned 1.1 ns; hold repair covers
  the difference and hold is met at every corner.
- The kit's SRAM fast views are characterized at -55 C, not -40 C, so the
  fast-corner figures that involve a macro are estimates.
- The hand-off views are built by `make xcor-views` into `build/xcor/views/`
  (GDS, abstract LEF, netlist, one Liberty view a corner, the sign-off SDCs,
  and a SPEF from one extraction with the flow platform's rules) and by
  `make corr_part-views` for the partition. The views have not been checked
  against the layout by a tool of their own.
- RTL freeze is declared at commit `db153ba`. From there on an RTL change
  needs a reason from a report, a review or a failing test.

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD and KLayout, Verilator, and the IHP
SG13G2 kit in `$PDK_ROOT`.

    make test        # landing checks: function sign-off, flow to placement,
                     # equivalence, early sign-off, floorplan check
    make             # both levels to GDS, the partition's views, pictures
    make signoff     # whole sign-off of both levels and the own checks

`make test` is what CI runs (`.ci/run`); it ends with one `N passed, M
failed` line. Build results go to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode, and the flow's variants |
| `flow/` | Tcl stage scripts per level, shared procedures in `flow/lib/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool names, options and versions |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
