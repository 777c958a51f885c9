Release 1.1: run number ECO on release 1.0's top
================================================

Release 1.1 adds an 8-bit run number to the top. It is 0 after
``core_rst_n``, counts each START that the core takes, and is read in STATUS
bits 23:16 and in bits 31:24 of header word 1. ID reads ``0x5843_02LL``
(Cuttack-XCOR interface, Registers and Result stream). Release 1.0's RTL,
bench, constraints and flow are frozen, so the change was made as an ECO on
its final top, and the partition was not touched. Release 1.0 has no spare
cells, so this is an all-layer ECO: new cells go into free sites and their
nets are routed on any layer.

Patch
-----

``eco/rtl.patch`` changes three files of ``rtl/`` (22 lines added, 5
removed): a counter in ``xcor_run_ctrl``, its port through ``xcor``, and the
header word in ``xcor_drain``. ``eco/tb.patch`` gives the reference model the
run number and the new ID, and adds the run ``+test=runs`` to the bench (228
lines added, 15 removed). ``make`` applies both to a copy under
``build/xcor_eco1/src``, synthesizes the patched top as release 1.0's was
(3,657 cells against 3,592, 978 flops against 970), and runs the ECO stage.

The changed registers are named in ``flow/xcor/eco1.mk``:
``u_drain.res_data[31:24]``, ``u_ring_core.fetch_data[23:16]`` and
``u_ring_core.fetch_data[9:8]`` (ID bits 9:8 go from 01 to 10). The eight
``u_run_ctrl.run_number`` flops are new. ``flow/xcor/eco1_patch.py`` copies
their fan-in cones from the patched netlist down to nets that release 1.0's
netlist already has with the same structure, looking through buffers::

    eco patch: 42 changed sinks (18 on placed cells, 8 new flops), 175 gates copied, 0 registers removed
    eco patch: 49 gates of the old netlist lose every load, 0 of them buffers
    eco patch: 183 new nets, 128 nets of the start layout read

The sign-off equivalence check proves the ECO's netlist equal to the patched
synthesis, so the list of changed registers was complete.

ECO stage
---------

``flow/xcor/eco1.tcl`` reads release 1.0's final database (``make`` copies
``build/xcor/final.odb`` as ``build/xcor_eco1/start.odb``) and, in order:

- creates the 175 gates and the 8 flops (as scan flops) and reconnects the 18
  data inputs;
- removes the 64 cells left without a load: the 49 gates that the patch
  predicted, 12 buffers and 3 delay cells of the layout's repairs on them;
- places each new cell at the mean of its neighbours, puts each flop beside
  the nearest ``core_clk`` leaf buffer with room (two new flops a leaf at
  most) and joins it to that leaf net, its reset to the nearest run control
  flop's reset net, and its scan input just ahead of the nearest flop of the
  ``core_clk`` chain;
- legalizes with every start cell locked, and repairs slew, load, setup and
  hold with the start cells held as they are;
- removes the old wires of every net whose pins changed, routes them again,
  repairs antennas, fills, and repeats the repair once on extracted wires.

The repair on placement estimates added 16 buffers. Once routed, one load
came within the 11% margin of its limit, and the round on extracted wires
buffered it (2 buffers). The antenna repair bridged two nets with jumpers and
added no diode.

Results
-------

The figures come from run release-1.1: ``make signoff`` from a clean
checkout of commit ``71da7e2`` into an empty build folder. It rebuilt release
1.0 at both levels and then the ECO, and all three configurations ended
SIGNOFF PASS with their records compared::

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xcor_eco1: 32 passed; not applicable: rebuilt, faults

The goals in ``signoff/xcor_eco1.toml`` were set from the patch's synthesis.
The frozen and goals checks of xcor_eco1::

    PASS  frozen       7 of 7 items passed, 83 s
            note: placement: frozen.except allows 64 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  goals        6 of 6 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - ECO figure
     - goal
     - measured
   * - cells added
     - at most 229
     - 201 (175 gates, 8 flops, 18 buffers)
   * - cells removed
     - at most 90
     - 64 (49 gates, 12 buffers, 3 delay cells)
   * - cells resized
     - 
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 686
     - 654
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - kept
     - kept, but for the 64 removed cells and the 8 new flops

The stage's own comparison of wires before and after counts 593 rerouted
nets against sign-off's 654. We traced the difference afterwards with
``scripts/compare_route_nets.py``, which compares the NETS sections of the
start and final DEFs of run release-1.1 net by net (pins, wire text, and the
wire's elements in any order) and reads the stage's list of rerouted nets
from its log:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - the stage
     - sign-off
   * - added by the patch or by repair (``eco1_net_0``, ``net3470``)
     - 201
     - 201
     - 201
   * - pins changed, rerouted (``_0015_``, ``clknet_leaf_48__0218_``)
     - 190
     - 190
     - 190
   * - same pins, rerouted by the router around a changed net (``_0009_``)
     - 199
     - 199
     - 199
   * - same shapes, written in another order (``_1486_``, ``net2504``)
     - 3
     - 3
     - 0
   * - removed with the dead cones (``_0459_``, ``_0554_``)
     - 64
     - 0
     - 64
   * - total
     - 657
     - 593
     - 654

The stage counts every net of the final layout whose wire text differs from
the start, and new nets, so it cannot see a net that the patch removed, and
it counts the three nets whose elements only changed order. The stage's 593
names match the first four rows exactly. Sign-off's reports give only its
figure, not its nets, so its column is inferred: leaving out the reordered
nets and adding the removed ones is the only combination of these classes
that gives 654. The supply nets' wiring is unchanged, and no net was renamed
(no added net has a removed net's pins).

Release 1.0's top against release 1.1's, both from run release-1.1 (slack in
ns, worst over each mode's endpoints; fast-corner figures through a macro are
estimates, since the kit's SRAM fast views are at -55 C):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, slow / typical / fast
     - +1.705 / +2.990 / +3.717
     - +1.640 / +2.948 / +3.670
   * - hold, func, slow / typical / fast
     - +0.210 / +0.122 / +0.070
     - +0.209 / +0.121 / +0.069
   * - setup, shift, slow / typical / fast
     - +3.810 / +6.233 / +7.568
     - +3.702 / +6.167 / +7.530
   * - hold, shift, slow / typical / fast
     - +0.210 / +0.122 / +0.070
     - +0.209 / +0.121 / +0.069
   * - flat timing, setup slow / hold fast
     - +0.595 / +0.058
     - +0.595 / +0.050
   * - hold cells, share of the top's cell area
     - 4.30%
     - 4.21%
   * - placed cells / cell area
     - 6,610 / 113,240 um2
     - 6,747 / 114,855 um2
   * - wire length / vias
     - 700,849 um / 50,105
     - 746,770 um / 52,904
   * - worst clock slew / core_clk skew, flat
     - 56 ps / 0.41 ns
     - 76 ps / 0.43 ns
   * - power over the streaming interval (clock)
     - 95.11 mW (2.33 mW)
     - 95.18 mW (2.36 mW)
   * - static IR drop, worst rail
     - 0.076% (0.92 mV)
     - 0.077% (0.92 mV)
   * - flat utilization over the L
     - 49.3% (placed)
     - 49.5% (final, with trees and repairs)
   * - DRC, LVS, antennas
     - clean
     - clean

The wire length grew by 46 mm (6.6%). The 183 nets that the patch creates
take 29.8 mm of it, 163 um a net, since the copied gates sit between loads
and decoders that stay where release 1.0 placed them. The flat hold figure is
the worst over both modes at the fast corner (shift mode in release 1.1).
The project checks passed on the ECO layout::

    12 chains, 0 missed                                   scan shift (chain 4 now 573 flops)
    7 outputs, 0 missed (three times)                     reset (RTL, synthesized, layout)
    31 items, 0 missed / 58 items, 0 missed               clock trees
    13 checks, 0 missed                                   flat timing
    1 layouts, 0 missed                                   TopMetal2 spacing
    11 checks, 0 missed                                   floorplan (49.5% flat)
    162 comparisons, 0 missed                             release 1.1 views
    6 checks, 0 missed                                    abstract
    release 1.1 checks: all 8 passed

Cells, power and bench of both levels, also from run release-1.1 (the
partition is release 1.0's):

.. list-table::
   :header-rows: 1

   * - figure
     - corr_part
     - xcor, release 1.1
   * - cells at synthesis
     - 18,367 (LAGS 10)
     - 3,657 own cells (3,592 in release 1.0)
   * - cells after routing
     - 21,161
     - 6,747 own cells (6,610 in release 1.0)
   * - placed cells, flat
     -
     - 91,391 (4 x 21,161 + 6,747), against the requirements' "about 82,000"
   * - power over the streaming interval
     - 19.0 mW (SRAMs 11.7, clock 1.5, logic 5.7)
     - 95.2 mW with the four partitions (release 1.0: 95.1 mW)
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 28 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 98.4%
     - 100% / 99.0%

Cells at synthesis count every cell of the synthesized netlist (sign-off's
``synth_cells``). Sign-off's size check leaves buffers and ties out, so the
partition's 18,367 cells, of which 859 are buffers and 2 are ties, count as
17,506 against the locked limit of 36,000. The ``cells`` limits of the locked
limits (36,000 and 20,000) are ceilings at twice each level's estimate. The
flat count is 11% over the requirements' estimate. Nothing is padded or cut,
and Cuttack-XCOR plan, Levels, gives the count by unit.

Release 1.0 rebuilt exactly: the top's final DEF of run release-1.1 has the
same digest as that of a second build made into another empty folder, as
have both synthesized netlists and the partition's final DEF. The two top
GDS files differ in 1,548 bytes, the time stamps of their cell records, and
KLayout's layout comparison finds them equal.

Faults on the way
-----------------

- The first patch compared every register's cone between the two netlists
  by structure and found 843 changed sinks, then 768 with buffers looked
  through. Synthesis had rebuilt unrelated decoders (the drain's partition
  select, for one) in another but equal form. The changed registers are now
  named, and the equivalence check shows the list complete.
- Scan enable: the flop next in the chain had a full scan enable net. The
  flop now takes the nearest chain flop's net that has room.
- After routing, hold in shift mode missed by 0.045 ns at fast and 0.013 ns
  at typical, on the new chain links, which the repair on placement
  estimates (hold margin 0.01 ns) had passed. The margin before routing is
  now 0.05 ns, and a repair round on extracted wires follows routing.
- The first whole run of xcor_eco1 failed the clock check::

      fail slew/func/typ_1p20V_25C: 208.03 ps (at most 150), u_run_ctrl.run_number[0]$_DFFE_PP0P_/CLK; 8 of 978 pins over

  Six new flops had joined one leaf net about 200 um from its buffer. Each
  flop now sits beside its leaf buffer. With six flops on one leaf the check
  passed, but the worst clock slew rose from 56 to 131 ps, because that leaf
  buffer had been sized for two sinks, so a leaf now takes two new flops at
  most (worst slew 76 ps).
- The same run ran release 1.0's bench on the 1.1 RTL, as the cross-check
  below wanted, and every bench run failed on ID.

Bench cross-check
-----------------

Each bench was built with the simulator as ``tools/sim.mk`` builds it, with
the other release's RTL, and every run was made once (seed 1):

- release 1.0's bench on the 1.1 RTL: all 8 runs end BENCH FAIL, with lines
  such as ``ID: register 0004 reads 5843020a, expected 5843010a``,
  ``ABORT in the drain: malformed header c50a0000 07000002`` and
  ``STATUS 00070000 has reserved bits set``;
- release 1.1's bench on the 1.0 RTL: all 10 runs (the listed 9 and the wrap
  run) end BENCH FAIL, with lines such as
  ``ID: register 0004 reads 5843010a, expected 5843020a`` and
  ``runs: run 1: run number 0 in the header, expected 1``.

The listed bench runs check the run number up to run 17, after each reset
alone, after dropped and ignored STARTs and after an aborted run.

On scratch copies of the patched RTL, a counter that also counts a START
taken while busy failed ``+test=runs`` (``runs: START dropped in run 3:
STATUS 00040101 reads run 4, expected 3``), and a counter that stops at 255
failed the wrap run (``wrap: run 256: run number 255 in the header, expected
0``) while ``+test=runs`` passed.

The wrap from 255 to 0 takes 257 runs, about 21 ms of simulated time and
28 s in the simulator, which the bench's 40 s budget cannot hold beside its
other nine runs (12.2 s). It runs on its own as ``make xcor_eco1-wrap``,
outside sign-off and CI, and passed::

    pass  test=wrap                  28.0 s

CI
--

``.ci/run`` from a clean clone with an empty HOME passed 13 of 13 steps in
22 minutes when it ran release 1.1's mutants (its function step took 513 s),
over the 20-minute aim. Without them it passed 13 of 13 in 15.4 minutes,
the function step of release 1.1 taking 137 s, and its mutants run in
``make signoff`` only.

Not checked
-----------

- Mutants in the counter's upper bits are reached only by the wrap run,
  which the mutant check does not run. No mutant fell in the run number
  logic in this draw.
- The ECO's goals were derived from the patch's synthesis, but written
  after the first trial of the ECO stage.

Release status
--------------

Release 1.1 is commit ``71da7e2``, and run release-1.1 (Results above) is its
release run. In that run the own checks also passed on release 1.0's top
layout, and ``signoff run --release`` then passed on corr_part, xcor and
xcor_eco1. ``signoff/pending`` is empty.

Known weaknesses
----------------

- The patch copies each changed register's cone from the patched netlist and
  reuses release 1.0's gates only where their structure matches. It added
  175 gates where the patched synthesis grew by 65 cells, and the wire length
  grew by 6.6%.
