Partition sizing by LAGS
========================

The sizing parameter ``LAGS`` was set from the first synthesis of
``corr_part`` at the slow corner, with every register kept under its own name
and polarity and the five clock gates of the RTL in place. Scan swap replaces
each flop one for one, so the counts hold with scan flops too.

.. list-table::
   :header-rows: 1

   * - LAGS
     - standard cells
     - flops
     - standard-cell area (um2)
   * - 8
     - 14,634
     - 1,816
     - 213,463
   * - 9
     - 16,732
     - 2,029
     - 241,185
   * - 10
     - 18,294
     - 2,243
     - 265,770

The plan asks for the partition nearest 18,000 cells, so ``LAGS`` is 10. A
record half then holds 9 x 9 bits of history, the 24-bit sum and the 9-bit bin
partial, 114 of its 128 bits.

The top level synthesized to 3,592 cells of its own against the 10,000 of the
plan's estimate. Nothing was added to bring it closer: every function of the
plan is in it, and the estimate simply overstated the capture, issue and ring
logic. The flat utilization and the top region's density follow the measured
figure (see the top floorplan record).
