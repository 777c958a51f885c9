Release 1.2: 133 MHz grade of release 1.1
==========================================

Release 1.2 is release 1.1's function with ``core_clk`` at 7.5 ns (133.33
MHz), built as two new levels, ``corr_part_133`` and ``xcor_133``, in the
place that release 1.1 takes in the chip. At 600 cycles a frame the core
then processes a frame in 4.5 us, 222,000 frames/s. The RTL, model and bench
are release 1.1's, unchanged. The grade's budgets and spare plan are in
Cuttack-XCOR plan, 133 MHz grade.

``flow/grade133.mk`` synthesizes release 1.0's partition RTL and release
1.1's patched top for 7.5 ns and runs release 1.0's stage scripts on them,
with the grade's constraints (``constraints/*_133_*.sdc``), the released
footprint and the spare cells.

Starting point
--------------

Run grade133-baseline (``make grade133-baseline``) timed release 1.1's
sign-off layouts (``corr_part`` and ``xcor_eco1``) with the grade's func
constraints at the three corners, the partition and the top alone and both
flat (``scripts/time_layout.tcl``)::

    part  slow  worst slack max -0.213 worst slack min 0.296 tns max -4.734
             42 product_q[]$_DFF_P_/Q -> u_acc1.acc_q[]$_SDFF_PP0_/D
             28 product_q[]$_DFF_P_/Q -> u_acc0.acc_q[]$_SDFF_PP0_/D
              4 u_acc0.acc_q[]$_SDFF_PP0_/Q -> u_acc0.acc_q[]$_SDFF_PP0_/D
              1 value_b_q[]$_DFFE_PP_/Q -> product_q[]$_DFF_P_/D
    top   slow  worst slack max 0.661 worst slack min 0.185 tns max 0.000
    flat  slow  worst slack max -0.213 worst slack min 0.185 tns max -18.938

Typical and fast met everywhere (flat +2.144 and +2.814 ns setup, +0.057 ns
hold at fast). All 300 flat failures lie inside the partitions, 75 in each,
in three classes:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints per partition
     - worst, slow
   * - accumulate: ``product_q`` into ``u_acc1.acc_q`` and ``u_acc0.acc_q``,
       the 40-bit add's carry chain
     - 70
     - -0.213 ns
   * - accumulator feedback, ``u_acc0.acc_q`` to itself
     - 4
     - -0.088 ns
   * - multiplier, ``value_b_q`` into ``product_q``
     - 1
     - -0.016 ns
   * - partition input ``drain_ready`` under release 1.0's 5.0 ns budget
       (partition alone only)
     - 11
     - -0.057 ns

The flat worst path is ``product_q[127]`` to ``u_acc1.acc_q[319]`` in every
partition (reported in ``u_part0``), the path that release 1.1 had at
+0.595 ns in ``u_part1``.

Fixes
-----

- **Synthesis for 7.5 ns.** The grade's netlists are synthesized against the
  grade's constraints at high effort (``SYNTH_GRADE_OPTIONS`` in
  ``tools/flow.mk``), which builds the accumulators' adds faster. The
  partition came to 18,089 cells against release 1.0's 18,367, and its
  worst path moved from -0.213 ns on release 1.1's layout to +1.045 ns at
  sign-off. The three partition classes closed with it.
- **Boundary budgets.** The partition's inputs give the top 4.0 ns and its
  outputs 5.0 ns, from the top's share measured on release 1.1's flat timing
  (plan, Partition boundary). ``drain_ready`` meets with the rest.
- **Spare cells.** 20 clusters in the partition and 18 in the top (plan,
  Spare cells).
- **SRAM clock taps at the top.** See below.

No RTL change was needed, and no path is left open.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - corr_part_133
     - xcor_133
   * - grade133-1
     - both levels from the grade's netlists and constraints, spare
       clusters of 20 gates on a 244 x 122 um grid in the partition
     - 28 clusters, 55.6% placed; sign-off timing +1.094 / +0.114 ns
     - sign-off timing +1.027 / +0.083 ns
   * - grade133-2
     - clusters of 16 gates
     - 30 clusters, 55.6% placed, over the floorplan check's 55.5%
     - floorplan check: 140 nets on 121 usable tracks in the lane
   * - grade133-3
     - partition grid 285 x 146 um
     - 20 clusters, 55.4% placed; SIGNOFF FAIL on record alone (no row yet),
       +1.045 / +0.117 ns
     - +0.321 / +0.060 ns; flat ``core_clk`` skew 0.77 ns against 0.7
   * - grade133-4
     - SRAM clock buffers at their taps (top)
     - as run grade133-3; SIGNOFF PASS with ``--record``
     - SIGNOFF PASS with ``--record``, +0.953 / +0.087 ns, flat skew 0.19 ns

Slack is setup at slow / hold at fast, from sign-off. Runs grade133-1 and
grade133-2 ran part of sign-off (timing, frozen, structure, equivalence) on
the first layouts; run grade133-2's floorplan misses are from the floorplan
check. Only run grade133-4's layouts were kept.

SRAM clock taps
~~~~~~~~~~~~~~~

In run grade133-3 the own clock tree check missed on the flat ``core_clk``
skew::

    core_clk func slow MISS insertion 3.04 to 3.80 ns ... skew 0.77 ns (limit 0.7 ns)

The top's own flops arrived at 3.67 to 3.80 ns and the partitions' flops at
3.04 to 3.19 ns. Probing the tree step showed the cause: right after the
tree was built, the top's flops had a mean of 3.29 ns and the partitions'
flops 3.28 ns (placement estimates), and each SRAM clock buffer then moved
the top's flops later, by 0.34, 0.19 and 0.24 ns, to 4.05 ns. The step places
each SRAM clock pin's buffer at the pin and feeds it from the tree net with
the best arrival, and for ``u_buf_a`` ``B_CLK`` and ``u_map`` that was the
trunk of the ``core_clk`` tree (``clknet_9_0_0__0218_``, driven by a
``sg13g2_buf_2``). The wire to the far SRAM then loaded the trunk that every
top flop hangs on. Release 1.0's top has the same step and reaches 0.42 ns
of flat skew.

With ``SRAM_BUFFER_AT_TAP`` set, the grade places the buffer beside the
tap's driver, so that the buffer drives the long wire. The SRAM pins keep
their lead (1.09 to 1.15 ns before the flops at the tree step), the top's
flops stay at a mean of 3.33 ns after the SRAM buffers, and the final layout
reads 3.02 to 3.13 ns for the top's flops and 3.07 to 3.22 ns for the
partitions' (skew 0.19 ns). The top's own timing in the flow went from
+0.128 to +0.884 ns, and hold repair at the tree step added 3,863 um2 where
it had added 4,449.

Results
-------

Run release-1.2 was ``make signoff`` from a clean checkout of commit
``a5959ee`` into an empty build folder (40 minutes), then ``signoff run
--release`` on both grade configurations. It rebuilt releases 1.0 and 1.1 to
their released final DEFs and the grade to the final DEFs of run
grade133-4, byte for byte::

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xcor_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS corr_part_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xcor_133: 32 passed; not applicable: rebuilt, faults
    release 1.1 checks: all 8 passed
    release 1.2 checks: all 8 passed

and with ``--release``::

    PASS  frozen       4 of 4 items passed, 70 s
    SIGNOFF PASS corr_part_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xcor_133: 32 passed; not applicable: rebuilt, faults

The figures below are run release-1.2's; run grade133-4 gave the same:

.. list-table::
   :header-rows: 1

   * - figure
     - corr_part_133
     - xcor_133
   * - sign-off
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
   * - setup, func slow
     - +1.045 ns
     - +0.953 ns; flat +0.814 ns
   * - hold, fast
     - +0.117 ns
     - +0.087 ns; flat +0.071 ns func, +0.034 ns shift
   * - frozen: ports, pins, pin order, outline
     - kept (release 1.0's partition)
     - kept (release 1.1's top)
   * - cells at synthesis / placed
     - 18,089 / 21,522
     - 3,554 / 6,900
   * - spare cells (gates, flops, ties)
     - 460 (320, 20, 120), 5,044 um2
     - 414 (288, 18, 108), 4,540 um2
   * - hold-fixing cells
     - 0.1% (31 cells)
     - 4.2% (351 cells)
   * - utilization
     - 55.4% placed, 56.1% routed
     - 49.6% flat over the L
   * - ``core_clk`` flat insertion, skew
     - 2.02 to 2.10 ns inside, 0.08 ns
     - 3.02 to 3.21 ns, 0.19 ns
   * - power over the streaming interval
     - 18.6 mW
     - 93.4 mW with the four partitions
   * - static IR drop, worst rail
     - 0.075%
     - 0.080%
   * - ``bench_frame_cycles``
     - 541
     - 541
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 28 of 30 / 18 of 20

Power is the workload run with ``+period_ns=7.5``, which sign-off adds from
the grade's design file. The sensors stream at the same 200,000 frames/s as
for release 1.1, so the core idles more of each frame, and the figures stay
near release 1.1's (19.0 and 95.2 mW).

The own checks on the grade's layouts (``make checks-133``) passed: scan
shift through the 4 partition chains (565 to 566 flops, spare flops
included) and the top's 8, reset, clock trees at every corner and mode,
flat timing at 7.5 ns in both modes at three corners, TopMetal2 spacing,
hand-off views (162 comparisons), abstract and floorplan. Every
configuration ended SIGNOFF PASS with its record compared, the own checks of
releases 1.0 and 1.1 passed on their layouts as well, and
``signoff/pending`` is empty. No target of the grade is open.

Open points and weaknesses
--------------------------

- The partition's utilization is 55.4% after placement against the floorplan
  check's ceiling of 55.5%, and the spares take 0.40 points of it. A larger
  spare set would need the check's bound or the outline to move, and the
  outline is the released one.
- The grade's abstract leaves far fewer Metal2 and Metal4 tracks free over
  the partitions' east end. At the worst lane cut (y = 1,809.3 um) the
  floorplan check counts 59 Metal2 and 112 Metal4 tracks free, 157 usable for
  142 nets, where release 1.0 has 159 and 184, 277 usable for 151. Two groups
  of wiring that release 1.0 does not have there close them. The spare
  clusters ``spare_0`` and ``spare_19`` sit at x = 1,654.6 to 1,691.5 um
  (partition coordinates) and bring their tie nets onto Metal2 and their
  flops' scan and clock wires onto Metal4. Seven port input buffers were
  placed 45 to 108 um in from the east edge, where release 1.0 has them west
  of x = 1,600 um or at their pins. The wires are short, but
  ``write_abstract_lef`` grows every shape by 10 pitches (4.8 um) before it
  merges them, so they fuse with the supply via columns into blocks up to
  51 um wide. The check passes. The split and a fix for a later base are in
  Lane tracks over the east end below.
- The top's spare reach is 154 um for 95% of its logic cells but 1,258 um for
  repeaters in the partitions' west channels, where no cluster fits.
- The baseline times func mode only; shift runs on the 50 ns ``scan_clk`` and
  does not depend on ``core_clk``'s period.
- The partition's DRC leaves out the kit's extra rules, as for release 1.0.

Lane tracks over the east end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the floorplan check on the placed tops as ``check-floorplan`` and
``check-floorplan-133`` call it, read-only and with its output in a scratch
folder (``build/try/lane``). It gives the recorded figures::

    xcor, corr_part/views/corr_part.lef
    tracks-lane  ok    12 cuts, worst at y = 1809.3 um: 151 nets on 277 usable tracks (Metal2 159, Metal4 184, TopMetal1 54 free, 70% usable)
    xcor_133, corr_part_133/views/corr_part.lef
    tracks-lane  ok    12 cuts, worst at y = 1809.3 um: 142 nets on 157 usable tracks (Metal2 59, Metal4 112, TopMetal1 54 free, 70% usable)

The 40 Metal2 and 40 Metal4 tracks in the channel stay free in both. Over
the east end (partition x = 1,554.40 to 1,714.08 um, with the partitions at
x = 10.08 um in the top) release 1.0 leaves 119 Metal2 and 144 Metal4 tracks
free and the grade 19 and 72. The partition's pins are on Metal3 and
TopMetal1 only, so every lost track lies under an OBS rectangle. East of
x = 1,554.4 um the grade's abstract holds 202 Metal2 and 121 Metal4
rectangles against release 1.0's 107 and 64.

``write_abstract_lef`` runs with its default bloat factor of 10. On Metal2
and Metal4 it grows every shape by 4.8 um, merges them and shrinks the result
back, so shapes less than 9.6 um apart become one block. The via stacks from
the Metal4 straps down to the rails already merge into full-height Metal2
columns, and wiring near them joins them. The grade's east end holds 244
cells against release 1.0's 101, and 115 of them are spares. Each of
``spare_0`` (y = 75.6 to 83.2 um) and ``spare_19`` (y = 657.7 to 665.3 um)
comes out as a Metal2 block from x = 1,646.65 to 1,698.14 um, made of its tie
nets (``spare_0_lo_0`` to ``spare_0_lo_4`` and their like). Their flops are
stitched into the chains, so the scan input, enable and output wires
(``in_count_b_q[7]``, ``net30``, ``spare_0_16_scan_q``,
``spare_19_16_scan_q``, ``net935``) and the clock of ``spare_19_16``
(``clknet_leaf_22_core_clk``) run along the east end on Metal4. The buffers
``input6``, ``input7``, ``input11``, ``input14``, ``input27``, ``input30``
and ``input31`` stand at x = 1,606 to 1,669 um and y = 196 to 223 um, with
their port nets and outputs around them on Metal2 and Metal4. Release 1.0
placed them at x = 1,440 to 1,597 um, and ``input30`` beside its pin at
1,704 um. Only ``u_part3`` brings that height into the lane, since ``u_part2``
counts above y = 289.8 um. The clusters ``spare_6``, ``spare_12`` and
``spare_18`` (x = 1,569 to 1,606 um) lie over tracks that the SRAMs'
obstructions and other logic close in both releases.

To split the loss we rebuilt the abstract's Metal2 and Metal4 obstructions
from the routed shapes in ``final.def`` (grow, merge, shrink). The rebuild
agrees with both released abstracts on every lane track, and within two
tracks with abstracts written at bloat factors 1, 2 and 5. We then left
groups of nets out and counted which of release 1.0's free tracks come back:

.. list-table::
   :header-rows: 1

   * - nets left out
     - Metal2
     - Metal4
     - partition x (um)
   * - port input buffers' nets
     - 36
     - 38
     - 1,623.8 to 1,645.9 (Metal2), 1,605.6 to 1,686.7 (Metal4)
   * - spare tie nets
     - 24
     - 0
     - 1,654.6 to 1,687.2
   * - spare flops' nets
     - 0
     - 11
     - 1,658.4 to 1,688.6
   * - spare ties and flops' nets together
     - 9
     - 0
     - 1,676.2 to 1,680.0
   * - spares and port buffers together
     - 26
     - 26
     - 1,648.8 to 1,688.6
   * - other nets, or more groups
     - 8
     - 6
     -
   * - closed in the grade
     - 103
     - 81
     -
   * - opened in the grade
     - 3
     - 9
     -

Of the 9 Metal4 tracks that the grade opens, 7 come from the top, which
breaks its own Metal4 straps at x = 1,620.7 and 1,695.7 um between y = 1,645
and 1,831 um, across the cut.

We also wrote the abstract from each partition's ``final.odb`` with only the
bloat factor changed, in read-only sessions of the layout tool with the files
in the scratch folder, and ran the check on them. At factor 10 the step
reproduces both released abstracts byte for byte. TopMetal1 keeps 54 free
tracks, and the corridor its edge, in every case:

.. list-table::
   :header-rows: 1

   * - partition
     - bloat factor
     - Metal2
     - Metal4
     - usable, nets
     - abstract
   * - release 1.0
     - 10 (released)
     - 159
     - 184
     - 277, 151
     - 213 kB
   * - grade
     - 10 (released)
     - 59
     - 112
     - 157, 142
     - 216 kB
   * - grade
     - 2
     - 119
     - 193
     - 256, 142
     - 6.6 MB
   * - grade
     - 1
     - 135
     - 203
     - 274, 142
     - 12.1 MB

A later base of the partition can give the lane its tracks back in these
ways, which can be combined:

- Keep the spare grid out of the east end, east of x = 1,554.4 um. In the
  rebuild, leaving the spare wiring out gives 92 Metal2 and 123 Metal4
  tracks, 188 usable.
- Keep the port input buffers at their pins, for example with a placement
  region along the east edge for the buffers that ``buffer_ports`` adds.
  That gives back 36 Metal2 and 38 Metal4 tracks, and the 26 and 26 shared
  tracks with the spares also out.
- Write the abstract at bloat factor 2. With today's layouts the lane then
  has 256 usable tracks for 142 nets, and release 1.0's would have 333 for
  151. The abstract grows from 4,364 to 152,200 rectangles, and the top's
  router works in the real gaps between the partition's wires, so the top's
  route time and DRC have to be checked with it.
- Put a Metal2 and Metal4 routing blockage, with a placement blockage under
  it, over a band of the east end that the top keeps for the lane. That
  holds the band free whatever the partition places, at the cost of pin
  access there. We did not size it.

All figures come from the layouts in ``build/``, whose abstracts are run
release-1.2's. We rebuilt no layout or view and routed no top with another
abstract, so the rows above are the check's counts, not a routed result.
Leaving nets out removes wires from today's layout, and a partition re-placed
with a spare keep-out or a buffer region will route otherwise. The shapes come
from ``final.def``, and the cell positions read from ``final.odb`` agree with
it. The rebuild and the split were one-off scripts in the scratch folder,
which the repository does not keep. The earlier-stage abstract
``build/corr_part_133/corr_part.lef`` is not in the build folder, so only
the views abstract was compared.
