Cuttack-XCOR integration notes
==============================

Cuttack-XCOR is the pseudo-cross correlator of the readout ASIC. It takes the
pixel buses of sensors A and B, is set up over the register ring, and returns
its results on a 32-bit valid/ready port to the serializer. It is delivered as
one hard block in IHP SG13G2, routed up to TopMetal2. Its outline is an L
whose northeast notch (30% of the width by 40% of the height) holds the
serializer. The bounding box is 2,505.60 x 3,054.24 um and the notch
751.68 x 1,220.94 um, with its west edge at x = 1,753.92 um and its south edge
at y = 1,833.30 um (top floorplan, run floorplan-1).

The behaviour at the ports is specified in Cuttack-XCOR interface. Figures
that the layout has not yet measured are marked as estimates.

Hand-off views
--------------

Every view is to be built by make from a clean checkout. So far the top's
layout stages end in its routed and filled database, from which the GDS is
streamed, and the GDS is the only one of the block's own views with a target.
The partition's views are built as well, since the top's layout and sign-off
read them.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - built by
     - status
   * - GDS
     - the merged layout, the kit's cells, the SRAMs and the partition's GDS
       included
     - ``make build/xcor/final.gds``, also needed by ``make xcor-signoff``
     - built from the last routed top; DRC and LVS clean in the whole
       sign-off (record First whole sign-off of both levels)
   * - LEF
     - the abstract, with pins and obstructions up to TopMetal2 over the
       bounding box; the notch is blocked inside it on every layer
     - ``make xcor-views``, into ``build/xcor/views/``
     - built from the final layout
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C),
       each written in its own session from the clocks alone
     - ``make xcor-views``
     - built from the final layout
   * - netlist
     - Verilog, the top's cells and four instances of ``corr_part``, scan
       inserted
     - ``make xcor-views``
     - built from the final layout
   * - SPEF
     - extracted parasitics of the top, one extraction with the flow
       platform's rules (sign-off extracts each corner afresh)
     - ``make xcor-views``
     - built from the final layout
   * - SDC
     - the ``func`` and ``shift`` modes, with the port budgets below
     - copied by ``make xcor-views`` from ``constraints/``
     - built
   * - partition views
     - ``corr_part`` abstract, GDS and Liberty (slow, typical, fast)
     - ``make corr_part-views``, into ``build/corr_part/views/``
     - built from the routed partition

The kit's SRAM fast views are characterized at 1.32 V and -55 C, not -40 C.
The block's fast Liberty and fast timing therefore combine cells at -40 C with
macros at -55 C. Hold figures that involve the 19 macros at the fast corner
are estimates on that account.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position and layers
   * - west, at the channel between ``u_part0`` and ``u_part1``
     - ``sa_clk``, ``sa_rst_n``, ``sa_data[15:0]``, ``sa_fval``, ``sa_lval``
     - y = 761.88 to 777.84 um, Metal3 and Metal5
   * - south, west of the alignment buffers
     - ``sb_clk``, ``sb_rst_n``, ``sb_data[15:0]``, ``sb_fval``, ``sb_lval``
     - x = 1,742.40 to 1,760.64 um, Metal2 and Metal4
   * - notch, south-facing edge
     - ``res_data[31:0]``, ``res_last``, ``res_valid``, ``res_ready``
     - x = 2,087.04 to 2,152.32 um, Metal2 and Metal4
   * - north, west of the notch
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - x = 1,585.88 to 1,723.64 um, TopMetal1

The result port faces the serializer across the notch's south-facing edge. Its
35 pins lie in one row centred on that edge, at 1.92 um pitch, with the layers
alternating between Metal2 and Metal4. Each pin is 0.2 um wide and 1.0 um long,
centred at y = 1,832.50 um, so it ends 0.3 um short of the notch. Since the
block's die is the L's bounding box, these pins lie inside it rather than on
its boundary. The west-facing edge of the notch carries no pins. From west to
east the order is:

.. list-table::
   :header-rows: 1

   * - pins
     - x of pin centre (um)
     - layer
   * - ``res_valid``
     - 2,087.04
     - Metal2
   * - ``res_ready``
     - 2,088.96
     - Metal4
   * - ``res_last``
     - 2,090.88
     - Metal2
   * - ``res_data[0]`` to ``res_data[31]``
     - 2,092.80 + 1.92 n for ``res_data[n]``, up to 2,152.32
     - Metal4 for even n, Metal2 for odd n

These positions are read from the routed top's DEF and are fixed by its
floorplan. They will also be in the LEF once it is built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - insertion
     - skew
   * - ``core_clk``
     - 120 MHz
     - 5.1 ns at most, matching the serializer's tree
     - 0.7 ns
   * - ``sa_clk``, ``sb_clk``
     - 100 MHz, each forwarded by its sensor
     - 2.7 ns at most
     - 0.5 ns
   * - ``ring_clk``
     - 25 MHz
     - about 2.5 ns (estimate)
     - 0.8 ns
   * - ``scan_clk``
     - 20 MHz, scan shift only
     - level with ``core_clk`` in every domain
     -

The four functional clocks are asynchronous to each other, and the block
synchronizes every crossing itself. The result and ring port budgets count
from the mean clock arrival at the block's port registers. The serializer's
tree must therefore match the block's measured ``core_clk`` insertion, which
is reported with the views. The SRAM clock pins are clocked about 1.1 ns
early at slow by design. This offset is reported beside the skew and is not
part of it.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - reference
   * - ``sa_data``, ``sa_fval``, ``sa_lval`` (and ``sb_*`` alike)
     - ``sa_clk`` (``sb_clk``)
     - 1.0 ns min, 5.0 ns max
     -
     - the forwarded clock at the block's pin
   * - ``res_ready``, ``res_data``, ``res_last``, ``res_valid``
     - ``core_clk``
     - 0 min, 3.0 ns max
     - 0 min, 3.0 ns max
     - mean clock arrival
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 0 min, 18 ns max
     - 0 min, 18 ns max
     - mean clock arrival
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 0 min, 10 ns max
     - 0 min, 10 ns max
     - mean clock arrival

Every port is timed with an sg13g2_buf_4 driver and a 10 fF load. The sensor
window holds at the block's pins, so the chip must route each sensor's data
and forwarded clock from the pads to the block with matched delay. The scan
budgets are the block's own choice, since the requirements give none.

Resets
------

``core_rst_n``, ``sa_rst_n``, ``sb_rst_n`` and ``ring_rst_n`` are active low.
Each is asserted asynchronously and released through a synchronizer in its
own domain. Each must be held low for the minimum length given in Cuttack-XCOR
interface, section Resets, which also says what a reset of one domain alone
does and when its port accepts again. A reset never clears the offset map. In
scan mode the synchronizers are bypassed and the tester drives the resets
directly.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. The SRAMs' array
supply is joined to ``VDD`` inside the block. The supply pins are the block's
TopMetal2 straps. Since no layer lies above TopMetal2, the chip's grid meets
them at the block's edges or continues them. Where a TopMetal2 line wider than
5 um runs beside another for over 50 um, the two must keep 5 um apart (the
kit's TM2.bR), which also holds between the chip's straps and the block's.

The static drop inside the block is at most 3% per rail from its supply pins
to any cell, shared 1.5% to the top's grid and 1.5% to the partitions' grids.
The drop in the chip's grid up to the block's pins is outside that share. The
SRAMs alone draw about 84 mW at typical and 200,000 frames/s (estimate from
the kit's Liberty). The block's total power at the workload comes from
sign-off and replaces that figure.
