Cuttack-XCOR integration notes
==============================

Cuttack-XCOR is the pseudo-cross correlator of the readout ASIC. It takes the
pixel buses of sensors A and B, is set up over the register ring, and returns
its results on a 32-bit valid/ready port to the serializer. It is delivered as
one hard block in IHP SG13G2, routed up to TopMetal2. Its outline is an L
whose northeast notch (30% of the width by 40% of the height) holds the
serializer. The planned bounding box is 2,600 x 3,150 um with a 780 x 1,260 um
notch. Both are estimates and move with the partitions' measured size.

The behaviour at the ports is specified in Cuttack-XCOR interface. The figures
in this note are planned values until the layout measures them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the merged layout, the kit's cells and SRAMs included
   * - LEF
     - the abstract, with pins, obstructions up to TopMetal2 and the L given
       as OVERLAP shapes, so that the notch stays free on every layer
       (planned, to be confirmed with the chip's placer)
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - Verilog, the top's cells and four instances of ``corr_part``, scan
       inserted
   * - SPEF
     - extracted parasitics, maximum RC for slow, minimum RC for fast, and
       typical
   * - SDC
     - the ``func`` and ``shift`` modes, with the port budgets below

The views are to be built by make from a clean checkout, and none has been
built yet.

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
   * - west, at the channel between ``u_part0`` and ``u_part1``
     - ``sa_clk``, ``sa_rst_n``, ``sa_data[15:0]``, ``sa_fval``, ``sa_lval``
   * - south, under the region below the notch
     - ``sb_clk``, ``sb_rst_n``, ``sb_data[15:0]``, ``sb_fval``, ``sb_lval``
   * - notch, inner edges
     - ``res_data[31:0]``, ``res_last``, ``res_valid``, ``res_ready``
   * - north, west of the notch
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``

The result port faces the serializer across the notch. The planned order
along the notch's inner edges, starting at the east end of the south-facing
edge, is ``res_data[31]`` down to ``res_data[0]``, then ``res_last``,
``res_valid`` and ``res_ready`` nearest the inner corner. The exact positions,
pitch and layers are read from the layout and given with the LEF, and the
serializer's owner should take them from there.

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
