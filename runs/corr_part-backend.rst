Partition back end, clock tree to sign-off
==========================================

The partition was taken from its placed database (18,294 cells at synthesis,
20,444 after placement, four scan chains) through the clock tree, routing,
fill and GDS, and its abstract and three timing views were written. Each
stage is a make target (``corr_part-cts``, ``corr_part-route``,
``corr_part-final``, ``corr_part-views``) and rebuilds from a clean build
folder in about three minutes.

.. figure:: ../doc/corr_part_layout.png

   The partition's final layout.

Flow settings
-------------

- Timing repair runs at slow and fast together, each corner with the SRAM's
  own view, against the flow constraints. These are the functional ones with
  ``scan_en`` and ``scan_mode`` left free, so that the scan paths get hold
  repair and the shift mode needs no repair of its own.
- Hold is repaired with a margin of 0.1 ns everywhere. It cost 20 cells
  (167 um2, 0.05% of the standard-cell area), so the margin is not limited to
  the SRAM inputs.
- Every input port gets an ``sg13g2_antennanp`` beside its pin, since the top
  sees the partition through an abstract without antenna figures.
- Global route works with capacity cut by 0.5 on Metal2, 0.3 on Metal3 and
  0.15 on Metal4 and Metal5. One gcell edge was one track over, and the
  detailed route ended with no violation after three passes. Antenna repair
  on the global routes found nothing, and the router bridged 15 nets itself.
- Fill is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, placed before the
  detailed route.
- The GDS is merged by KLayout from the final DEF with the kit's cell and SRAM
  layouts. The LEF files and the layer map are named by absolute path, so the
  vias survive wherever the DEF lies.
- Each Liberty view is written in a session with one corner loaded, from a
  constraint file with the clock alone (no driving cell and no derates).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ns)
     - hold (ns)
     - cells
     - utilization
   * - place
     - +0.850
     - not timed
     - 20,444
     - 55.0%
   * - cts
     - +0.600
     - repaired at 0.1 margin
     - 20,990
     - 55.6%
   * - route, extracted
     - +0.716
     - +0.09 (fast)
     - 21,149
     - 55.7%

At the final layout, timed by the flow on extracted wires, both modes meet
setup and hold at slow, typical and fast. The worst hold is +0.09 ns at fast
and +0.17 ns at typical, on ``pair_*`` and ``mem_addr_q`` inputs. Into the
SRAMs hold has +0.50 ns at slow, +0.32 ns at typical and +0.21 ns at fast. The
registers' mean clock latency is 1.94 ns at slow and 0.84 ns at fast, and the
SRAM pins arrive 1.19 to 1.26 ns (slow) and 0.51 to 0.53 ns (fast) before it.
See the SRAM clock record for how the offset is built.

Sign-off
--------

The whole sign-off ran on the final layout in 8.5 minutes. Every check passed
apart from rows of the pending list that no longer applied to the partition,
which were then removed, and ``record``, for which no figures are kept yet.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +0.775 ns (``drain_ready`` to ``u_drain.shift_q[7]``)
   * - hold slack, fast
     - +0.131 ns (``pair_pixel[0]`` to ``in_pixel_q[0]``), the same in shift
   * - hold slack, typical and slow
     - +0.233 ns and +0.410 ns
   * - clock latency and skew, slow
     - 2.007 ns mean, 46 ps skew, 29 ps port skew
   * - clock slew, typical
     - 51.7 ps (limit 150 ps)
   * - router markers, DRC markers
     - 0 and 0 (590 rules)
   * - IR drop
     - 0.064% (0.77 mV), fed at the TopMetal1 pins
   * - power
     - 6.24 mW, 2.48 mW of it in the SRAMs
   * - cell area, utilization
     - 321,840 um2, 55.7%

What went unchecked:

- The kit's extra DRC rules are left out (``[decks] extra_rules = false``),
  as a release of a block over 10,000 cells does. On the first layout all of
  them but the latch-up pair (LU.c, LU.c1) ran clean. That pair was still
  running after 40 minutes and was stopped.
- Density was not checked, and the SRAMs are black boxes to DRC and LVS.
- The first sign-off run was stopped as well. A build of the partition
  started for the top rebuilt the database under it, so its results mixed two
  layouts.
