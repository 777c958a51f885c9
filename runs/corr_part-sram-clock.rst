Early SRAM clock in the partition
=================================

The partition's four ``RM_IHPSG13_1P_256x64`` macros need their clock pins
about 1.1 ns ahead of the registers at slow, so that their long input hold
times are covered without hold cells. The first clock tree was built on the
placed database with the tree builder's defaults for this kit (leaves of eight
pins at most, ``-max_skew 0.2``).

First tree
----------

The tree builder balanced the macro pins with the registers. The registers
arrived at 1.07 to 1.30 ns at slow, and the four ``A_CLK`` pins at 1.25 to
1.26 ns, so the macros had no offset at all. Hold into them failed by up to
0.54 ns at slow before any repair, on the data and address inputs::

    u_mem1.u_macro/A_DIN[16] (RM_IHPSG13_1P_256x64_c2_bm_bist)    2.24    1.70   -0.54 (VIOLATED)
    u_mem3.u_macro/A_DIN[10] (RM_IHPSG13_1P_256x64_c2_bm_bist)    2.25    1.73   -0.52 (VIOLATED)
    u_mem0.u_macro/A_DIN[58] (RM_IHPSG13_1P_256x64_c2_bm_bist)    2.24    1.73   -0.51 (VIOLATED)

Repairing that with hold cells would have meant delay on some 500 macro
inputs. The tree builder ignores a latency set on a pin, so the offset has to
be built by hand.

Fix
---

The macros' clock pins are taken off the clock net before the tree is built,
and the tree then balances the registers and the five clock gates alone.
Afterwards the pins hang on a branch of their own from the clock port: a
trunk of buffers through the middle of the band, a buffer at each macro
column and a leg buffer next to each pin. The east pins are padded until all
four arrive within 20 ps of each other by the placement's estimates (within
70 ps once routed). The register tree is then put behind a short chain of
buffers at the port until its mean latency at slow is 1.1 ns after the
latest macro pin. All these cells are marked dont_touch, so that timing
repair keeps them.

The trunk was first built of ``sg13g2_buf_8`` every 300 um. That put the
macro pins at 0.94 to 0.98 ns and the registers' mean at 2.12 ns, over the
partition's estimated share of 2.0 ns. With ``sg13g2_buf_16`` every 600 um
the pins arrive at 0.68 to 0.75 ns and the registers at 1.94 ns. The branch
and the chain are made of buffers, so the offset scales with the cells at
fast, to 0.51 to 0.53 ns, against the 0.48 ns that fast hold needs.

.. list-table::
   :header-rows: 1

   * - tree
     - register latency, slow (ns)
     - SRAM offset, slow (ns)
     - SRAM offset, fast (ns)
     - hold cells
   * - tree builder alone (placement)
     - 1.07 to 1.30
     - none
     - none
     - not repaired
   * - branch of buf_8 every 300 um (routed, extracted)
     - 2.12 mean
     - 1.14 to 1.18
     - 0.50 to 0.52
     - 21 cells, 174 um2 (0.05%)
   * - branch of buf_16 every 600 um (routed, extracted)
     - 1.94 mean (2.01 by sign-off)
     - 1.19 to 1.26
     - 0.51 to 0.53
     - 20 cells, 167 um2 (0.05%)

The register latency grows in steps of one ``sg13g2_buf_2``, so the offset
comes out between 1.1 and 1.3 ns. Sign-off puts the registers' mean latency
at 2.01 ns, just over the partition's estimated share, which the top's tree
must allow for.
