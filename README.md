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

Figures come from commit `8bb3833` for the partition (whole sign-off run,
recorded in `runs/signoff.csv`) and from commit `5b2114c` for the top (its
timing and layout sign-off and the project's clock-tree check); the run
records in `runs/` give the reports. Timing is at the slow corner (1.08 V,
125 C) with 5% derates and the specification's uncertainty unless stated.

| target | limit | corr_part | xcor |
|---|---|---|---|
| core_clk period | 8.333 ns | setup slack +0.775 ns | setup slack +1.93 ns |
| hold, both modes, slow/typical/fast | >= 0 | +0.131 ns (fast) | +0.083 ns (fast) |
| hold-fixing cells | < 10% of cell area | 0.05% (20 cells) | 3.8% (340 cells) |
| frame processing (bench_frame_cycles) | <= 600 cycles | 540, workload run | same bench |
| cells (plan) | 18,000 / 10,000 | 18,294 at synthesis (LAGS 10) | 3,592 own cells at synthesis |
| utilization | 54% / 50% flat | 55.7% | 48.8% flat over the L, top region 33.2% |
| partition channels | <= 20 um | | 19.74 um |
| core_clk insertion, skew (flat) | 5.1 ns, 0.7 ns | 2.01 ns inside | 3.18-3.58 ns, 0.40 ns (own check) |
| sa_clk / sb_clk insertion, skew | 2.7 ns, 0.5 ns | | 1.77 / 1.76 ns, 0.08 / 0.02 ns |
| ring_clk skew | 0.8 ns | | 0.08 ns |
| static IR drop per rail | 1.5% a level | 0.064% | 0.08% (estimate, see below) |
| DRC, LVS | clean | clean | see Status |
| sign-off | SIGNOFF PASS | see Status | see Status |

## Status

- `corr_part`: the whole sign-off run passes every check; the run that first
  showed it ended OPEN only on the missing record, which is now committed.
- `xcor`: routed and merged to GDS; every timing and layout check of the
  sign-off passes. The open items are listed, with their figures, in
  `signoff/pending`; the design is not signed off until a whole run of the
  top says SIGNOFF PASS.
- The top's IR figure feeds the grid over every TopMetal2 pin and takes the
  partitions' power from their Liberty, so it is an estimate.
- Open items of the project's own checks (not keys of the sign-off command)
  are listed in `signoff/pending` under keys without a colon: `reset`,
  `clock_tree`, `flat_timing`.
- The alignment buffers' write ports are clocked 0.60 ns (sa_clk) and
  0.94 ns (sb_clk) early rather than the planned 1.1 ns; hold repair covers
  the difference.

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
