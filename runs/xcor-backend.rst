Top level clock trees and routing
=================================

The top was taken from placement to a routed, filled database twice. The
first runs read interim views of the partition, made from its placed database
with a clock tree built in a scratch session (about 1.05 ns of internal
latency at the slow corner). The last run reads the partition's own views
from its routed database, whose internal latency is 2.1 ns at slow and
0.93 ns at fast.

Clock trees
-----------

The tree builder balances the partitions' clock pins against the top's flops
by the latency in the partition's Liberty, so the pins are driven about 2.3 ns
before the top's flops at slow. In shift it also sees ``scan_clk`` reach the
four clock muxes and delays the legs into the sensor and ring muxes, which
brings those trees level with the core tree without a delay chain of our own.
The SRAM clock pins are kept off the trees while they are built, and each then
gets a buffer fed from the tree net that lands it closest to 1.1 ns before the
mean of its domain's flops.

Arrivals at the slow corner from the last run (estimated wires):

.. list-table::
   :header-rows: 1

   * - clock
     - top flops
     - partition pins
     - SRAM pins
   * - ``core_clk``
     - 3.70 to 3.77 ns
     - 1.39 to 1.43 ns, plus 2.1 ns inside
     - 2.53 to 2.55 ns (1.2 ns early)
   * - ``sa_clk``
     - 1.75 to 1.78 ns
     -
     - 1.16 ns (0.61 ns early)
   * - ``sb_clk``
     - 1.85 to 1.87 ns
     -
     - 0.92 ns (0.94 ns early)
   * - ``ring_clk``
     - 1.79 to 1.81 ns
     -
     -
   * - ``scan_clk`` (shift)
     - 3.67 to 4.10 ns
     - 1.72 to 1.76 ns
     -

The write ports of the alignment buffers get less than the planned 1.1 ns,
because the sensor muxes sit 0.6 to 0.9 ns from their pins and the sensor
trees end only about 1 ns later. Hold repair takes the rest. All hold-fixing
cells together are 4,329 um2 (340 cells), 3.9% of the top's 111,074 um2 of
standard cells.

TopMetal1 corridor
------------------

With the tree's default wide rules, the clock trunks from the north pins took
two or three TopMetal1 tracks each in the corridor over ``u_part3`` and
``u_part2``. The global route then needed TopMetal1 off its tracks::

  [INFO GRT-9038] Overflow: 32 tracks on 30 gcell edges, 30 edges short of tracks.   (-keep_to_tracks)

With the rules removed the same route left one edge short, and the clock
nets are now built with ``-apply_ndr none``.

Port buffer and antennas
------------------------

The interim sign-off run failed one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_sop

Setup repair at placement had removed the input buffer. Repairs now keep
buffers, and the place stage gives any input port that still reaches logic a
buffer of its own.

Diodes from the antenna repair on global routes moved cells beside the
partitions' east edges, and the second global route overflowed by one track
on Metal3 at ``u_part2`` (1728 to 1735 um, y = 2110 um). The repair on global
routes now uses bridges only. Four nets from north ports still broke the rule
after detailed routing (for example ``ring_rst_n``), and these get diodes and
a second detailed route.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - global route
     - router violations
     - setup (ns)
     - hold (ns)
   * - interim
     - placed, scratch tree
     - TopMetal1 off its tracks in the corridor
     - 0
     - +1.68
     - +0.077
   * - last
     - routed partition
     - no overflow
     - 0
     - +1.93
     - +0.083

Slack is from ``signoff run --only timing,layout`` (slow setup, fast hold,
both modes). That run passed every timing and layout check of the top. It
times the partitions by their Liberty views. The project's clock tree check
reads the flat tree from the routed top with the partition's routed database,
and gives 3.18 to 3.58 ns of ``core_clk`` insertion and 0.40 ns of skew over
9,537 flops at slow. The stricter copy of the kit's antenna deck, in which
diodes do not count, found no marker in the merged GDS.
