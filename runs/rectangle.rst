Release 1.4: rectangular derivative
===================================

Release 1.4 (``xcor_rectangle``) lays release 1.1's top out in a rectangle
for a chip whose serializer lies beside the block's east edge, around four
copies of release 1.0's hardened partition. Its configuration is
``signoff/xcor_rectangle.toml`` with the locked ``xcor_rectangle`` limits
(release 1.0's top limits, ``die_area_um2`` at most 6,680,000 um2), its build
folder ``build/xcor_rectangle/`` and its make rules ``flow/xcor/rectangle.mk``.
The floorplan's derivation is in Cuttack-XCOR plan, section Rectangular
derivative, and its review in Cuttack-XCOR design review, section Rectangular
derivative.

.. figure:: ../doc/xcor_rectangle_layout.png

   Final layout of run rectangle-1: the strip down the middle with the B
   buffer, the map and the A buffer, between the partitions' two columns.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - floorplan
     - judged at
     - outcome
   * - A: horizontal strip between two rows of partitions, every partition's
       pins facing a 19.68 um channel between the columns
     - plan review, not laid out
     - rejected. The partition nets leave their Metal3 pins into the channel,
       and the abstract closes Metal3 and Metal5 over the partitions' ends,
       so 102 nets on each side of the strip would share the channel's 82
       vertical tracks (finding D2). Sensor A's pins also fell on the A
       buffer's halo (D1), and 45 input ports had no row within 737 um (D5).
   * - B: vertical strip between two columns, the east column mirrored and
       the south row mirrored about x, SRAMs in a column down the strip
     - placement, global route, sign-off (run rectangle-1)
     - kept. Every partition's pins open into the strip, and only sensor A
       and the result port run along channels.

Floorplan B came from the floorplan log of run rectangle-1:

.. code-block:: text

   outline: die 4298.40 x 1519.56 um (6531677 um2), core 4278.24 x 1496.88 um
   outline: flat area 3201850 um2 (top cells 71422 um2 synthesized), 50.0% of the core
   outline: strip 850.08 um wide from x = 1724.16 um, channels 19.74 um at y = 748.44 um
   srams: B buffer at y = 26.46, map at 400.68, A buffer at 536.76 um, B band 154.45 um, side columns 67.08 um

Run rectangle-1
---------------

Synthesis of release 1.1's patched top at 8.333 ns, with the grade's options,
gave 3,625 cells (71,422 um2). The spares took the grade's cluster. On the
grade's grid of 250 x 300 um only 11 clusters found room in the strip, so the
grid went to 210 x 180 um, which gives 22 clusters (352 gates, 22 flops) and
puts 95% of the top's cells within 123 um of one at placement. The place
stage held all 62 input port buffers on the rows nearest their pins.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS, slow (flow's timer)
     - notes
   * - place
     - 6,386
     - +0.847 ns
     - floorplan check 12 of 12 (below)
   * - cts
     - 6,805
     - +1.496 ns
     - hold +0.080 ns at fast, 2,230 um2 of hold repair
   * - route
     - 7,244
     - +1.349 ns
     - global route overflow 0 after rip-up (2,091 tracks on the first
       routes), 0 DRC, 0 antenna violations
   * - eco
     - 7,244
     - +1.697 ns
     - nothing to repair
   * - final
     - 7,244
     - +1.697 ns
     - hold +0.082 ns at fast

The floorplan check on the placed DEF:

.. code-block:: text

   utilization  ok    50.0% flat over the core of 6.404 mm2 (target 50% +- 1.0); strip 36.2% of 1.272 mm2; top cells 109555 um2, SRAMs 350789 um2, 4 partitions of 685982 um2
   channels     ok    west 19.74 um, east 19.74 um (limit 20), strip 850.08 um from x = 1724.16 to 2574.24 um, group aligned
   spares       ok    506 spare cells in 22 clusters, 0 outside the strip
   tracks-chan  ok    west channel 32 nets on 66 usable tracks at x = 867.1 um, east channel 35 nets on 66 usable tracks at x = 3431.3 um
   tracks-strip ok    15 cuts, worst at y = 561.3 um: 225 nets on 466 usable tracks (Metal2 341, Metal4 325 free, 70% usable)
   12 checks, 0 missed

Sign-off of the final layout (``signoff run signoff/xcor_rectangle.toml
--record``) passed every check, with drc in 384 s:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 43 s
   PASS  clocks       19 of 19 items passed, 49 s
   PASS  ir           2 of 2 items passed, 233 s
   PASS  lvs          12 of 12 items passed, 248 s
   PASS  drc          3 of 3 items passed, 384 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS xcor_rectangle: 30 passed; not applicable: frozen, rebuilt, faults, record

Its first whole run, before the row existed, failed only on the record
check ("runs/signoff.csv has no row for xcor_rectangle"), and the run with
``--record`` wrote the 16 figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run rectangle-1
     - release 1.1 (run release-1.1)
   * - outline (die_area_um2)
     - 6,680,000 um2, a rectangle
     - 4,298.40 x 1,519.56 um, 6,531,677 um2
     - the L, 7,476,888 um2 box
   * - flat utilization, placed
     - 50% +- 1 point
     - 50.0% over 6.404 mm2
     - 49.3% over the L's 6.482 mm2
   * - partition channels
     - 20 um
     - 19.74 and 19.74 um
     - 19.74, 4.20 and 4.20 um
   * - setup, slow, both modes
     - >= 0 at 8.333 ns
     - +1.587 ns; flat +0.595 ns
     - +1.640 ns; flat +0.595 ns
   * - hold, slow, typical and fast, both modes
     - >= 0
     - +0.081 ns (fast); flat +0.007 ns (shift, fast)
     - +0.069 ns; flat +0.050 ns
   * - hold-fixing cells
     - < 10% of the top's cell area
     - 3.3% (343 cells, 3,872 um2)
     - 4.2% (403 cells)
   * - ``core_clk`` insertion, skew, flat, slow
     - 5.1 ns, 0.7 ns
     - 2.62 to 2.83 ns, 0.20 ns
     - 3.19 to 3.63 ns, 0.43 ns
   * - ``sa_clk`` / ``sb_clk`` insertion, skew, slow
     - 2.7 ns, 0.5 ns
     - 1.98 to 2.00 / 1.01 to 1.04 ns, 0.02 / 0.03 ns
     - 2.54 to 2.62 / 1.58 to 1.61 ns
   * - ``ring_clk`` skew
     - 0.8 ns
     - 0.02 ns
     - 0.07 ns
   * - static IR drop, worst rail
     - 1.5%
     - 0.067% (VSS)
     - 0.077%
   * - TopMetal2 wide-line spacing
     - 5 um over 50 um
     - no line over 5 um wide (4,802 shapes)
     - no line over 5 um wide
   * - power over the streaming interval
     -
     - 95.0 mW
     - 95.2 mW
   * - bench_frame_cycles
     - 600
     - 540
     - 540
   * - cells after routing
     -
     - 7,244 own cells, 117,981 um2
     - 6,747 own cells

The clock figures are from ``make check-clock-tree-rectangle`` and the flat
ones from ``make check-flat-timing-rectangle``, on the layout of run
rectangle-1 and its sign-off run. Every own check of ``make
checks-rectangle`` passed: scan shift through all eight chains, reset, clock
trees, flat timing, TopMetal2 spacing, floorplan and its self-test, views,
and the rectangular abstract and its self-test.

Release run
-----------

Run release-1.4 was ``make signoff`` from a clean checkout of commit
``874a40b`` into an empty build folder. It took 49 minutes, rebuilt every
release, and ran the sign-off command on all seven configurations: corr_part,
xcor, xcor_eco1, corr_part_133, xcor_133, xcor_133_eco1 and xcor_rectangle
each ended SIGNOFF PASS with its record compared. The own checks passed on
every release (``checks``, ``checks-eco1``, ``checks-133``,
``checks-133-eco1``, and ``checks-rectangle`` with all ten of its checks). ``signoff run
--release`` then passed on xcor_rectangle. Every level's final DEF repeated
byte for byte, releases 1.0 to 1.3 and run rectangle-1's included, and a
following ``make`` left the committed pictures unchanged. CI (``.ci/run``)
passed its 21 steps in 17.7 minutes from a clean clone of the same commit
with an empty HOME, beside the release run.

Open points and weaknesses
--------------------------

- Flat hold in shift at fast is +0.007 ns, on ``scan_out[4]`` from the last
  spare flop of chain 4. The port's budget counts from the mean arrival of
  ``scan_clk``, which the flat check takes over the partitions' flops as
  well, and sign-off on the top alone gives +0.081 ns. It meets the bar with
  little to spare.
- The B buffer's write port is clocked 0.45 ns before the ``sb_clk`` flops
  at slow, against the plan's 1.1 ns, because ``sb_clk``'s tree is short
  (1.03 ns). Hold repair covers it, and sign-off's hold check passes at every
  corner.
- Some sensor A capture logic stands in the west channel's rows, so the
  channel carries 32 nets at its midpoint where the plan counted 20 (66
  usable tracks).
- The global route's first pass overflowed 2,091 tracks on 1,810 gcell
  edges before rip-up and ended at 0. Where the first pass overflowed was not
  read.
- The IR figure is sign-off's, with every TopMetal2 strap fed. The chip must
  feed the straps at both the west and the east edge. Fed from one edge, the
  plan estimates 2.2%, over the top's share.
- The release 1.1 bench, coverage and mutants that sign-off runs here are
  release 1.1's function on the same sources. The mutants' survivors are
  release 1.1's.
