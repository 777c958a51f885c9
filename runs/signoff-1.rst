First whole sign-off of both levels
===================================

Both levels were run whole by the sign-off command on the layouts of
commit ``5b2114c`` (the flow of that commit rebuilds both final DEFs byte
for byte from a clean clone), the partition first since the top's levels
check reads its run.

Partition
---------

The first whole run read a GDS that had been streamed before the partition's
last rebuild and ended FAIL on mixed files. After the GDS was streamed again
from the final DEF, the run passed every check but ``record``, which had no
row yet::

    SIGNOFF FAIL corr_part (not signed off): 28 passed; failed: record

With the figures recorded in ``runs/signoff.csv`` and the record row gone from
the pending list, the next run gave::

    SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top
---

The first whole run of the top failed only where the pending list still named
checks that now passed (gatesim, drc, lvs, levels)::

    SIGNOFF FAIL xcor (not signed off): 26 passed; failed: gatesim, drc, lvs, levels; open: record

It also showed that ``[decks] extra_rules = false`` has no effect on the top,
whose own cells (6,434) are under 10,000, so the extra rules ran and passed.
The setting and the stale rows were removed, and the recording run gave::

    SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, faults, record

and the next whole run, with the record compared::

    SIGNOFF PASS xcor: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - corr_part
     - xcor
   * - setup slack, slow
     - +0.775 ns
     - +1.934 ns
   * - hold slack, worst corner and mode
     - +0.131 ns
     - +0.083 ns
   * - DRC markers
     - 0 (main rules; extra rules left out above 10,000 cells)
     - 0 (main and extra rules)
   * - power on the workload
     - 6.24 mW
     - 33.39 mW (each partition at its own run's figure)
   * - static IR drop, worst rail
     - 0.064%
     - 0.079%

Own checks
----------

``make checks`` on the same layouts, with the flat timing reading the
sign-off runs' netlists and parasitics:

- scan shift: all 4 partition chains and all 8 top chains shift a pattern
  through in exactly their length (560/561 in a partition, 2,240 to 2,244
  through the partitions, 565, 128, 128 and 149 in the top);
- flat timing: setup and hold met in both modes at slow, typical and fast
  (worst setup +0.719 ns at slow, worst hold +0.068 ns at fast). Its first
  run counted 176 unused SRAM outputs as nets without parasitics; it now
  counts loaded nets only;
- clock trees: flat core_clk insertion 3.18 to 3.58 ns and skew 0.40 ns;
  sensor and ring clocks within their limits; hold cells 0.1% of the
  partition's cell area and 3.8% of the top's. The partition's own core_clk
  insertion (mean 2.08 ns at slow) misses its planned 2.0 ns share;
- TopMetal2 spacing: no pair of wide lines closer than 5 um on either level;
- four-state reset: ``drain_data`` of the partition stays unknown after
  reset (the drain shift register has no reset), and the top's
  ``scan_out[4:0]`` is unknown in func mode on the layout netlist, where
  chains 0 to 4 end on data flops without reset. Every valid, last,
  busy and ring output is known.

The last two misses stand in the pending list.
