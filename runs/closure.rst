Closure of both levels
======================

Both levels had passed sign-off on the layouts of commit ``5b2114c`` (record
First whole sign-off of both levels), with three rows of our own on the
pending list and the top's outline over the goal that the locked limits gained
at RTL freeze. This record follows the runs that cleared them: closure-1 (the
first layouts of the new outline, in a build of their own), closure-2 (the
layouts of commit ``255d890``, on which both levels were recorded) and the
release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - before (signoff-1 layouts, commit 5b2114c)
     - after (closure-2 layouts, commit 255d890)
   * - outline goal, top
     - 7,652,700 um2 against at most 7,590,000 (0.8% over)
     - 7,476,888 um2
   * - outline goal, partition
     - 1,263,450 um2 against at most 1,303,000
     - 1,263,448 um2
   * - own reset check
     - 2 outputs unknown after reset (partition ``drain_data``, top
       ``scan_out[4:0]`` in func mode)
     - 0 unknown on RTL, synthesized and layout netlists of both levels
   * - own clock-tree check, partition share
     - 2.08 ns against the 2.0 ns estimate
     - 2.04 to 2.09 ns against the 2.5 ns share re-derived from the built
       trees; flat 3.04 to 3.47 ns, skew 0.43 ns (limits 5.1 and 0.7 ns)
   * - pending rows
     - ``reset``, ``clock_tree``, ``planned_cells``
     - none
   * - floorplan check, lane beside the notch
     - 86 nets on 86 usable tracks; 92 on 86 at the new outline
     - 144 nets on 277 usable tracks
   * - sign-off antenna
     - 0; 1 net at closure-1 (``sa_data[1]``, ratio 219, limit 200)
     - 0
   * - sign-off load limits
     - 0; 1 pin at closure-1 (``u_map.u_macro/A_DOUT[15]``, 64.8 fF, limit
       64 fF, slow)
     - 0
   * - router DRC at the partitions' pins
     - 0; 3 Metal3 spacing faults once the port diodes were in
     - 0
   * - kit DRC, top
     - 0; 14 M3.b and 1 M5.e with the first abstract fix
     - 0
   * - mutants caught, partition all / control
     - 28 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - mutants caught, top all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - power window
     - the whole workload run (partition 6.24 mW)
     - the streaming interval, 97.2 to 219.2 us (partition 19.0 mW)

Outline
-------

The top's L is set by the partitions' column. Its outer margins held only
pins, and two of the three channels between partitions carry no nets. The
margins went from 20.16 and 22.68 um to 10.08 and 11.34 um, and the two quiet
channels from 19.74 to 4.2 um, which gives a die of 2,491.20 x 3,001.32 um.
The flat utilization rose from 48.8% to 49.3% over the L's core. The L's
proportions keep it there, since the top region under the notch is only a
third full (plan, Outline and Utilization). The floorplan check's tolerance is
now 1.0 point at the top and 1.5 at the partition, each with its reason.

At the new outline the check's lane estimate missed (92 nets on 86 usable
tracks), while the routed top of closure-1 carried the nets with room: 39
Metal2 and 52 Metal4 wires crossed the cut at y = 2,109 um, some of them over
the partitions' east ends, where the abstract leaves those layers free. The
check now counts the tracks there that no partition shape blocks from the
notch's south edge to the core's north edge.

Reset and scan outputs
----------------------

The drain's byte shift register gained an asynchronous reset, so
``drain_data`` is 0 from reset on; its flops already had a reset pin, so the
change costs no area. Each scan chain now ends in an AND with ``scan_mode``,
which holds the scan outputs low in functional mode. The chain walks of the
floorplan and scan shift checks were taught that AND. The reset check passes
on both levels' RTL, synthesized and layout netlists, and every chain shifts
its pattern through in the scan check (4 chains of 560 and 561 flops in the
partition, 8 of 2,240 to 2,244 and 128 to 565 at the top).

Faults met on the way
---------------------

The top's whole run on closure-1 failed two checks that the flow's own
checks had not seen::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: sa_data[1] on Metal3 at hold3456/A (ratio 219.05, at most 200.00)
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_map.u_macro/A_DOUT[15] 64.8 fF (at most 64)

Sign-off counts no diffusion at a port, so every input of the top now gets a
diode beside its pin. Sign-off also takes the slow corner's wires at 1.12
times the nominal extraction, so the ECO stage counts a pin within 11% of its
slew or capacitance limit as a violation. On closure-2 it added one buffer
there and rerouted three nets.

With the port diodes, the router left three Metal3 spacing faults at the
partitions' pins that no round removed. The partition's own wire met each
pin with a stub that the abstract shows as an obstruction. Opening the
abstract around the pins let the top's wire close a notch with that stub,
and the kit's deck found it::

    FAIL  drc          fail rule/M3.b: 14 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (1723.80, 234.14) in xcor, ...
                       fail rule/M5.e: 1 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than 0.195 um ...' at (1706.58, 1931.37) in xcor

The opening was taken out again. The partition's pins now reach 2 um into
the block, so the top lands a spacing away from the stub. The M5.e marker
lay beside one of the partition's 2 um Metal5 straps, which the abstract
gives at its own width, so obstructions wider than 0.39 um on Metal2 to
Metal5 now grow by the wide-line spacing. On closure-2 the top routed with no
fault, and both levels' kit DRC and LVS passed.

Sign-off runs on closure-2
--------------------------

Both levels passed every check but ``record``, whose figures had moved
(streaming power, the die, the drain register's reset endpoints)::

    FAIL  record       fail power_mw: 19.003, recorded as 6.2423 (within 0.125)
                       fail excepted_endpoints: 154, recorded as 42 (within 0.02)

The recording runs (``signoff run --record``) then gave::

    SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, faults, record

Release run
-----------

A last fault showed on the closure-2 GDS: the row under the notch's south
edge still ran up to the notch, and the NWell of its last cell covered
0.24 x 0.39 um of the notch at its southwest corner. That row now ends two
sites short as well, and the release GDS has no NWell in the notch (the
nearest lies 0.72 um inside its west edge and 5.52 um under its south edge).
The change moved the top's cell area by 2.6% and its wire length by 3.4%,
past the record's 2%, so the top was recorded again on that layout.

The release run is ``make signoff`` from a clean checkout of commit
``dbcdf46`` into an empty build folder, followed by ``signoff run --release``
on both levels and the self-tests of the own checks. The rebuilt partition's
final DEF is byte for byte the closure-2 one. ``make signoff`` took 11
minutes and gave::

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, rebuilt, faults

and ``signoff run --release``::

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed on the release layouts::

    4 chains, 0 missed / 12 chains, 0 missed              scan shift
    4 outputs, 0 missed / 7 outputs, 0 missed             reset (RTL, synthesized and layout netlists)
    31 items, 0 missed / 58 items, 0 missed               clock trees
    core_clk func slow  ok  insertion 3.18 to 3.59 ns, mean 3.29, skew 0.41 ns over 9537 flops
    setup func slow ok WNS 0.595 ns / hold func fast ok WNS 0.058 ns   flat timing
    1 layouts, 0 missed                                   TopMetal2 spacing
    162 comparisons, 0 missed                             hand-off views
    6 checks, 0 missed                                    abstract
    11 checks, 0 missed                                   floorplan, top (49.3% flat)

and each check's self-test, the floorplan check's and the ECO stage's, failed
on its bad inputs as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - corr_part
     - xcor
   * - setup slack, slow
     - +0.897 ns
     - +1.705 ns (flat +0.595 ns)
   * - hold slack, worst corner and mode
     - +0.135 ns
     - +0.070 ns (flat +0.058 ns)
   * - hold cells
     - 0.03%
     - 4.3%
   * - cells at synthesis / routed
     - 18,367 / 21,161
     - 3,592 / 6,610 own
   * - die
     - 1,263,448 um2
     - 7,476,888 um2
   * - power over the streaming interval
     - 19.0 mW
     - 95.1 mW
   * - static IR drop, worst rail
     - 0.064%
     - 0.076%
   * - DRC, LVS
     - clean (main rules)
     - clean (main and extra rules)

Not run or not closed
---------------------

- The partition's DRC leaves out the kit's extra rules, as a release of a
  block over 10,000 cells does; the top runs them.
- Nine mutant survivors stay (runs/mutants.rst gives why no port shows them).
- The alignment buffers' write ports are clocked 1.28 ns (sa_clk) and
  0.77 ns (sb_clk) before their domains' flops in the release run, against
  the planned 1.1 ns; hold repair covers the difference and hold is met at
  every corner.
- Fast-corner figures through a macro are estimates, since the kit's SRAM
  fast views are at -55 C.
- The flat cell count (91,254 placed in the release run) is 11% over the
  requirements' estimate of about 82,000.
- Sign-off's SRAM power is about a third below what the counted accesses give
  (runs/power.rst); its IR drop is judged on that lower figure.
