Cuttack-XCOR integration notes
==============================

Cuttack-XCOR is the pseudo-cross correlator of the readout ASIC. It takes the
pixel buses of sensors A and B, is set up over the register ring, and returns
its results on a 32-bit valid/ready port to the serializer. It is delivered as
one hard block in IHP SG13G2, routed up to TopMetal2. Its outline is an L
whose northeast notch (30% of the width by 40% of the height) holds the
serializer. The bounding box is 2,491.20 x 3,001.32 um and the notch
747.36 x 1,202.04 um, with its west edge at x = 1,743.84 um and its south edge
at y = 1,799.28 um (top floorplan, run release-1.0). The L covers
6,578,532 um2 of the 7,476,888 um2 box.

The behaviour at the ports is specified in Cuttack-XCOR interface. Figures
below are from run release-1.0, the build of both levels from a clean checkout
of commit ``dbcdf46`` (release 1.0) on the outline above. The partition's
layout in that run is the same, byte for byte, as in run closure-2. The top
was laid out again after the row under the notch's south edge was made to end
two sites short of the notch, so its figures moved. Figures that the layout
has not measured are marked as estimates.

Hand-off views
--------------

Every view is built by make from the final layout of the top. Two checks read
the views back. The views check (``make check-views``) compares the LEF, the
six Liberty views, the netlist, the SPEF and both mode SDCs with the routed
DEF and database. It compares ports by name, direction and width, pin shapes
by layer and place, the nets, and each port arc of a Liberty view with the
layout's own timing at that corner and in that mode. It requires setup and
hold arcs on ``scan_in`` and clock-to-output arcs on ``scan_out`` in the shift
views. Each hand-off SDC must be plain SDC, and it is loaded in a session of
its own with nothing but the hand-off netlist and SPEF, the partition's
Liberty view and the kit. There every port's worst setup and hold slack must
match those that the sign-off constraints give on the same netlist and SPEF.
The abstract check (``make check-abstract``) reads the LEF alone into an
empty database and holds it to the layout's notch and supply pins and to the
netlist's ports. Each later release has both checks under its own suffix
(``-eco1``, ``-133``, ``-133-eco1``, ``-rectangle``).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
     - built by
     - status
   * - GDS
     - ``xcor.gds``
     - the merged layout, the kit's cells, the SRAMs and the partition's GDS
       included, with the L drawn as the cell boundary and the notch open
     - ``make build/xcor/final.gds``, copied by ``make xcor-views``
     - Built. DRC and LVS pass at both levels in run release-1.0 (see
       Sign-off).
   * - LEF
     - ``xcor.lef``
     - the abstract, described below
     - ``make xcor-views``, into ``build/xcor/views/``
     - Built. The views check (120 pins, 362 shapes) and the abstract check
       (6 items) pass in run release-1.0.
   * - Liberty, func mode
     - ``xcor_slow.lib``, ``xcor_typ.lib``, ``xcor_fast.lib``
     - slow, typical and fast, each written in its own session from the
       four functional clocks alone, with ``scan_mode`` and ``scan_en`` at 0
     - ``make xcor-views``
     - Built. The views check passes in run views-1, 150 arc
       comparisons within 20 ps or 5%.
   * - Liberty, shift mode
     - ``xcor_shift_slow.lib``, ``xcor_shift_typ.lib``,
       ``xcor_shift_fast.lib``
     - slow, typical and fast, each written in its own session from
       ``scan_clk`` alone, with ``scan_mode`` and ``scan_en`` at 1
     - ``make xcor-views``
     - Built. The views check passes in run views-1, 132 arc
       comparisons within 20 ps or 5%, the scan arcs among them.
   * - netlist
     - ``xcor.v``
     - Verilog, the top's routed cells and four instances of ``corr_part``,
       scan inserted
     - ``make xcor-views``
     - Built. The views check passes on its ports.
   * - SPEF
     - ``xcor.spef``
     - extracted parasitics of the top, one extraction
     - ``make xcor-views``
     - Built. The views check finds a D_NET for each of the 6,566 routed
       nets.
   * - SDC
     - ``xcor_func.sdc``, ``xcor_shift.sdc``
     - the ``func`` and ``shift`` modes of the netlist and SPEF, with the
       port budgets below
     - ``make xcor-views``, from ``constraints/xcor_func.sdc``,
       ``constraints/xcor_shift.sdc`` and the final layout
     - Built. The views check passes in run views-1: plain SDC, and every
       port within 100 ps of the slack that the sign-off constraints give
       (worst 19.1 ps in func and 50.3 ps in shift, both at slow).
   * - partition views
     - 
     - ``corr_part`` abstract (pins 2 um long, wide obstructions grown by the
       kit's wide-line spacing), GDS and one Liberty view a corner (slow,
       typical, fast), each written in its own session on the nominal
       extraction
     - ``make corr_part-views``, into ``build/corr_part/views/``
     - Built from the routed partition and read by the top's layout and
       sign-off.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

Each Liberty view models one mode. ``xcor_slow.lib``, ``_typ`` and ``_fast``
are the func mode, with ``scan_mode`` and ``scan_en`` held at 0. Their arcs
count from ``core_clk``, ``sa_clk``, ``sb_clk`` and ``ring_clk``, and they have
no arc on ``scan_in`` or ``scan_out``. ``xcor_shift_slow.lib``, ``_typ`` and
``_fast`` are the shift mode, with both held at 1. The clock muxes then pass
``scan_clk`` to every domain, so it is their only clock, and every input has
setup and hold arcs and every output a clock-to-output arc against it. A
chip-level timing run of the scan chains in shift loads the shift views, and
every other run the func views. The block's clock trees are inside the arcs of
both, so the chip times them with its own constraints at the block's clock
pins. The block's SDCs are not meant for the Liberty views.

The two SDCs go with the netlist and SPEF, and need nothing else but the
kit's standard-cell and SRAM Liberty of the corner and the partition's
Liberty view of the corner (``build/corr_part/views/``, or
``build/corr_part_133/views/`` for releases 1.2 and 1.3). The session reads
those, then ``xcor.v`` linked as ``xcor``, the SDC and ``xcor.spef``. The SDCs
propagate every clock, spell out every port list and source nothing. Each
budget that counts from the mean clock arrival (the result port and the ring
in func, every port in shift) names its reference with ``-reference_pin``,
the register nearest the mean arrival of that clock at slow, typical and fast
together. Sign-off takes the register nearest the mean at each corner, so a
port's slack with the hand-off SDC differs from its slack with the sign-off
constraints. On the hand-off netlist and SPEF of run views-1 the difference
is at most 20.6 ps in func and 50.3 ps in shift (releases 1.1 and 1.0, both
at slow), and the views check holds it within 100 ps. The constraints in
``constraints/`` that the flow and sign-off read use the sign-off command's
SDC helper and are not handed off.

Sign-off
~~~~~~~~

In run release-1.0 ``make signoff`` built both levels from the clean checkout
and ran the whole sign-off of each. Both levels ended in SIGNOFF PASS. The
partition passed 30 checks, with ``frozen``, ``rebuilt``, ``levels`` and
``faults`` not applicable, and the top passed 31, with ``frozen``, ``rebuilt``
and ``faults`` not applicable. DRC, LVS, timing, IR drop and ``record``
passed at both levels. ``signoff run --release`` was then run on the same
build for each level, each into its own output folder, and again both ended
in SIGNOFF PASS with the same checks passed. In every top run the ``levels``
check read the partition's report from ``make signoff`` as passed.

The project's own checks that ``make signoff`` runs after sign-off also passed
with nothing missed: scan shift, reset, clock trees, flat timing, TopMetal2
spacing, the views check and the abstract check.

.. list-table::
   :header-rows: 1

   * - func mode, worst slack (ns)
     - slow
     - typical
     - fast (estimate)
   * - setup, top with the partitions' Liberty views
     - +1.705
     - +2.990
     - +3.717
   * - hold, top with the partitions' Liberty views
     - +0.210
     - +0.122
     - +0.070
   * - setup, flat with the partitions' netlists
     - +0.595
     - +2.957
     - +3.652
   * - hold, flat with the partitions' netlists
     - +0.186
     - +0.106
     - +0.058

The first two rows are from the top's sign-off in run release-1.0, and the
flat rows from the flat timing check, which times the top's netlist with each
partition's own netlist and parasitics in place. In the top's sign-off the
worst hold path at every corner runs from ``u_cap_b.buffer_mask[0]`` to the
``A_BM[0]`` pin of ``u_buf_b``. The fast figures are estimates because the
SRAM fast views are at -55 C (see Corners and extraction).

The top's DRC and LVS treat ``corr_part`` and the kit's SRAMs as black boxes,
and the partition's own runs check inside it. Density was not checked at
either level, and the kit's extra DRC rules were not run on the partition.

Both faults of run closure-1 are gone. ``sa_data[1]`` broke the antenna rule
on Metal3 there (ratio 219 against 200). Every input port now has a diode
beside its pin, and the antenna check finds no net over the limit.
``u_map.u_macro/A_DOUT[15]`` carried 64.8 fF against its 64 fF limit at slow.
The layout's ECO stage (Cuttack-XCOR plan, section Levels) now repairs every
pin that comes within 11% of its limit, and in run release-1.0 it buffered
``u_map``'s ``A_DOUT[13]``. The electrical check finds no pin over its limit,
and the worst load at slow is 52.1 fF, at ``u_map.u_macro/A_DOUT[12]``.

Corners and extraction
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - cells
     - SRAMs
     - partition
   * - ``xcor_slow.lib``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``corr_part_slow.lib``
   * - ``xcor_typ.lib``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ``corr_part_typ.lib``
   * - ``xcor_fast.lib``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``corr_part_fast.lib``

Each Liberty view comes from its own extraction of the final layout with the
flow platform's rules (``rcx_patterns.rules``), which are nominal. The SPEF is
one more extraction with the same rules and serves every corner. The views
therefore carry nominal wires at every corner, while sign-off extracts afresh
and times slow with max RC and fast with min RC (1.12 and 0.88 times the
rules' capacitance). The views check compares the views with the same
extraction, so it catches a stale or wrong view but not an extraction error.

The kit's SRAM fast views are characterized at 1.32 V and -55 C, not -40 C.
The block's fast Liberty and fast timing therefore combine cells at -40 C with
macros at -55 C, and every fast-corner figure through one of the 19 macros is
an estimate on that account.

Abstract
~~~~~~~~

The LEF's SIZE is the bounding box, 2,491.20 x 3,001.32 um. The L itself is a
polygon on the OVERLAP layer, and the obstructions on every routing layer,
Metal1 to TopMetal2, cover the L alone, so the notch is free for the
serializer. Each of the 35 result pins, which lie inside the box just south of
the notch, has an opening from the pin to the notch on its own layer. The GDS
draws the same L on the kit's cell boundary layer.

The notch's keep-out is the box from (1,743.84, 1,799.28) to
(2,491.20, 3,001.32) um. Inside the block it holds no rows, no cells and no
wires on any layer. The rows beside the notch end two sites (0.96 um) short of
its west edge, the row under its south edge included, since the cells' NWell
reaches 0.24 um past their outline. In the final GDS of run release-1.0 the
block's NWell stays 0.72 um inside the west edge and 5.52 um under the south
edge, and none lies in the keep-out.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position and layers
   * - west, at the channel between ``u_part0`` and ``u_part1``
     - ``sa_clk``, ``sa_rst_n``, ``sa_fval``, ``sa_lval``, ``sa_data[15:0]``
     - y = 750.54 to 766.50 um, Metal3 and Metal5
   * - south, west of the alignment buffers
     - ``sb_clk``, ``sb_rst_n``, ``sb_fval``, ``sb_lval``, ``sb_data[15:0]``
     - x = 1,735.20 to 1,753.44 um, Metal2 and Metal4
   * - notch, south-facing edge
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[31:0]``
     - x = 2,079.84 to 2,145.12 um, Metal2 and Metal4
   * - north, west of the notch
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - x = 1,576.04 to 1,713.80 um, TopMetal1

Positions are pin centres, read from the routed top's DEF, and the LEF holds
the same shapes (views check). The result port faces the serializer across the
notch's south-facing edge. Its 35 pins lie in one row centred on that edge, at
1.92 um pitch, with the layers alternating between Metal2 and Metal4. Each pin
is 0.2 um wide and 1.0 um long, centred at y = 1,798.48 um, so it ends 0.3 um
short of the notch. The west-facing edge of the notch carries no pins. From
west to east the order is:

.. list-table::
   :header-rows: 1

   * - pins
     - x of pin centre (um)
     - layer
   * - ``res_valid``
     - 2,079.84
     - Metal2
   * - ``res_ready``
     - 2,081.76
     - Metal4
   * - ``res_last``
     - 2,083.68
     - Metal2
   * - ``res_data[0]`` to ``res_data[31]``
     - 2,085.60 + 1.92 n for ``res_data[n]``, up to 2,145.12
     - Metal4 for even n, Metal2 for odd n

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
     - no limit
     - 0.8 ns
   * - ``scan_clk``
     - 20 MHz, scan shift only
     - level with ``core_clk`` in every domain
     -

The four functional clocks are asynchronous to each other, and the block
synchronizes every crossing itself. In run release-1.0 the top's ``core_clk``
tree reaches the four partition pins at 1.14 to 1.29 ns at slow, 0.74 to
0.84 ns at typical and 0.51 to 0.57 ns at fast. The flat tree, the partitions'
flops included, reaches its flops at 3.18 to 3.59 ns at slow with 0.41 ns of
skew (Cuttack-XCOR plan, section Built trees). The SRAM clock pins are clocked
early by design, at slow 1.26 to 1.34 ns in the partitions and 1.16 ns at the
top. This offset is reported beside the skew and is not part of it.

Result port clock
~~~~~~~~~~~~~~~~~

The result port's budgets count from the mean ``core_clk`` arrival at the
top's own registers, and the serializer matches its tree to that arrival. The
registers at the port are the 34 flops that drive ``res_valid``, ``res_last``
and ``res_data``, and the 74 flops whose inputs ``res_ready`` reaches (those
34, the drain's word and state registers, and the run control's state).

.. list-table::
   :header-rows: 1

   * - corner
     - mean of the top's ``core_clk`` registers
     - flops driving the outputs
     - flops taking ``res_ready``
   * - slow
     - 3.38 ns
     - 3.36 to 3.37 ns
     - 3.31 to 3.37 ns
   * - typical
     - 2.10 ns
     - 2.09 to 2.10 ns
     - 2.06 to 2.10 ns
   * - fast
     - 1.38 ns
     - 1.38 ns
     - 1.35 to 1.38 ns

Arrivals count from the block's ``core_clk`` pin, midway between early and
late, as the timing run of the release-1.0 sign-off gives them (slow with
max RC, fast with min RC, 5% derates). The port's registers lie within 0.07 ns
of the mean at every corner. Sign-off takes the register nearest the mean at
each corner as the budgets' reference pin, and each release's hand-off SDCs
name one such register for all three corners (Modes and constraints). A
serializer whose registers are clocked later or earlier than the mean moves
the port budgets below by the difference.

Port budgets
------------

Every port is timed with an sg13g2_buf_4 driver and a 10 fF load. The
budgets below are those of the constraints and of the sign-off configuration,
which holds the constraints to them. A budget against the mean arrival counts
from the mean clock arrival at the block's own registers of that clock. The
sensor window holds at the block's pins, so the chip must route each sensor's
data and forwarded clock from the pads to the block with matched delay.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input delay
     - output delay
     - reference
   * - func
     - ``sa_data``, ``sa_fval``, ``sa_lval`` (and ``sb_*`` alike)
     - ``sa_clk`` (``sb_clk``)
     - 1.0 ns min, 5.0 ns max
     -
     - the forwarded clock at the block's pin
   * - func
     - ``res_ready``, and ``res_data``, ``res_last``, ``res_valid``
     - ``core_clk``
     - 0 min, 3.0 ns max
     - 0 min, 3.0 ns max
     - mean arrival
   * - func
     - ``ring_in_*``, and ``ring_out_*``
     - ``ring_clk``
     - 0 min, 18 ns max
     - 0 min, 18 ns max
     - mean arrival
   * - func
     - ``scan_out``
     -
     -
     - 8.333 ns at most from the last flop, without clock latency
     - none
   * - shift
     - ``scan_in``, ``sa_data``, ``sa_fval``, ``sa_lval``, ``sb_*`` alike,
       ``res_ready``, ``ring_in_*``
     - ``scan_clk``
     - 0 min, 10 ns max
     -
     - mean arrival
   * - shift
     - ``scan_out``, ``res_*`` outputs, ``ring_out_*``
     - ``scan_clk``
     -
     - 0 min, 10 ns max
     - mean arrival

In func mode ``scan_in`` is held at 0, and ``scan_out`` is gated by
``scan_mode``, so it stays low. Its bound only keeps each chain's last flop
close to its pin. The scan budgets are the block's own choice, since the
requirements give none.

The resets are asynchronous, so they have no budget. Each is bounded to one
period of its domain's clock in func mode (8.333 ns for ``core_rst_n``, 10 ns
for ``sa_rst_n`` and ``sb_rst_n``, 40 ns for ``ring_rst_n``) and to 10 ns in
shift, without clock latency, and has no hold check. Its release is left to
the synchronizers.

Resets
------

``core_rst_n``, ``sa_rst_n``, ``sb_rst_n`` and ``ring_rst_n`` are active low.
Each is asserted asynchronously and released through a two-flop synchronizer
in its own domain. Each must be held low for at least 200 ns, which covers
five ``ring_clk`` cycles. A sensor clock must run across the release of its
side's reset. A reset never clears the offset map.
These rules are in Cuttack-XCOR interface, sections Resets and Sensor ports,
which also say what a reset of one domain alone does.

The interface fixes no order between the four resets. After power-up we
release them in this order, which avoids dropped packets and a run that ends
at once:

1. ``sa_rst_n`` and ``sb_rst_n``, with both sensor clocks running. What a
   START does while a side is still in reset is in the interface's Resets.
2. ``core_rst_n``. The core accepts a WRITE or FETCH whose byte 0 is sampled
   on the first ``ring_clk`` edge after the release, or later. Until then the
   ring node drops requests as the interface's Register ring says, and bit 0
   of the node status (``core_ready``) shows when it accepts.
3. ``ring_rst_n``. The node accepts a packet whose byte 0 is sampled on the
   third ``ring_clk`` edge after the release, or later.

Then the map and FRAMES are written and the run is started. In scan mode the
synchronizers are bypassed and the tester drives the resets directly.

Scan
----

Scan is full, with eight chains from ``scan_in[n]`` to ``scan_out[n]``. The
tester shifts on ``scan_clk`` with ``scan_mode`` and ``scan_en`` both at 1.
Chains 0 to 3 run through chain n of each partition in series, from
``u_part0`` to ``u_part3``. Chains 4 to 7 hold the top's own flops, one clock
domain a chain.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - content
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 2,240
     - 4 x 560, partition chain 0
   * - 1 to 3
     - ``scan_in[n]``, ``scan_out[n]``
     - 2,244 each
     - 4 x 561, partition chains 1 to 3
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 565
     - the top's ``core_clk`` flops
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 128
     - the ``sa_clk`` flops
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 128
     - the ``sb_clk`` flops
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 149
     - the ``ring_clk`` flops

Lengths are from the chain files of both levels' layouts in run release-1.0,
unchanged from run closure-2, and the floorplan check's walk of the placed top
finds the same for chains 4 to 7. A load of the longest chain takes 112 us at
20 MHz. The scan shift check shifted a pattern through every chain of both
levels' layout netlists in run release-1.0, each coming out after its chain's
length of cycles. The chains' setup, hold and clock-to-output arcs at the
block's pins are in the shift-mode Liberty views (Modes and constraints).

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. The SRAMs' array
supply is joined to ``VDD`` inside the block. The supply pins are the block's
TopMetal2 straps, 4 um wide and running east-west at a pitch of 63.07 um,
each ``VSS`` strap 8 um below its ``VDD`` strap.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps under the notch, full width
     - straps west of the notch, x = 0 to 1,741.84 um
   * - ``VDD``
     - TopMetal2
     - 28, y = 64.54 to 1,771.43 um
     - 19, y = 1,830.50 to 2,969.76 um
   * - ``VSS``
     - TopMetal2
     - 28, y = 56.54 to 1,763.43 um
     - 19, y = 1,822.50 to 2,961.76 um

The y ranges run from the lowest strap's south edge to the highest strap's
north edge, as the LEF gives them. The straps west of the notch stop 2 um
short of its west edge. Since no layer lies above TopMetal2, the chip's grid
meets them at the block's edges or continues them. Where a TopMetal2 line
wider than 5 um runs beside another for over 50 um, the two must keep 5 um
apart (the kit's TM2.bR), which also holds between the chip's straps and the
block's.

The static drop inside the block is at most 3% per rail from its supply pins
to any cell, shared 1.5% to the top's grid and 1.5% to the partitions' grids.
The drop in the chip's grid up to the block's pins is outside that share.
Sign-off's static analysis of run release-1.0, with ideal supplies at each
level's own supply pins, gives:

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - limit
   * - top, from the block's TopMetal2 pins
     - 0.08% (0.92 mV)
     - 0.06% (0.70 mV)
     - 1.5%
   * - partition, from its TopMetal1 pins
     - 0.06% (0.68 mV)
     - 0.06% (0.77 mV)
     - 1.5%

The SRAMs alone draw about 84 mW at typical and 200,000 frames/s (estimate
from the kit's Liberty). Sign-off replaces that figure with 95.1 mW for the
whole block at typical over the workload run's streaming interval, each
partition counted at the 19.0 mW of its own run (run release-1.0). The
activity comes from a run without cell delays, so glitch power is left out.

Release 1.1
-----------

Release 1.1 adds a run number (Cuttack-XCOR interface, Registers, Result
stream and Revisions). It was made as an ECO on release 1.0's routed top, and
the partition is release 1.0's. For the serializer's owner:

- Bits 31:24 of header word 1 carry the number of the run that the stream
  ends, where release 1.0 sent 0. Bits 23:17 stay 0 and bits 16:0 still
  hold the frames completed, so a reader that masks bits 16:0 sees no
  change.
- STATUS bits 23:16 read the run number, and ID reads ``0x5843_02LL``.
- No port, pin, pin shape, pin order, outline, notch keep-out or supply pin
  changed. Sign-off's frozen check holds the ECO layout to release 1.0's on
  all of them, and the views check passes on release 1.1's views in
  ``build/xcor_eco1/views/``.

Figures that moved, from run release-1.1 (both releases built from commit
``71da7e2``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - mean ``core_clk`` arrival at the top's registers, slow / typical / fast
     - 3.38 / 2.10 / 1.38 ns
     - 3.42 / 2.12 / 1.39 ns
   * - result port registers, arrival from the clock tree check, slow
     - 3.47 to 3.48 ns
     - 3.50 to 3.52 ns
   * - port skew, shift mode (sign-off)
     - 0.50 ns
     - 0.48 ns
   * - setup slack, func, slow / hold slack, fast
     - +1.705 / +0.070 ns
     - +1.640 / +0.069 ns
   * - power over the streaming interval
     - 95.1 mW
     - 95.2 mW
   * - static IR drop, worst rail
     - 0.076%
     - 0.077%

The result port's registers moved later by about 0.03 ns with the rest of
the top's ``core_clk`` registers, because the new flops joined leaf nets of
the tree and the router rerouted some clock wires beside the changed nets.
In that check the 34 flops that drive the outputs lie within 0.05 ns of the
mean of the top's ``core_clk`` registers, and sign-off times the port
budgets above against the mean arrival and passes them. The Liberty views of
release 1.1 give the new arcs at each corner.

Release 1.2, 133 MHz grade
--------------------------

Release 1.2 runs release 1.1's function with ``core_clk`` at 7.5 ns
(133.33 MHz). At most 600 cycles a frame then take 4.5 us, so the core keeps
up with 222,000 frames/s where release 1.1 kept up with 200,000. Registers,
result stream, ring and resets behave exactly as in release 1.1, and the
sensor clocks and ring clock keep their periods. The pairing limit stays at
300 ``core_clk`` cycles, which at 7.5 ns tolerates a sensor lead of 2.25 us
at the end of each frame, where release 1.1 tolerates 2.5 us. A chip that
puts release 1.2 in release 1.1's place therefore ends runs with PAIRING on
leads between 2.25 and 2.5 us that release 1.1 completes. Release 1.3
restores the 2.5 us. The grade is a new layout
of both levels, ``xcor_133`` around four ``corr_part_133``, and takes release
1.1's place in the chip:

- The LEF footprint is release 1.1's: outline, notch, ports, pin shapes and
  pin order are the same, and sign-off's frozen check holds the grade's final
  top to release 1.1's on each of them. The chip's floorplan and the
  serializer's pin order stay valid.
- The grade has its own Liberty views for 7.5 ns, one a corner in each mode
  (``build/xcor_133/views/xcor_slow.lib``, ``_typ``, ``_fast`` and
  ``xcor_shift_slow.lib``, ``_typ``, ``_fast``), its own netlist, SPEF and
  GDS, and its own func constraints, ``xcor_func.sdc`` with ``core_clk`` at
  7.5 ns and its bounds on resets and crossings at one such period, written
  from ``constraints/xcor_133_func.sdc``. The shift mode is release 1.0's. The
  port budgets of the result and ring ports are the specification's, as for
  release 1.1. The views keep release 1.0's file names, and the grade's
  partition views are in ``build/corr_part_133/views/``.
- Both levels carry spare cells for a later metal-only change: clusters of 16
  gates and a scan flop named ``spare_N_M``, with their tie cells
  ``spare_N_tie_*`` (Cuttack-XCOR plan, Spare cells). The spare flops sit in
  the scan chains, so the top's chains 0 to 3 hold 2,260 to 2,264 flops and
  chain 4 holds 591.

Figures that moved, release 1.1 from run release-1.1 and the grade from run
release-1.2 (commit ``a5959ee``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ``core_clk`` period
     - 8.333 ns
     - 7.5 ns
   * - mean ``core_clk`` arrival at the top's registers, slow / typical / fast
     - 3.42 / 2.12 / 1.39 ns
     - 3.08 / 1.96 / 1.32 ns
   * - result port registers, arrival from the clock tree check, slow
     - 3.50 to 3.52 ns
     - 3.02 to 3.07 ns
   * - setup slack, func, slow / hold slack, fast
     - +1.640 / +0.069 ns
     - +0.953 / +0.087 ns
   * - flat setup slack, func, slow
     - +0.595 ns
     - +0.814 ns
   * - power over the streaming interval
     - 95.2 mW
     - 93.4 mW
   * - static IR drop, worst rail
     - 0.077%
     - 0.080%

The result port's registers lie within 0.06 ns of the mean of the top's
``core_clk`` registers, and sign-off times the port budgets against that
mean. The clock now arrives about 0.34 ns earlier at slow than in release
1.1, because the top's SRAM clock buffers no longer load the trunk of its
tree (run record Release 1.2: 133 MHz grade of release 1.1, SRAM clock taps).

Release 1.3, pairing limit in time
----------------------------------

Release 1.3 is release 1.2 with the pairing limit raised from 300 to 333
``core_clk`` cycles, which at 7.5 ns tolerates a frame-end lead of 2.4975 us,
within one cycle of release 1.1's 2.5 us. The ID reads ``0x5843_03LL``.
Registers, result stream, ring, resets and the frame timing are otherwise
release 1.2's (Cuttack-XCOR interface, Revisions). Releases 1.0, 1.1 and 1.2
keep their 300 cycles and their IDs.

It is a metal-only change of release 1.2's top on its spare cells, with the
partitions unchanged:

- The LEF footprint is release 1.2's, and so release 1.1's: outline, notch,
  ports, pin shapes and pin order are the same. Sign-off's frozen check also
  holds placement, every cell and fill cell in the base layers, and the clock
  tree to release 1.2's. Only the abstract's obstructions follow the moved
  wires.
- Release 1.3 has its own hand-off views in ``build/xcor_133_eco1/views``
  (GDS, LEF, Liberty at three corners in each mode, netlist, SPEF, both mode
  SDCs), with the same names and constraints as release 1.2's. Every value
  of their func-mode Liberty tables is within 11 ps of release 1.2's at slow
  (8 ps typical, 6 ps fast, worst on ``ring_out_data``), and the port budgets
  are unchanged.
- 17 of the top's 288 spare gates are now in use (Cuttack-XCOR plan, Spare
  cells), and a later metal-only change can use the rest.

Figures of run grade133-eco1-1 (``signoff run --record``) beside release
1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - pairing limit
     - 300 cycles, 2.25 us
     - 333 cycles, 2.4975 us
   * - ID
     - ``0x5843_02LL``
     - ``0x5843_03LL``
   * - setup slack, func, slow / hold slack, fast
     - +0.953 / +0.087 ns
     - +0.957 / +0.087 ns
   * - power over the streaming interval
     - 93.4 mW
     - 93.4 mW
   * - static IR drop, worst rail
     - 0.080%
     - 0.080%

Release 1.4, rectangular derivative
-----------------------------------

Release 1.4 (``xcor_rectangle``) is release 1.1 for a chip whose serializer
lies beside the block's east edge. Software sees release 1.1 exactly: ID
``0x5843_02LL``, the same registers, result stream, ring, resets, pairing
limit of 300 cycles (2.5 us) and frame timing. The top is release 1.1's RTL
laid out anew in a rectangle around four copies of release 1.0's hardened
partition (Cuttack-XCOR plan, Rectangular derivative).

- Outline: a rectangle of 4,298.40 x 1,519.56 um (6,531,677 um2). The top
  region is a strip 850.08 um wide down the middle, between two columns of
  two partitions. The LEF is one rectangle with obstructions on every routing
  layer, and every pin lies on its edge.
- Supply: the TopMetal2 straps run east-west at 63.07 um and reach both the
  west and the east edge, where the chip's grid must join them at both ends
  (the plan's estimate is 0.5% of drop fed from both ends, 2.2% from one).
- Views in ``build/xcor_rectangle/views/``, with release 1.1's names and
  constraints (GDS, LEF, Liberty at three corners in each mode each written
  in a session of its own, netlist, SPEF, ``xcor_func.sdc`` and
  ``xcor_shift.sdc``). The
  partition's views are release 1.0's, in ``build/corr_part/views/``.
- Spare cells as in the grade: 22 clusters of 16 gates and a scan flop in the
  strip, so the top's chain 4 holds 595 flops.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position and layers
   * - west, at the channel between ``u_part0`` and ``u_part2``
     - ``sa_clk``, ``sa_rst_n``, ``sa_fval``, ``sa_lval``, ``sa_data[15:0]``
     - y = 750.12 to 766.08 um, Metal3 and Metal5
   * - south, at the strip's west side
     - ``sb_clk``, ``sb_rst_n``, ``sb_fval``, ``sb_lval``, ``sb_data[15:0]``
     - x = 1,749.12 to 1,767.36 um, Metal2 and Metal4
   * - east, at the channel between ``u_part1`` and ``u_part3``
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[31:0]``
     - y = 750.96 to 765.24 um, Metal3 and Metal5
   * - north, over the strip
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - x = 2,081.16 to 2,218.92 um, TopMetal1

The result port faces the serializer on the east edge. Its 35 pins lie in one
row at 0.42 um pitch, from south to north ``res_valid``, ``res_ready``,
``res_last``, then ``res_data[0]`` to ``res_data[31]``, with the layers
alternating between Metal3 (``res_valid`` first) and Metal5, so that pins on
one layer stand 0.84 um apart. Pin n (counted from 0 at ``res_valid``) is
centred at y = 750.96 + 0.42 n um. Each pin is 0.2 um wide and 0.72 um long,
from the die's east edge inward. Positions are read from the routed top's DEF,
and the abstract check holds the LEF's pins to them and to this order.

Figures of run rectangle-1 (``signoff run --record``) beside release 1.1's
(run release-1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.4
   * - outline
     - the L, 7,476,888 um2 box
     - rectangle, 6,531,677 um2
   * - mean ``core_clk`` arrival at the top's registers, slow / typical / fast
     - 3.42 / 2.12 / 1.39 ns
     - 2.72 / 1.72 / 1.15 ns
   * - result port registers, arrival from the clock tree check, slow
     - 3.50 to 3.52 ns
     - 2.69 to 2.73 ns
   * - setup slack, func, slow / hold slack, fast
     - +1.640 / +0.069 ns
     - +1.587 / +0.081 ns
   * - power over the streaming interval
     - 95.2 mW
     - 95.0 mW

Sign-off times the result and ring port budgets against the mean arrival of
the top's own clock, so the budgets hold as specified. In the chip the block's
clock arrives about 0.7 ns earlier at slow than release 1.1's, because the
partitions' clock pins lie within 222 um of the strip's centre and the trunk
from the north pin is short. A chip that balances the serializer to the
block's arrival must use release 1.4's figures.
