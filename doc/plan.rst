Cuttack-XCOR plan
=================

Cuttack-XCOR is the pseudo-cross correlator of the split-beam XPCS readout.
Two photon-counting sensors, A and B, see one speckle field. The block stores
each sensor's frames in its own alignment buffer, pairs the frames by number
and sends one pixel pair per ``core_clk`` cycle to four correlator partitions.
Each partition owns 128 A pixels (a q-region) and accumulates the products of
each A count with earlier B counts, and the reverse, over two multi-tau levels.
Crossing both directions cancels each sensor's afterpulsing. Results drain
through a 32-bit valid/ready port between runs. What is seen at the ports and
registers is in Cuttack-XCOR interface. This note covers how we build it.

Sizes, budgets and counts below that the requirements do not fix are
estimates, marked as such, until the first synthesis and layout replace them.
Figures read from the kit's Liberty say so.

Levels
------

The block is hardened in two levels. The partition is hardened once and placed
four times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - top
     - ``xcor``
     - 1
     - 10,000
     - ``u_buf_a``, ``u_buf_b`` (RM_IHPSG13_2P_512x32_c2_bm_bist),
       ``u_map`` (RM_IHPSG13_1P_256x32_c2_bm_bist)
   * - partition
     - ``corr_part``
     - 4 (``u_part0`` to ``u_part3``)
     - 18,000 each
     - ``u_mem0`` to ``u_mem3`` (RM_IHPSG13_1P_256x64_c2_bm_bist)

The size parameter is ``LAGS``, the lags per level. We plan 8, and 6 to 10 are
accepted. A partition has 2 x ``LAGS`` - 1 multipliers and two banks of as many
40-bit accumulators, one bank per level. ``LAGS`` is set after the first
synthesis to bring the partition closest to 18,000 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 8.333 ns
     - chip clock pin
     - pairing, issue, run control, drain, all partitions
   * - ``sa_clk``, ``sb_clk``
     - 10 ns
     - forwarded by each sensor
     - capture and buffer write port of that side
   * - ``ring_clk``
     - 40 ns
     - configuration controller
     - register ring node
   * - ``scan_clk``
     - 50 ns
     - test pin
     - every flop, in shift only

The four functional clocks are asynchronous to each other. There are
two modes, ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1). In shift, the four clock muxes of the top
(``u_core_clk_mux``, ``u_sa_clk_mux``, ``u_sb_clk_mux``, ``u_ring_clk_mux``)
select ``scan_clk``, and the shift constraints define ``scan_clk`` alone. A
partition has a single clock port, ``core_clk``, and its shift constraints name
the clock on that port ``scan_clk``.

Each domain has its own active-low reset, asserted asynchronously and released
through a reset synchronizer in the domain. The synchronizers are bypassed in
scan mode. Each partition resynchronizes ``core_rst_n`` itself, so that its
removal timing stays inside the partition. Flops that drive SRAM pins carry no
asynchronous reset. An asynchronous edge near a clock edge could move a macro's
inputs inside its setup and hold window and corrupt the map, which has to
survive every reset. Their enables are reset synchronously instead.

Clock muxes, clock gates (sg13g2_slgcp_1, test enable on ``scan_en``),
synchronizers, reset synchronizers and SRAMs sit behind wrappers. The SRAM
wrappers tie the BIST pins off and ``A_DLY``/``B_DLY`` to 1.

Pipeline
--------

Capture
~~~~~~~

A sensor beat carries two pixels, and a frame has 256 beats. The capture
registers sit beside the side's alignment buffer. Frame n of a run is written
to slot n mod 4, one half-word per beat through the bit mask, at word address
``{slot, pixel[8:2]}``. The side counts finished frames in a 3-bit Gray write
pointer and writes only while the release pointer from the core leaves a slot
free.

Arming
~~~~~~

The core arms both sides when it sees the second ``fval`` fall of a common gap
and never later in that gap. Arming clears both write pointers and the
release pointer, so every run starts with empty buffers. A side reports armed
only after its cleared pointer has had time to cross, and the core reads a
side's pointer only while that side reports armed. Both sides are disarmed
once frame N - 1 has finished on both. From the gap to the armed capture
logic, ``fval`` crosses into ``core_clk`` and the arm crosses back, about 65 ns
at most (estimate). The common gap that Cuttack-XCOR interface, section Sensor
ports, requires covers that with room to spare.

The core compares the two sides' end of each frame and ends the run with
PAIRING beyond the tolerated lead of Cuttack-XCOR interface, section Run
control. That check fires long before a leading sensor could fill its four
slots (about 2.5 frames at 200,000 frames/s). The tolerated lead is therefore
the pairing window and not the slot count.

Pairing and issue
~~~~~~~~~~~~~~~~~

The core starts frame n once both write pointers show it finished. Slot k
(0 to 511) of the frame carries A pixel 128 (k mod 4) + k / 4, so consecutive
pairs go to partitions 0, 1, 2 and 3 in turn, and partition r receives its
pixels in local order k / 4. The map word holds two 16-bit entries, and bits
8:0 of an entry give the B pixel. Counted from the edge m at which the map is
read:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - m
     - ``u_map`` samples word address ``a[8:1]``
   * - m+1
     - map data registered beside the map (read 5.2 ns at slow)
   * - m+2
     - ``u_buf_b`` samples ``{slot, b[8:2]}`` from that register and
       ``u_buf_a`` samples ``{slot, a[8:2]}``
   * - m+3
     - both buffers' data registered at their pins (read 6.6 to 6.9 ns at
       slow, so these macros are clocked early)
   * - m+4
     - byte select by ``a[1:0]`` and ``b[1:0]``, pair registered in the output
       stage for partition k mod 4
   * - m+5
     - partition input register, the latest arrival that the requirements allow

After the last pair the core releases the slot on both sides. ``pair_bin`` is
1 on odd frames of the run. We expect ``frame_cycles`` of about 516 (estimate)
against the limit of 600.

Partition schedule
~~~~~~~~~~~~~~~~~~

A partition gets at most one pair every four cycles. A record is 256 bits at
address ``{level, pixel[6:0]}`` across the four macros. Counted from the
arrival edge a:

.. list-table::
   :header-rows: 1

   * - edge
     - macros
     - datapath
   * - a+1
     - read level-0 record
     -
   * - a+2
     - read level-1 record (odd frames only)
     - level-0 data registered at the pins
   * - a+3
     - write level-0 record
     - level-0 products registered, level-1 data registered
   * - a+4
     - write level-1 record (odd frames only)
     - level-0 accumulate, level-1 products
   * - a+5
     -
     - level-1 accumulate

Each macro makes at most one access per cycle, and the next pair's a+1 falls no
earlier than this pair's a+5, so the schedule has no port conflict. The
level-0 write shifts the new count into the history, adds it to the sum and
stores it as the bin partial. On an odd frame the bin (partial plus count)
updates the level-1 record in the same way. On an even frame the level-1
record is neither read nor written.

Record layout
~~~~~~~~~~~~~

The north pair (``u_mem0``, ``u_mem1``) holds the A half of the record and the
south pair (``u_mem2``, ``u_mem3``) the B half. ``u_mem0`` and ``u_mem2`` hold
bits 63:0 of their half, ``u_mem1`` and ``u_mem3`` bits 127:64. Both halves use
the same positions, and because the south macros are mirrored in X, bit i of
the A half lies directly above bit i of the B half. The history of lag tau thus
sits in one column for both sensors, and the two multipliers of that lag are
placed in that column of the band.

Every history field is 9 bits wide. Level 0 stores 8-bit counts with bit 8 at
zero, and level 1 stores 9-bit bins. For ``LAGS`` = 8:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - history of lag 1 (count of frame t - 1)
   * - 9 tau - 1 : 9 tau - 9
     - history of lag tau, up to 62:54 for tau = 7
   * - 86:63
     - 24-bit sum
   * - 95:87
     - 9-bit bin partial (read from the level-0 record only)
   * - 127:96
     - unused, written as zero

In general the history takes bits 9 (``LAGS`` - 1) - 1 : 0, followed by the sum
and the partial. At ``LAGS`` = 10 that is 81 + 24 + 9 = 114 bits (history
80:0, sum 104:81, partial 113:105), which still fits the 128 bits of a half.

Multipliers and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The products are A(t) x B(t - tau) for tau = 0 to ``LAGS`` - 1 and
B(t) x A(t - tau) for tau = 1 to ``LAGS`` - 1, 15 at ``LAGS`` = 8. Each is an
unsigned 9 x 9 multiply in radix-4 Booth form. The operand is zero-extended to
10 bits, which gives five partial products. The multipliers serve level 0 and
level 1 on alternate cycles. Each accumulator has a one-cycle 40-bit add with a
clear mux. Runs are at most 65,536 frames, so the widths hold:

.. list-table::
   :header-rows: 1

   * - quantity
     - largest value
     - width
     - fill
   * - bin
     - 255 + 255 = 510
     - 9 bits (512)
     - 99.6%
   * - product
     - 510 x 510 = 260,100
     - 18 bits (262,144)
     - 99.2%
   * - level-0 region sum
     - 128 x 65,536 x 255 x 255 = 545,469,235,200
     - 40 bits (1,099,511,627,776)
     - 49.6%
   * - level-1 region sum
     - 128 x 32,768 x 510 x 510 = 1,090,938,470,400
     - 40 bits
     - 99.2%
   * - pixel sum, either level
     - 65,536 x 255 = 32,768 x 510 = 16,711,680
     - 24 bits (16,777,216)
     - 99.6%

Nothing wraps. The level-1 sums and the pixel sums have under 1% to spare,
so a longer run or a wider count would need wider fields.

Run, drain and ring
~~~~~~~~~~~~~~~~~~~

Run control, the ring, the causes and the result stream are specified in
Cuttack-XCOR interface. On START the core pulses ``ctl_clear`` and each
partition writes zero to its 256 record addresses and clears its accumulators
in 256 cycles. The drain has no deadline, so each partition streams its words
as bytes over ``drain_data[7:0]`` and the top packs four bytes into a result
word. The narrow drain bus keeps the partition at 51 pins (see Floorplan).

The ring node retimes ``ring_in_*`` to ``ring_out_*`` through one register and
crosses each WRITE or FETCH to ``core_clk`` by a four-phase handshake that
completes in about 6 ``ring_clk`` cycles, within the 7 that the interface
allows. The holding registers carry no reset and load only while the handshake
is idle, so a request that the core has seen always carries its own data. A
``core_ready`` level crosses into ``ring_clk`` and a ``ring_ready`` level into
``core_clk``.

Floorplan
---------

Outline
~~~~~~~

The outline is an L. The serializer takes the northeast notch, 30% of the width
by 40% of the height. The partitions fill the west 70% of the width over the
full height as four horizontal slabs, ``u_part0`` at the south, and the top's
logic and its three SRAMs fill the region under the notch. The outline thus
follows from the partition's size.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - partition cells (estimate)
     - 18,000 cells at about 20 um2
     - 0.360 mm2
   * - partition macros
     - 4 x 784.48 x 118.78 um
     - 0.373 mm2
   * - partition
     - 0.733 mm2 at 54%
     - 1,780 x 762 um (1.356 mm2)
   * - partition column
     - 4 x 762 + 3 x 20 um channels, 20 um edge margin
     - 1,820 x 3,150 um
   * - bounding box
     - column is 70% of the width
     - 2,600 x 3,150 um
   * - notch
     - 30% x 2,600 and 40% x 3,150
     - 780 x 1,260 um
   * - top region
     - under the notch
     - 800 x 1,890 um

The partition's width is set by two macros side by side (1,569 um) plus a
macro-free east end of about 190 um for control, drain and ports. Its height
follows from the area. The slabs sit at y = 20, 802, 1,584 and 2,366 um, with
20 um channels between them. A 20 um channel also runs between the partitions'
east edges (x = 1,800 um) and the notch's west-facing edge.

Partition
~~~~~~~~~

``u_mem0`` and ``u_mem1`` are placed along the north edge in R0, so their pins
face south. ``u_mem2`` and ``u_mem3`` are placed along the south edge in MX,
pins facing north. The datapath band, about 500 um high, lies between the two
rows, with the multipliers of each lag in the column of its history bits. The
control and drain logic sit at the east end beside the ports. Every partition
pin is on the lower part of the east edge.

Top region
~~~~~~~~~~

From the south: ``u_buf_b`` along the south edge in MX (pins north), the issue
band, ``u_map`` in R0 (pins south, toward the B buffer's address registers),
and ``u_buf_a`` in R0 (pins south). The macros are placed against the region's
east side, which leaves a strip of about 90 um on the west for the output
stages and drain receivers facing ``u_part0`` to ``u_part2``. The run control,
drain packer, result port and ring node sit at the north end, below the notch.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, at the channel between ``u_part0`` and ``u_part1``
     - ``sa_*``
   * - south, under the top region
     - ``sb_*``
   * - notch, inner edges
     - ``res_*``
   * - north, west of the notch
     - ``core_*``, ``ring_*``, ``scan_*``
   * - partition, lower east edge
     - all 51 partition ports

Sensor A's bus and clock run east in the channel between ``u_part0`` and
``u_part1`` (about 1,780 um) to the top region. ``u_part0`` to ``u_part2`` face
the top region directly. Only ``u_part3``'s 51 nets run about 500 um down the
channel beside the notch, with repeaters in it.

Channels and the TopMetal1 corridor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north-edge nets run over ``u_part3`` and ``u_part2`` on TopMetal1 in a
corridor above the partitions' macro-free east ends, and on TopMetal2. The
partition keeps that end free of TopMetal1. We count tracks against nets at
each cut (Metal2 and Metal4 at 0.48 um pitch, Metal3 and Metal5 at 0.42 um,
TopMetal1 at 3.28 um).

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - layers
     - tracks
   * - channel beside the notch, y = 2,100 um
     - 51 (``u_part3``)
     - Metal2, Metal4, TopMetal1 over 20 um
     - 41 + 41 + 6 = 88, about 54 usable
   * - corridor over ``u_part2``, y = 2,100 um
     - 39 (north edge, less ``scan_out[3:0]`` of ``u_part3``)
     - TopMetal1 over about 190 um
     - about 57
   * - channel between ``u_part0`` and ``u_part1``
     - 21 (``sa_*``)
     - Metal3, Metal5 over 20 um
     - 47 + 47 = 94

The usable count in the notch channel allows for the repeaters' pin access on
Metal2 and the supply straps. At 51 of 54 this cut has the least margin in the
floorplan. If the global route overflows there, ``u_part3``'s nets can use the
18 spare tracks of the corridor.

Clocking
--------

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - notes
   * - ``core_clk``
     - 5.1 ns at most, flat (top 3.1 ns, partition 2.0 ns, estimates)
     - 0.7 ns over every flop, flat (partition 0.25 ns, between partitions
       0.15 ns, top flops 0.3 ns, estimates)
     - matches the serializer's tree
   * - ``sa_clk``, ``sb_clk``
     - 2.7 ns at most
     - 0.5 ns
     - ``sa_clk`` includes the 1,780 um run in its channel
   * - ``ring_clk``
     - about 2.5 ns (estimate, no limit)
     - 0.8 ns
     - ports timed against the mean arrival
   * - ``scan_clk``
     - level with ``core_clk`` in every domain
     - taken up by hold repair
     - shift only

Once a partition is hardened its internal latency is fixed, and the top
balances its own flops to it. Skew figures count flops only. The SRAM offsets
below are reported beside them.

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

Every macro clock pin is clocked early. The macros' input hold times are long,
and an early clock both covers them and lends time to the read path. We size
the offset per macro type from the kit's Liberty (hold at 0.2 and 0.35 ns clock
slew and the fastest data slew, read access over the tables' clock slew and
load range).

.. list-table::
   :header-rows: 1

   * - macro type
     - instances
     - hold, slow
     - hold, fast
     - read, slow
   * - RM_IHPSG13_1P_256x64
     - 16 (partitions)
     - 1.11 / 1.16 ns
     - 0.43 / 0.50 ns
     - 5.20 to 5.46 ns
   * - RM_IHPSG13_1P_256x32
     - 1 (``u_map``)
     - 1.02 / 1.16 ns
     - 0.42 / 0.50 ns
     - 5.18 to 5.44 ns
   * - RM_IHPSG13_2P_512x32
     - 2 (``u_buf_a``, ``u_buf_b``)
     - 1.09 / 1.16 ns
     - 0.42 / 0.50 ns
     - 6.60 to 6.87 ns

The fast hold figures are at 0.1 and 0.2 ns clock slew. At the higher slew
the ``ADDR`` arc binds in every type. At the lower slew ``BM`` and ``DIN`` bind
in the 256x64 and the 2P. Note that
the kit's fast SRAM views are characterized at 1.32 V and -55 C, not -40 C like
the cells, so every fast figure that involves a macro is an estimate.

The offset must cover hold at the macro pin against the fastest register that
drives it:

  offset >= hold + 0.05 ns uncertainty - clock-to-Q + OCV allowance

The OCV allowance is 5% of the two clock branches below their common point,
0.1 ns at slow and 0.05 ns at fast.

.. list-table::
   :header-rows: 1

   * - corner
     - hold
     - clock-to-Q (scan flop, light load)
     - offset needed
   * - slow
     - 1.16 ns
     - 0.30 ns
     - 1.01 ns
   * - fast
     - 0.50 ns
     - 0.12 ns
     - 0.48 ns, or 0.91 ns at slow scale

The offset is made of clock buffers, whose delay at fast is 0.53 of that at
slow (sg13g2_buf_8), hence the scaling in the last row. We set 1.1 ns at slow
for all three types, about 0.58 ns at fast. The same figure serves each type
because the ``ADDR`` arc binds in all three at 0.35 ns slew. What the offset
buys differs:

- The 2P read path (6.87 ns, plus 5% OCV, 0.1 ns of wire and the capture
  flop's 0.34 ns setup) has 0.4 ns slack without the offset and 1.5 ns with it.
- The 1P read path has 1.9 ns slack without the offset and 3.0 ns with it.
- On the input side the offset takes 1.1 ns from the register-to-macro paths,
  which still leaves about 6.3 ns for logic.
- On the buffers' write ports the same offset applies on ``sa_clk`` and
  ``sb_clk``, placing those clock pins about 1.6 ns into a 2.7 ns tree.

Hold at the output registers is not at risk, since the fastest read access is
1.85 ns at fast.

We size at 0.35 ns clock slew although the sign-off bar of 150 ps at typical
should give about 0.2 ns at slow. The difference is margin.

Sensor capture
~~~~~~~~~~~~~~

Sensor data is timed at the pin. It may change 1.0 ns after the forwarded
edge, while that edge reaches the capture flops up to 2.7 ns later. The data
path to the capture flop therefore needs a delay of about the insertion less
0.6 ns at slow (2.1 ns at 2.7 ns insertion), which leaves about 0.35 ns of hold
margin after the 0.05 ns uncertainty and 5% OCV on both paths. For ``sa_*``
the 1,780 um channel run provides part of it. Setup then keeps about 4.7 ns
spare, which absorbs the spread of the delay cells. At fast the delay and the
insertion shrink together while the 1.0 ns stays, so hold binds at slow here.

Shift mode
~~~~~~~~~~

In shift every crossing becomes a hold path on ``scan_clk``, since the hold arc
of the IHP scan flop's D pin is unconditional. A path from a 2.7 ns sensor tree
into a 5.1 ns core tree would need over 2 ns of hold repair. We put a delay on
the ``scan_clk`` leg into ``u_sa_clk_mux``, ``u_sb_clk_mux`` and
``u_ring_clk_mux`` that brings those trees level with the core tree (about
2.4 ns for the sensors and 2.6 ns for the ring, estimates to be sized from the
built trees). Hold repair takes the rest. Hold cells must stay under 10% of
the standard-cell area in each partition and in the top.

Scan
----

Scan is full, and every flop is swapped to its scan twin after the floorplan.

- A partition has four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, stitched
  by location after a first global placement.
- The top has eight. Chains 0 to 3 run through the partitions' chains 0 to 3 in
  series, ``u_part0`` to ``u_part3``. Chains 4 to 7 hold the top's own flops of
  ``core_clk``, ``sa_clk``, ``sb_clk`` and ``ring_clk``, one domain a chain.
- No chain ends on a synchronizer's first stage.
- ``scan_en`` gets its own buffer tree, and the clock gates take their test
  enable from it.

With about 2,400 flops a partition (estimate), chains 0 to 3 of the top are
about 2,400 flops long, 120 us a load at 20 MHz.

Power grid and IR drop
----------------------

The partition's grid has Metal1 rails and Metal4 and Metal5 straps. The Metal5
straps cross the SRAMs' Metal4 supply pins and run through the band between
the macro rows. TopMetal1 straps over the macros form the partition's supply
pins. The top's grid is on TopMetal2, with TopMetal1 in its own region, and
lands on the partitions' TopMetal1 pins. Where a TopMetal2 line is wider than
5 um and runs beside another for over 50 um, the two keep 5 um apart (the
kit's TM2.bR), in straps and rings too.

The static drop of 3% per rail is split between the levels, since their drops
add. Each level gets 1.5%, 18 mV at 1.20 V.

The SRAMs draw most of the current, which is why the partition's supply pins
sit over its macros. From the kit's typical Liberty, at 200,000 frames/s:

.. list-table::
   :header-rows: 1

   * - macros
     - accesses
     - power (estimate)
   * - 16 x 1P_256x64
     - per pair and macro, 1.5 reads (49.6 pJ) and 1.5 writes (63.4 pJ),
       128 pairs a frame per partition
     - 69.5 mW
   * - 2 x 2P_512x32
     - 256 writes (42.3 pJ) and 512 reads (36.0 pJ) a frame each
     - 11.7 mW
   * - 1P_256x32
     - 512 reads (26.0 pJ) a frame
     - 2.7 mW

That is about 84 mW, 70 mA at 1.20 V, before logic and clock. Sign-off's power
from the workload run's activity replaces it.

Utilization
-----------

Utilization counts standard-cell and macro area over core area.

.. list-table::
   :header-rows: 1

   * - figure
     - contents
     - area
     - value
   * - partition
     - 0.360 + 0.373 mm2
     - 1.356 mm2
     - 54%
   * - top, flat over the L's core area
     - 4 x 0.733 + 0.551 mm2 = 3.482 mm2
     - 7.02 mm2
     - 50%
   * - top region alone
     - 0.200 mm2 cells + 0.351 mm2 macros
     - 1.512 mm2
     - 36%
   * - top, over the L's die area (not used)
     - 3.482 mm2
     - 7.21 mm2
     - 48%

The L's core area is the die area less a 20 um margin along the outer edges.
Along the notch's inner edges the core reaches the die edge, so that the
channel beside the notch can hold its repeaters. The flat figure counts every
cell and macro inside the L, the partitions' contents included. The 48% die
figure differs only by that margin and must not be compared with the 50%
limit. The top region's own density is low because the partitions set the
outline. Our own scripts measure the partition figure, the flat figure with
the region's beside it, and the channel widths.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - limit
     - status
   * - partition cells
     - 18,000
     - sets ``LAGS``
     - estimate
   * - partition outline
     - 1,780 x 762 um
     - 54%
     - estimate, from 20 um2 a cell
   * - outline
     - 2,600 x 3,150 um, notch 780 x 1,260 um
     - partitions' column at 70%
     - estimate, moves with the partition
   * - ``frame_cycles``
     - about 516
     - 600
     - estimate
   * - level-1 region sum
     - 99.2% of 40 bits
     - no wrap at 65,536 frames
     - exact
   * - pixel sums
     - 99.6% of 24 bits
     - no wrap
     - exact
   * - notch channel tracks
     - 51 of about 54
     - no overflow
     - estimate
   * - corridor tracks
     - 39 of about 57
     - no overflow
     - estimate
   * - SRAM clock offset
     - 1.1 ns at slow
     - 1.01 ns needed
     - from Liberty, fast view at -55 C
   * - sensor input delay
     - insertion less 0.6 ns
     - 0.35 ns hold margin
     - estimate
   * - IR drop per level
     - 1.5%
     - 3% in all
     - to be measured

The partition's area from 18,000 cells at about 20 um2 a cell is a first
estimate. The first synthesis replaces the cell area, and the outline, the
channels and the top region follow from it.
