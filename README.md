# Cuttack-XCOR

Cuttack-XCOR is the dual-detector pseudo-cross correlator of a split-beam XPCS
readout, built in IHP SG13G2 for 120 MHz. Two photon-counting sensors stream
512-pixel frames into their own alignment buffers. The top level pairs the
frames by number, looks up the matched B pixel in an offset map and issues one
pixel pair per core cycle to four correlator partitions. Each partition owns
128 pixels and accumulates A x B and B x A products over two multi-tau levels
of 10 lags (radix-4 Booth 9x9 multipliers into 40-bit accumulators), with
24-bit per-pixel sums for normalization. Results drain through a 32-bit
valid/ready port between runs, and settings and the map are loaded over a
byte-wide register ring. The partition `corr_part` is hardened once and placed
four times in the L-shaped top `xcor`, and the design holds 19 SRAM macros.
Release 1.1 adds an 8-bit run number as a functional ECO of release 1.0's top.
Release 1.2 is its 133 MHz grade (`core_clk` at 7.5 ns), laid out anew with spares.
Release 1.3 raises the grade's pairing limit to 333 cycles on 17 of those spares.
Release 1.4 (`xcor_rectangle`) puts release 1.1's top in a rectangle for a chip
whose serializer lies beside the block's east edge.

![Layout of the top, releases 1.2 and 1.3](doc/xcor_133_layout.png)

## Releases

| release | commit | content | sign-off configuration, build folder |
|---|---|---|---|
| 1.4 | `874a40b` | release 1.1's function (ID `0x5843_02LL`) at 8.333 ns in a rectangle of 4,298.40 x 1,519.56 um: a strip between two columns of release 1.0's partitions, mirrored so that their pins open into it, result port on the east edge, laid out anew | `signoff/xcor_rectangle.toml`, `build/xcor_rectangle/` |
| 1.3 | `6cdab20` | pairing limit 333 `core_clk` cycles (2.4975 us at 7.5 ns), ID `0x5843_03LL`; a metal-only ECO of release 1.2's top on its spare cells, no cell added, removed or moved, the partitions unchanged | `signoff/xcor_133_eco1.toml`, `build/xcor_133_eco1/` |
| 1.2 | `a5959ee` | 133 MHz grade of release 1.1: `core_clk` at 7.5 ns, both levels laid out anew on release 1.1's outline, pins and pin order, spare cells at both levels, no RTL change | `signoff/corr_part_133.toml`, `signoff/xcor_133.toml`, `build/corr_part_133/`, `build/xcor_133/` |
| 1.1 | `71da7e2` | run number in STATUS bits 23:16 and header word 1 bits 31:24, ID `0x5843_02LL`; an all-layer functional ECO of the top (release 1.0 has no spare cells), the partition unchanged | `signoff/xcor_eco1.toml`, `build/xcor_eco1/` |
| 1.0 | `dbcdf46` | first release | `signoff/corr_part.toml`, `signoff/xcor.toml`, `build/corr_part/`, `build/xcor/` |
| views | `9010a9f` | hand-off views of releases 1.0 to 1.4 rebuilt from their unchanged layouts: SDCs that stand alone with the netlist and SPEF, and Liberty views of scan shift beside those of func mode | each release's own, its views in `build/RELEASE/views/` |

Release 1.0 stays buildable from this repository. Its `rtl/`, `tb/` and
constraints are frozen, the stage scripts take its path whenever the grade's
variables are unset, and `make` rebuilds both levels' final DEFs byte for
byte. Releases 1.1 and 1.3 are patches (`eco/` and `eco/grade133_eco1/`) that
make applies to a copy of the sources in the release's build folder, and
their ECO stages start from the final top of release 1.0 and of release 1.2.
Release 1.2 runs release 1.0's stage scripts on the grade's netlists and
constraints through `flow/grade133.mk`. Release 1.4 synthesizes release
1.1's patched top anew and lays it out through `flow/xcor/rectangle.mk`,
with its own floorplan and grid and release 1.0's later stage scripts, on
release 1.0's partition views. Each release's record describes its flow.

## Targets and results

Each release's figures come from its release run, which was `make signoff`
from a clean checkout of the release's commit into an empty build folder,
followed by `signoff run --release`. The corr_part and release 1.1 columns
are from run release-1.1, release 1.2's from run release-1.2 and release
1.3's from run release-1.3. Release 1.4's come from run release-1.4, whose
final DEFs repeated those of run rectangle-1 byte for byte (record
`runs/rectangle.rst`).
Timing is at the slow corner (1.08 V, 125 C)
with 5% derates and the specification's uncertainty unless stated. "Flat"
figures come from the project's own check across the hierarchy.

| target | limit | corr_part | xcor, release 1.1 | release 1.2: corr_part_133 / xcor_133 | release 1.3: xcor_133_eco1 | release 1.4: xcor_rectangle |
|---|---|---|---|---|---|---|
| core_clk period, setup | 8.333 ns (grade 7.5 ns) | +0.897 ns | +1.640 ns; flat +0.595 ns | +1.045 / +0.953 ns; flat +0.814 ns | +0.957 ns; flat +0.814 ns | +1.587 ns; flat +0.595 ns |
| hold, both modes, slow/typical/fast | >= 0 | +0.135 ns (fast) | +0.069 ns; flat +0.050 ns (fast) | +0.117 / +0.087 ns (fast); flat +0.034 ns (shift, fast) | +0.087 ns (fast); flat +0.035 ns (shift, fast) | +0.081 ns (fast); flat +0.007 ns (shift, fast) |
| hold-fixing cells | < 10% of cell area | 0.03% (13 cells) | 4.2% (403 cells) | 0.1% (31 cells) / 4.2% (351 cells) | release 1.2's (no cell added) | 3.3% (343 cells) |
| frame processing (bench_frame_cycles) | <= 600 cycles | 540 | 540 | 541, at 7.5 ns | 541, at 7.5 ns | 540 |
| outline (die_area_um2) | <= 1,303,000 / 7,590,000 um2 (rectangle 6,680,000) | 1,263,448 um2 | 7,476,888 um2 (L's box) | the same, kept from the releases | release 1.2's | 6,531,677 um2, a rectangle (limit 6,680,000) |
| utilization | 54% / 50% flat | 55.0% placed, 55.7% routed | 49.5% flat over the L, final | 55.4% placed, 56.1% routed / 49.6% flat, placed | release 1.2's placement | 50.0% flat over the rectangle, placed |
| partition channels | <= 20 um | | 19.74, 4.20 and 4.20 um | the same | the same | 19.74 and 19.74 um |
| core_clk insertion, skew (flat) | 5.1 ns, 0.7 ns | 2.04 to 2.09 ns inside, 0.05 ns | 3.19 to 3.63 ns, 0.43 ns | 2.02 to 2.10 ns inside, 0.08 ns / 3.02 to 3.21 ns, 0.19 ns | release 1.2's tree: 3.02 to 3.21 ns, 0.19 ns | 2.62 to 2.83 ns, 0.20 ns |
| sa_clk / sb_clk insertion, skew | 2.7 ns, 0.5 ns | | 2.54 to 2.62 / 1.58 to 1.61 ns, 0.07 / 0.03 ns | 1.86 to 1.90 / 1.29 to 1.33 ns, 0.04 / 0.04 ns | 1.86 to 1.90 / 1.29 to 1.33 ns, 0.04 / 0.04 ns (release 1.2's tree) | 1.98 to 2.00 / 1.01 to 1.04 ns, 0.02 / 0.03 ns |
| ring_clk skew | 0.8 ns | | 0.07 ns | 0.04 ns | 0.04 ns | 0.02 ns |
| static IR drop, worst rail | 1.5% a level | 0.064% | 0.077% | 0.075% / 0.080% | 0.080% | 0.067% |
| TopMetal2 wide-line spacing | 5 um over 50 um | no TopMetal2 | no line over 5 um wide | no TopMetal2 / no line over 5 um wide | no line over 5 um wide | no line over 5 um wide |
| DRC, LVS | clean | clean (main rules) | clean (main and extra rules) | clean (main rules) / clean (main and extra rules) | clean (main and extra rules) | clean (main and extra rules) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (xcor_eco1; release 1.0's xcor passes too) | SIGNOFF PASS / SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

`bench_frame_cycles` is the time of the workload run's last frame in core
cycles, from the later of the two sensors' `fval` falls to the first result
word on the result port. The workload run streams frames on both sensors at
200,000 frames/s with no overrun. Power is averaged over that streaming
interval, from the first frame's `fval` rise to 512 issue cycles after the
last frame (97.2 to 219.2 us of the run). Cell counts, power, coverage and
the ECO goals are in each release's record.

## Status

- Hand-off views (`9010a9f`): every release's views were rebuilt from its
  unchanged layout, and in run release-views (`make signoff` from a clean
  checkout, 77 minutes) all seven configurations ended SIGNOFF PASS and
  every own check passed on every release. The views check now also
  requires the shift views' scan arcs and times each hand-off SDC alone
  against the sign-off constraints, within 100 ps (worst 50.3 ps, shift at
  slow, since one reference register serves three corners). Every final DEF
  and every top view repeated byte for byte. Record `runs/views.rst`.
- Release 1.4 (`874a40b`): all seven configurations SIGNOFF PASS in run
  release-1.4 (`make signoff` from a clean checkout, 49 minutes), and
  `signoff run --release` passed on xcor_rectangle. Its goals are met and
  every own check passed on its layout (scan shift, reset, clock trees, flat
  timing, TopMetal2 spacing, floorplan, views and the rectangular abstract,
  with their self-tests). Every release's final DEF repeated byte for byte.
  No target is open and `signoff/pending` is empty. Flat hold in shift at
  fast is +0.007 ns. Record `runs/rectangle.rst`.
- Release 1.3 (`6cdab20`): all six configurations SIGNOFF PASS in run
  release-1.3. Record `runs/grade133_eco1.rst`.
- Release 1.2 (`a5959ee`): all five configurations SIGNOFF PASS in run
  release-1.2. Record `runs/grade133.rst`.
- Release 1.1 (`71da7e2`): corr_part, xcor and xcor_eco1 SIGNOFF PASS in run
  release-1.1. Record `runs/eco1.rst`.
- Release 1.0 (`dbcdf46`): corr_part and xcor SIGNOFF PASS in run release-1.0
  and in every later release run. Record `runs/closure.rst`.

Known weaknesses of release 1.0 that hold for every release are listed below.
The weaknesses of each later release are in its record.

- Nine mutant survivors stay from release 1.0 (`runs/mutants.rst`). The
  mutant check runs the listed bench runs only.
- Sign-off's SRAM power is about a third below what the counted accesses give
  (a partition about 24.9 mW, the block about 123 mW, estimates in
  `runs/power.rst`). The static IR drop stays below 0.11% a level on that
  bound.
- The flat cell count is 11% over the requirements' estimate (91,391 placed
  cells against about 82,000 in run release-1.1).
- Fast-corner figures through a macro are estimates, because the kit's SRAM
  fast views are at -55 C.
- The equivalence check runs with its control rule off, so glitches and
  crossings are left to the crossing checks.
- `bench_frame_cycles` is measured on the workload run's last frame only.
- The alignment buffers' write ports are clocked 1.28 ns (sa_clk) and 0.77 ns
  (sb_clk) before their flops, not the planned 1.1 ns. Hold repair covers it.
- The partition's DRC (corr_part and corr_part_133) leaves out the kit's extra
  rules, as sign-off does for a release of a block over 10,000 cells. The top
  runs them and passes.

## Using the repository

The tools the project needs are the installed `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD and KLayout, Verilator, and the IHP
SG13G2 kit in `$PDK_ROOT`.

    make test               # landing checks: function sign-off of every release,
                            # flow to placement, equivalence, early sign-off,
                            # floorplan check
    make                    # releases 1.0 to 1.4 to GDS, every hand-off view,
                            # pictures
    make signoff            # whole sign-off of corr_part, xcor, xcor_eco1,
                            # corr_part_133, xcor_133, xcor_133_eco1 and
                            # xcor_rectangle, and the own checks on every
                            # release
    make record             # whole runs that write runs/signoff.csv anew
    make xcor_eco1-wrap     # release 1.1's run number wrap, 257 runs
    make checks-133-eco1    # the own checks on release 1.3's layout
    make checks-rectangle   # the own checks on release 1.4's layout
    make grade133-baseline  # release 1.1's layouts timed at 7.5 ns

`make test` is what CI runs (`.ci/run`), and it ends with one `N passed, M
failed` line. It runs the lock, design, bench and coverage checks of
releases 1.0, 1.1 and 1.3 and the mutants of release 1.0, the lock and
design checks of releases 1.2 and 1.4, the bench's time for each release
with its own bench, and the early sign-off of each level of releases 1.0,
1.2 and 1.4 on its placed layout. Release 1.2's bench is release 1.1's on the same sources, so it is
not run twice. Release 1.3 changes the function, so its bench runs. Release
1.1's mutants took 513 s with its other checks and brought CI to 22 minutes,
over its 20-minute aim, so they run only in `make signoff`, and so do
release 1.3's. With release 1.3's steps, `.ci/run` passed its 18 steps in
18.1 minutes from a clean clone of commit `6cdab20` with an empty HOME,
while run release-1.3 ran beside it. Release 1.3's two steps took 140 s.
Release 1.4 adds three steps: its lock and design check, its early sign-off
on the placed layout and its floorplan check. Its bench and design are
release 1.1's on the same sources, so CI runs release 1.1's bench and
coverage once for both and does not run them again for release 1.4.
With them, `.ci/run` passed its 21 steps in 17.7 minutes from a clean clone
of commit `874a40b` with an empty HOME, while run release-1.4 ran beside it.
Release 1.4's three steps took 24 s. At commit `9010a9f`, which changed
no CI step, `.ci/run` passed its 21 steps in 28.3 minutes beside run
release-views and in 20.6 minutes alone, just over the 20-minute aim with no
step changed (the three bench and coverage steps took 410, 289 and 159 s).
Build results go to `build/`, which is never committed.

The make targets of each release:

| target | builds or runs |
|---|---|
| `xcor_rectangle-final` | release 1.4: synthesis of release 1.1's patched top and the rectangle to GDS, into `build/xcor_rectangle/` (release 1.0's partition views are brought up to date first) |
| `xcor_rectangle-views`, `xcor_rectangle-signoff`, `checks-rectangle` | release 1.4's hand-off views, sign-off and own checks |
| `xcor_133_eco1-final` | release 1.3: the patched copy, its synthesis, the cone and its mapping, and the ECO stage, into `build/xcor_133_eco1/` (release 1.2's build is brought up to date first) |
| `xcor_133_eco1-views`, `xcor_133_eco1-signoff` | release 1.3's hand-off views and sign-off |
| `xcor_133-final` | release 1.2 at both levels, from the partition's synthesis to the top's GDS, into `build/corr_part_133/` and `build/xcor_133/` |
| `xcor_133-views`, `corr_part_133-signoff`, `xcor_133-signoff`, `checks-133` | release 1.2's views, sign-off of each level and own checks |
| `xcor_eco1-final` | release 1.1: the patched copy, its synthesis, the functional patch and the ECO stage, into `build/xcor_eco1/` |
| `xcor_eco1-views`, `xcor_eco1-signoff`, `checks-eco1` | release 1.1's views, sign-off and own checks |
| `corr_part-views`, `xcor-views` | release 1.0's views of each level, into `build/corr_part/views/` and `build/xcor/views/` |
| `check-views`, `check-abstract` | release 1.0's views read back against the routed layout, and its LEF alone (`-eco1`, `-133` and `-133-eco1` for the later releases) |

The flow runs floorplan, pdn, place, cts, route, eco and final at each level.
The eco stage reads the routed database, times both modes at the three
corners on extracted wires, and repairs the setup, hold, slew, load and
fanout misses that remain, rerouting only the nets it touched. On a closed
layout it reports that nothing needed a change.

The hand-off views of every release (GDS, LEF, Liberty at three corners in
func and in shift mode, netlist, SPEF, and an SDC of each mode for the netlist
and SPEF) and the checks that read them back are described in
`doc/integration.rst`, with what each view models and needs, the pin order,
the clock arrival at the result port, the port budgets, resets and scan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `eco/` | release 1.1's RTL, model and bench patches, and its wrap run; release 1.3's patches in `eco/grade133_eco1/` |
| `constraints/` | SDC by level and mode, the flow's variants, and the 133 MHz grade's (`*_133_*`) |
| `flow/` | Tcl stage scripts per level, common procedures in `flow/lib/`, the grade's make rules in `flow/grade133.mk`, release 1.4's in `flow/xcor/rectangle.mk` |
| `scripts/` | the project's own checks, and the timing and net comparisons that the records use |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes, layout pictures |
| `runs/` | run table and records |
| `tools/` | tool names, options and versions |
| `tests/cases/` | inputs that the project's checks are seen to fail on |

