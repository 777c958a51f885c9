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

Figures come from the release run: `make signoff` from a clean checkout of
commit `dbcdf46` (release 1.0) into an empty build folder, then `signoff run
--release` on both levels (record `runs/closure.rst`). Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty
unless stated; "flat" figures come from the project's own check across the
hierarchy.

| target | limit | corr_part | xcor |
|---|---|---|---|
| core_clk period, setup | 8.333 ns | +0.897 ns | +1.705 ns; flat +0.595 ns |
| hold, both modes, slow/typical/fast | >= 0 | +0.135 ns (fast) | +0.070 ns; flat +0.058 ns (fast) |
| hold-fixing cells | < 10% of cell area | 0.03% (13 cells) | 4.3% (406 cells) |
| frame processing (bench_frame_cycles) | <= 600 cycles | 540 | 540 |
| outline (die_area_um2) | <= 1,303,000 / 7,590,000 um2 | 1,263,448 um2 | 7,476,888 um2 (L's box) |
| utilization | 54% / 50% flat | 55.0% placed, 55.7% routed | 49.3% flat over the L, placed |
| partition channels | <= 20 um | | 19.74, 4.20 and 4.20 um |
| core_clk insertion, skew (flat) | 5.1 ns, 0.7 ns | 2.04 to 2.09 ns inside, 0.05 ns | 3.18 to 3.59 ns, 0.41 ns |
| sa_clk / sb_clk insertion, skew | 2.7 ns, 0.5 ns | | 2.53 to 2.61 / 1.56 to 1.59 ns, 0.07 / 0.03 ns |
| ring_clk skew | 0.8 ns | | 0.07 ns |
| static IR drop, worst rail | 1.5% a level | 0.064% | 0.076% |
| TopMetal2 wide-line spacing | 5 um over 50 um | no TopMetal2 | no line over 5 um wide |
| DRC, LVS | clean | clean (main rules) | clean (main and extra rules) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Cells and power, from the same runs:

| figure | corr_part | xcor |
|---|---|---|
| cells at synthesis | 18,367 (LAGS 10) | 3,592 own cells |
| cells after routing | 21,161 | 6,610 own cells |
| placed cells, flat | | 91,254 (4 x 21,161 + 6,610), against the requirements' "about 82,000" |
| power over the streaming interval | 19.0 mW (SRAMs 11.7, clock 1.5, logic 5.7) | 95.1 mW with the four partitions (own SRAMs 10.9, clock 2.3, logic 5.9) |
| mutants caught, all / control | 29 of 30 / 16 of 20 | 28 of 30 / 18 of 20 |
| coverage, lines / branches | 100% / 98.4% | 100% / 99.0% |

`bench_frame_cycles` is the time of the workload run's last frame, in core
cycles, from the later of the two sensors' `fval` falls to the first result
word on the result port. The workload run streams frames on both sensors at
200,000 frames/s with no overrun, and power is averaged over that streaming
interval (from the first frame's `fval` rise to 512 issue cycles after the
last frame, 97.2 to 219.2 us of the run). The cell count is 11% over the
requirements' estimate; the plan's Levels section gives the count by unit, and
nothing is padded or cut. The `cells` figure of the locked limits (36,000 and
20,000) is a ceiling at twice each level's estimate.

## Status

- Release 1.0 is commit `dbcdf46`. From a clean checkout of it,
  `make signoff` rebuilt both levels to GDS, ran the sign-off command on each
  and ran the project's own checks: both levels end SIGNOFF PASS with the
  record compared, and every own check passes (scan shift, reset, clock
  trees, flat timing, TopMetal2 spacing, hand-off views, abstract).
  `signoff run --release` passes on both levels. `signoff/pending` is empty.
- Closed since the first whole sign-off: the outline goals of both levels,
  the reset check (the drain's byte register now has a reset, and each scan
  output is gated by `scan_mode`), the partition's clock share (re-derived
  from the built trees, with the flat figure as the limit), power at
  sustained traffic, the ECO stage at both levels, the L-shaped abstract and
  GDS boundary, and the views check. The run records are
  `runs/closure.rst`, `runs/power.rst` and `runs/mutants.rst`.
- RTL freeze was declared at commit `db153ba`. One RTL change followed, the
  drain register's reset, for the reset check's miss.
- Open and known weaknesses:
  - The partition's DRC leaves out the kit's extra rules, as the sign-off
    command does for a release of a block over 10,000 cells; the top runs
    them and passes.
  - Nine mutant survivors stay (one of the partition's 30 drawn over all
    modules and four of its 20 in control logic, two and two at the top);
    `runs/mutants.rst` gives for each why no port shows it.
  - Sign-off's SRAM power is about a third below what the counted accesses
    give, because its power analysis weights the SRAMs' enable states as
    independent; with the counted accesses a partition draws about 24.9 mW
    and the block about 123 mW (estimates, `runs/power.rst`). The static IR
    drop stays below 0.11% a level on that bound.
  - The flat cell count is 11% over the requirements' estimate.
  - The alignment buffers' write ports are clocked 1.28 ns (sa_clk) and
    0.77 ns (sb_clk) before their flops, not the planned 1.1 ns; hold repair
    covers it.
  - Fast-corner figures through a macro are estimates, since the kit's SRAM
    fast views are at -55 C.
  - The equivalence check runs with its control rule off, so glitches and
    crossings are left to the crossing checks; the top's hand-off SPEF is one
    nominal extraction, and the views check compares the views with the
    same extraction, so it catches a stale or wrong view, not extraction
    error.
  - `bench_frame_cycles` is measured on the workload run's last frame only.

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD and KLayout, Verilator, and the IHP
SG13G2 kit in `$PDK_ROOT`.

    make test        # landing checks: function sign-off, flow to placement,
                     # equivalence, early sign-off, floorplan check
    make             # both levels to GDS, every hand-off view, pictures
    make signoff     # whole sign-off of both levels and the own checks
    make record      # whole runs that write runs/signoff.csv anew

`make test` is what CI runs (`.ci/run`); it ends with one `N passed, M
failed` line. Build results go to `build/`, which is never committed.

The flow runs floorplan, pdn, place, cts, route, eco and final at each level.
The ECO stage reads the routed database, times both modes at the three
corners on extracted wires, and repairs setup, hold, slew, load and fanout
that remain, rerouting only the nets it touched; on a closed layout it reports
that nothing needed a change.

## Hand-off views

`make corr_part-views` and `make xcor-views` write each level's views into
`build/corr_part/views/` and `build/xcor/views/` from the final layout.

| view | file | corner and extraction |
|---|---|---|
| GDS | `xcor.gds` | the merged layout, the partitions' and SRAMs' GDS included; the boundary is the L |
| LEF | `xcor.lef` | abstract of the L (an OVERLAP polygon), obstructions over the L alone, the notch free on every layer |
| Liberty | `xcor_slow.lib`, `xcor_typ.lib`, `xcor_fast.lib` | slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), each written in a session of its own on the platform's nominal extraction |
| netlist | `xcor.v` | the routed netlist, scan stitched |
| SPEF | `xcor.spef` | one extraction with the platform's nominal rules |
| SDC | `xcor_func.sdc`, `xcor_shift.sdc` | the two modes |

The partition's views, which the top's layout and sign-off read, are its
abstract LEF (pins 2 um long, wide obstructions grown by the kit's wide-line
spacing), its GDS and one Liberty view a corner (slow, typical, fast), each
written in a session of its own on the platform's nominal extraction.

`make check-views` reads the views back and compares ports, pins, arcs and
nets with the routed layout; `make check-abstract` reads the LEF into an empty
database and confirms the L and the free notch. The kit's SRAM fast views are
at -55 C, so fast-corner figures through a macro are estimates. Integration
details (pin order, clock arrival at the result port, budgets, resets, scan)
are in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode, and the flow's variants |
| `flow/` | Tcl stage scripts per level, shared procedures in `flow/lib/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes, layout pictures |
| `runs/` | run table and records |
| `tools/` | tool names, options and versions |
| `tests/cases/` | inputs that the project's checks are seen to fail on |

![Layout of the partition](doc/corr_part_layout.png)
