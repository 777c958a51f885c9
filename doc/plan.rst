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

A measured figure below names the run, record or report that it comes from.
Every other size, budget and count that the requirements do not fix is an
estimate and is marked as one. Figures read from the kit's Liberty say so.
Run closure-2 is the build of both levels from commit ``255d890`` and later,
on the top outline of commit ``27c35cf`` with margins of 10.08 and 11.34 um and
quiet channels of 4.2 um. Run release-1.0 rebuilt both levels from a clean
checkout of commit ``dbcdf46``. The partition's layout in it is byte for byte
that of run closure-2, so the partition's figures below still name run
closure-2.

Levels
------

The block is hardened in two levels. The partition is hardened once and placed
four times. The planned sizes are the estimates of 18,000 cells for the
partition and 10,000 for the top. The cell counts in the locked limits (36,000
and 20,000) are ceilings at twice each estimate, because synthesis settings
alone can move a count by half.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned (estimate)
     - at synthesis
     - after routing
     - macros
   * - top
     - ``xcor``
     - 1
     - 10,000
     - 3,592 (970 flops)
     - 6,610
     - ``u_buf_a``, ``u_buf_b`` (RM_IHPSG13_2P_512x32_c2_bm_bist),
       ``u_map`` (RM_IHPSG13_1P_256x32_c2_bm_bist)
   * - partition
     - ``corr_part``
     - 4 (``u_part0`` to ``u_part3``)
     - 18,000
     - 18,367 (2,243 flops)
     - 21,161
     - ``u_mem0`` to ``u_mem3`` (RM_IHPSG13_1P_256x64_c2_bm_bist)
   * - flat, 4 x partition + top
     -
     -
     - 82,000
     - 77,060
     - 91,254
     - 19

Counts are standard cells without fill, from the synthesis and final stage
summaries of run closure-2 for the partition and of run release-1.0 for the top
and the flat total (4 x 21,161 + 6,610). The requirements ask for about 82,000
placed cells in all. Synthesis comes to 6% under that, placement to 87,527
(7% over, run release-1.0) and the routed layouts to 11% over it. The
difference is added in the layout. From synthesis to routing the partition
gains 2,794 cells: 851 tie cells (synthesis leaves one of each, and the layout
splits them over the tied pins), 1,876 buffers and inverters of the clock tree
and timing repair, 27 delay cells, 36 antenna diodes and 4 others. In run release-1.0 the top gains 3,018: 557 tie
cells, 1,924 buffers and inverters, 267 delay cells, 266 antenna diodes and 4
others.

The diodes are placed before global routing. The partition has one beside
each of its 36 input ports. The top has 200 at the partitions' pins and one
beside each of its own 66 input ports. The port diodes are needed because
sign-off's antenna check counts no diffusion at a port. Without them, sign-off
found ``sa_data[1]`` over the antenna limit in run closure-1. In run closure-2
the router's antenna repair used jumpers and added no diode at either level.

An ECO stage runs between routing and the final layout at both levels. It
extracts the routed layout, times both modes at every corner as sign-off does,
and repairs only what fails, so a clean layout passes through unchanged. A pin
within 11% of its slew or capacitance limit counts as a violation, because
sign-off takes the slow corner's wires at 1.12 times the nominal extraction
that the flow uses. The repaired cells are legalized with every other cell
locked, and only the nets they touch are routed again. In run closure-2 the
stage left the partition as routed and added one buffer at the top
(``max_cap3428``, sg13g2_buf_1) on the net of ``u_map``'s ``A_DOUT[15]``, the
pin that sign-off found over its 64 fF limit in run closure-1. In run
release-1.0 it found one capacitance violation at the top, added five buffers
and resized eight cells. One of the buffers (``max_cap3468``, sg13g2_buf_1)
takes the net of ``u_map``'s ``A_DOUT[13]``.

The size parameter is ``LAGS``, the lags per level, and 6 to 10 are accepted.
We set it to 10 from the first synthesis of the partition, which gave 14,634,
16,732 and 18,294 cells at ``LAGS`` = 8, 9 and 10 (record Partition sizing by
LAGS). At 10 the partition is closest to 18,000 cells. It has 2 x ``LAGS`` - 1
= 19 multipliers and two banks of 19 40-bit accumulators, one bank per level.
The RTL of run closure-2 synthesizes to 18,367.

The top's own logic came to 3,592 cells (70,603 um2) at synthesis, about a
third of the estimate, which overstated the capture, issue and ring logic.
Nothing was added to make up the difference.

Cells by unit
~~~~~~~~~~~~~

The tables below count the synthesized netlists of run closure-2 by unit. A
named cell counts by its instance name. Synthesis leaves the combinational
cells unnamed, so each of them counts with the unit whose registers or ports
it feeds. Where it feeds two units, it counts with the one of them that also
drives it, and logic that drives only macro pins counts with the unit that
drives it. What still feeds two units or more is listed as shared. The
functions are those of Cuttack-XCOR interface, by section.

.. list-table::
   :header-rows: 1

   * - top unit
     - function
     - cells
     - flops
   * - ``u_cap_a``, ``u_cap_b``
     - Sensor ports: capture, beat and frame checks, slot writes, write
       pointer
     - 354 each
     - 118 each
   * - ``u_issue``
     - pairing, map lookup and the map's reads and writes, issue to the
       partitions
     - 934
     - 304
   * - ``u_run_ctrl``
     - Run control: START, ABORT, arming, end causes, pairing check, FRAMES,
       STATUS, FRAMES_DONE
     - 650
     - 88
   * - ``u_drain``
     - Result stream and Result port: header, packing of the drain bytes
     - 475
     - 100
   * - ``u_ring_node``
     - Register ring: packets, forwarding, node status, holding and staging
       registers
     - 540
     - 143
   * - ``u_ring_core``
     - Registers: the request in ``core_clk``, register reads
     - 184
     - 35
   * - synchronizers
     - 28 two-flop synchronizers, every crossing between the four clocks
     - 56
     - 56
   * - reset synchronizers
     - Resets: one in each domain
     - 8
     - 8
   * - clock muxes and gates
     - four muxes on ``scan_mode``, three clock gates
     - 7
     -
   * - SRAM wrappers
     - ``u_buf_a``, ``u_buf_b``, ``u_map``, their tie-offs counted as shared
     - 3 macros
     -
   * - scan outputs
     - ``scan_out`` gated by ``scan_mode``
     - 4
     -
   * - shared
     - register decode used by two units, the tie cells
     - 26
     -
   * - total
     -
     - 3,592
     - 970

.. list-table::
   :header-rows: 1

   * - partition unit
     - function
     - cells
     - flops
   * - multipliers
     - 19 radix-4 Booth 9 x 9 multipliers and the product register
     - 7,147
     - 342
   * - accumulator banks
     - ``u_acc0`` and ``u_acc1``, 2 x 19 accumulators of 40 bits with clear
       and drain shift
     - 9,735
     - 1,520
   * - record
     - record registers at the macro pins, the current values, history shift,
       sums and bin partial into the write data
     - 737
     - 246
   * - control
     - input register, pipeline stages, clear, macro enable, write and
       address
     - 220
     - 50
   * - drain
     - ``u_drain``, the accumulator and sum sequence on ``drain_data``
     - 394
     - 83
   * - reset synchronizer
     - ``u_rst_sync``
     - 2
     - 2
   * - clock gates
     - five gates and their enables
     - 9
     -
   * - scan outputs
     - ``scan_out`` gated by ``scan_mode``
     - 4
     -
   * - shared
     - buffers and inverters of the value and record registers that feed both
       the multipliers and the write data, the tie cells
     - 119
     -
   * - total
     -
     - 18,367
     - 2,243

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

Arming follows Cuttack-XCOR interface, section Run control. A side reports
armed only after its cleared pointer has had time to cross, and the core reads
a side's pointer only while that side reports armed. From the gap to the armed
capture logic, ``fval`` crosses into ``core_clk`` and the arm crosses back,
about 65 ns at most (estimate), well inside the 200 ns common gap.

The pairing check ends a run long before a leading sensor could fill its four
slots (about 2.5 frames at 200,000 frames/s), so the tolerated lead is the
pairing window and not the slot count.

Pairing and issue
~~~~~~~~~~~~~~~~~

The core starts frame n once both write pointers show it finished. Slot k
(0 to 511) of the frame carries A pixel 128 (k mod 4) + k / 4, so consecutive
pairs go to partitions 0, 1, 2 and 3 in turn, and partition r receives its
pixels in local order k / 4. Bits 8:0 of a map entry give the B pixel.
Counted from the edge m at which the map is read:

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
1 on odd frames of the run. We expected ``frame_cycles`` of about 516
(estimate) against the limit of 600. The workload run of the testbench measures
540 in run closure-2.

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
zero, and level 1 stores 9-bit bins. At ``LAGS`` = 10 a half uses 114 of its
128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - history of lag 1 (count of frame t - 1)
   * - 9 tau - 1 : 9 tau - 9
     - history of lag tau, up to 80:72 for tau = 9
   * - 104:81
     - 24-bit sum
   * - 113:105
     - 9-bit bin partial (read from the level-0 record only)
   * - 127:114
     - unused, written as zero

Multipliers and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The products are A(t) x B(t - tau) for tau = 0 to 9 and B(t) x A(t - tau) for
tau = 1 to 9, 19 in all. Each is an unsigned 9 x 9 multiply in radix-4 Booth
form. The operand is zero-extended to 10 bits, which gives five partial
products. The multipliers serve level 0 and level 1 on alternate cycles. Each
of the 2 x 19 accumulators has a one-cycle 40-bit add with a clear mux. Runs
are at most 65,536 frames, so the widths hold:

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

On START the core pulses ``ctl_clear``, and each partition writes zero to its
256 record addresses and clears its accumulators in 256 cycles. The result
stream is 2,354 words, the 2-word header and 588 words from each partition
(4 x 19 accumulator words and 512 pixel sums). The drain has no deadline, so
each partition streams its words as bytes over ``drain_data[7:0]`` and the top
packs four bytes into a result word. The narrow drain bus keeps the partition
at 51 pins (see Floorplan).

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
follows from the partition's size, and the top floorplan derives it from the
partition's abstract.

No supply ring lies outside the core, so the margins hold only the pins. Only
the channel between ``u_part0`` and ``u_part1`` carries nets (sensor A). The
two channels above it carry none and are just wide enough for the partitions'
halos. The figures below are from the partition and top floorplan logs of run
closure-2.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - partition core
     - 298,066 um2 of cells (scan flops counted) and 4 x 784.48 x 118.78 um
       of macros at 54%, two macros wide plus the east end
     - 1,709.28 x 729.54 um
   * - partition die
     - core and a margin of one row and five sites
     - 1,714.08 x 737.10 um
   * - margins
     - pins only, 21 sites east and west, 3 rows north and south
     - 10.08 um (x), 11.34 um (y)
   * - sensor A channel
     - partition height and a channel of at most 20 um, on the 0.42 um grid
     - 19.74 um (slab pitch 756.84 um)
   * - quiet channels
     - ``u_part1``/``u_part2`` and ``u_part2``/``u_part3``, no nets, two 2 um
       halos on the 0.42 um grid
     - 4.20 um
   * - column
     - 4 x 737.10 + 19.74 + 2 x 4.20 um, rounded up to 788 rows
     - core height 2,978.64 um
   * - lane beside the notch
     - partition and a lane of at most 20 um, on the 0.48 um site grid
     - 19.68 um, notch west edge at x = 1,743.84 um
   * - die
     - notch west edge at 70% of the width, margins added
     - 2,491.20 x 3,001.32 um
   * - notch
     - 30% x 40%, its south edge on a row boundary
     - 747.36 x 1,202.04 um, south edge at y = 1,799.28 um
   * - top region
     - from the partitions' east edge (x = 1,724.16 um) to the core's
       (x = 2,481.12 um), from the core's south edge to the notch
     - 756.96 x 1,787.94 um (1.353 mm2)

The die is the L's bounding box, 7,476,888 um2 against the outline goal of
7,590,000 um2 at most, and the L itself covers 6,578,532 um2. In run
floorplan-1 the margins were 20.16 and 22.68 um and all three channels
19.74 um, which gave a die of 2,505.60 x 3,054.24 um (7,652,701 um2), over the
goal.

The partition's width is set by two macros side by side with their 10 um halos
(1,589 um of core) and an east end of at least 120 um for control, drain and
ports. Its height follows from the area, which leaves a 492 um band between
the macro rows. The slabs sit at y = 11.34, 768.18, 1,509.48 and 2,250.78 um,
and their east edges at x = 1,724.16 um. The last slab ends 2.10 um below the
core's north edge.

Partition
~~~~~~~~~

``u_mem0`` and ``u_mem1`` are placed along the north edge in R0, so their pins
face south. ``u_mem2`` and ``u_mem3`` are placed along the south edge in MX,
pins facing north. The datapath band lies between the two rows, with the
multipliers of each lag in the column of its history bits. The control and
drain logic sit at the east end beside the ports. Every partition pin is on
the lower 40% of the east edge.

Each pin is a Metal3 shape 0.2 um wide that reaches 2 um into the block. The
partition's own wire meets its inner end, and the top's router lands on its
outer end a spacing away from that wire. With the earlier 0.72 um pins, the
partition's wire met the pin in a stub that the abstract showed as an
obstruction, and the top's router could not land a spacing away from it.
The abstract also grows every obstruction wider than 0.39 um on Metal2 to
Metal5 by the difference to the kit's wide-line spacing (Mn.e, 0.24 um),
because the top's router keeps only the minimum spacing from an obstruction.
This matters beside the supply straps, which come out as obstructions of
their own width. Run closure-2 grew 3,470 of them.

Top region
~~~~~~~~~~

The SRAMs form a column 15 um from the region's east edge. From the south,
``u_buf_b`` is placed in MX (pins north, y = 26.46 um), ``u_map`` in R0
(pins south, toward the B buffer's address registers, y = 396.90 um) and
``u_buf_a`` in R0 (pins south, y = 669.06 um), with bands of about 150 um
between them. The bands hold the registers at the macro pins and the issue
pipeline. Between the partitions' east edges and the column's halo a gap of
41 um, the lane beside the notch included, takes ``u_part0``'s nets and the
sensor B bus. The region above ``u_buf_a``, from y = 904 um to the notch,
holds no macro and takes the rest of the top's logic. The rows beside the
notch end two sites (0.96 um) short of it, the row under its south edge
included, since the cells' NWell reaches 0.24 um past their outline and the
serializer abuts the notch.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, at the channel between ``u_part0`` and ``u_part1``
     - ``sa_*`` (Metal3 and Metal5)
   * - south, in the gap west of ``u_buf_b``
     - ``sb_*`` (Metal2 and Metal4)
   * - notch, south-facing edge
     - ``res_*`` (Metal2 and Metal4, order in Cuttack-XCOR integration
       notes, section Pins)
   * - north, over the partitions' east ends
     - ``core_*``, ``ring_*``, ``scan_*`` (TopMetal1 at 3.28 um pitch)
   * - partition, lower east edge
     - all 51 partition ports (Metal3, 2 um long)

Sensor A's bus and clock run east in the channel between ``u_part0`` and
``u_part1`` (about 1,714 um) to the top region. ``u_part0`` to ``u_part2`` face
the top region directly. Only ``u_part3``'s 51 nets run about 500 um down the
channel beside the notch, with repeaters in it.

Channels and the TopMetal1 corridor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north-edge nets run over ``u_part3`` and ``u_part2`` on TopMetal1 in a
corridor above the partitions' macro-free east ends, and on TopMetal2. The
partition keeps that end free of TopMetal1, which leaves a corridor from
x = 1,564.48 to 1,724.16 um (159.68 um, top floorplan log of run closure-2).
The platform's own TopMetal1 pitch of 2.28 um is below the layer's width plus
spacing, so the top floorplan lays the TopMetal1 tracks at the kit's 3.28 um
pitch. We count tracks against nets at each cut (Metal2 and Metal4 at 0.48 um
pitch, Metal3 and Metal5 at 0.42 um).

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - layers
     - tracks (estimate)
   * - channel beside the notch, y = 2,100 um
     - 51 (``u_part3``)
     - Metal2, Metal4, TopMetal1 over 19.68 um
     - 41 + 41 + 6 = 88, about 54 usable
   * - corridor over ``u_part2``, y = 2,100 um
     - 39 (north edge, less ``scan_out[3:0]`` of ``u_part3``)
     - TopMetal1 over 159.68 um
     - 48
   * - channel between ``u_part0`` and ``u_part1``
     - 21 (``sa_*``)
     - Metal3, Metal5 over 19.74 um
     - 47 + 47 = 94

The usable count in the notch channel allows for the repeaters' pin access on
Metal2 and the supply straps. At 51 of 54 this cut has the least margin in the
floorplan. If the global route overflows there, ``u_part3``'s nets can use the
9 spare tracks of the corridor.

The floorplan check counts nets against free tracks on the placed top, every
100 um up the lane and halfway along the channels, and takes 70% of the free
tracks as usable. It counts the Metal2 and Metal4 tracks over the partitions'
east ends that their abstract leaves free all the way up, which the routed top
uses. At placement in run release-1.0 the worst lane cut, at y = 1,809.3 um,
has 151 nets on 277 usable tracks (159 Metal2, 184 Metal4 and 54 TopMetal1
free). The sensor A channel has 25 nets on 66 usable tracks, and the quiet
channels carry no nets.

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
     - 5.1 ns at most, flat (partition 2.5 ns, top to the partition pins
       2.6 ns)
     - 0.7 ns over every flop, flat (partition 0.25 ns)
     - matches the serializer's tree
   * - ``sa_clk``, ``sb_clk``
     - 2.7 ns at most
     - 0.5 ns
     - ``sa_clk`` includes the run along its channel
   * - ``ring_clk``
     - no limit
     - 0.8 ns
     - ports timed against the mean arrival
   * - ``scan_clk``
     - level with ``core_clk`` in every domain
     - taken up by hold repair
     - shift only

The flat figures are the limits. The partition's share is taken from its built
tree. Its flops sit about 1.3 ns behind its early SRAM clocks by design (1.26
to 1.34 ns at slow in run closure-2, see SRAM clock offsets), which sets a
floor under its latency, so its share is 2.5 ns of insertion and 0.25 ns of
skew rather than the 2.0 ns first estimated. The top's share, up to the
partition pins, is the rest of the 5.1 ns. Once a partition is hardened its
internal latency is fixed, and the top balances its own flops to it. Skew
figures count flops only, and the SRAM offsets are reported beside them.

Built trees
~~~~~~~~~~~

The arrivals below are from the final layouts of run release-1.0 in func mode
(the partition's rows are unchanged from run closure-2).
They are late arrivals with the 5% derate, on wires extracted with the flow
platform's rules, as the clock tree check takes them. A partition's flops
count from its clock pin, so the flat figure adds the top's arrival at each
partition pin to the partition's arrival at each of its flops, over the top's
565 ``core_clk`` flops and the partitions' 8,972. Because the partition's own
figures start behind the driving cell of its constraints, the flat figure
counts that cell's few tens of ps twice.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` (ns)
     - slow
     - typical
     - fast
   * - partition flops, from its pin
     - 2.04 to 2.09, mean 2.06
     - 1.31 to 1.33, mean 1.32
     - 0.89 to 0.91, mean 0.90
   * - partition SRAM clock pins, before that mean
     - 1.26 to 1.34
     - 0.81 to 0.85
     - 0.55 to 0.58 (estimate)
   * - top, at the partition pins
     - 1.14 to 1.29
     - 0.74 to 0.84
     - 0.51 to 0.57
   * - top, its own flops
     - 3.43 to 3.59
     - 2.18 to 2.29
     - 1.46 to 1.53
   * - flat insertion (limit 5.1)
     - 3.18 to 3.59
     - 2.05 to 2.29
     - 1.40 to 1.53
   * - flat skew (limit 0.7)
     - 0.41
     - 0.24
     - 0.13

The partition meets its share with 0.41 ns of insertion and 0.20 ns of skew to
spare at slow. At slow the flat skew is 0.41 ns against 0.7 ns, a margin of
0.29 ns. Its early end is ``u_part0/u_acc1.acc_q[617]`` (3.18 ns), an
accumulator register of the partition whose clock pin the top reaches first,
and its late end is ``u_issue.index_3[8]`` (3.59 ns), a register of the issue
pipeline. The flat insertion stays 1.51 ns under its limit.

.. list-table::
   :header-rows: 1

   * - clock, slow
     - flops
     - insertion (ns)
     - skew (ns)
     - SRAM write port, before the flops' mean (ns)
   * - ``sa_clk``
     - 128
     - 2.53 to 2.61
     - 0.07
     - 1.28 (``u_buf_a``)
   * - ``sb_clk``
     - 128
     - 1.56 to 1.59
     - 0.03
     - 0.77 (``u_buf_b``)
   * - ``ring_clk``
     - 149
     - 1.28 to 1.35
     - 0.07
     -

In run release-1.0 ``sa_clk`` reaches its flops 0.09 ns inside its 2.7 ns
limit at slow.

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
in the 256x64 and the 2P. Note that the kit's fast SRAM views are characterized
at 1.32 V and -55 C, not -40 C like the cells, so every fast figure that
involves a macro is an estimate.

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
- On the buffers' write ports the same offset was planned on ``sa_clk`` and
  ``sb_clk``. As built, the write ports are 1.28 ns (``u_buf_a``) and 0.77 ns
  (``u_buf_b``) early at slow (run release-1.0, Built trees). The B side falls
  short of the plan, and hold repair covers the rest.
- On ``core_clk`` the top's tree puts ``u_map`` and both buffers' read ports
  1.16 ns ahead of the top's flops at slow (run release-1.0, clock tree check),
  against the 1.1 ns planned and the 1.01 ns sized above. Sign-off's hold
  check passes at every corner. Its worst hold slack is 0.070 ns at fast
  (estimate), on the B buffer's write port.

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
the run along the channel provides part of it. Setup then keeps about 4.7 ns
spare, which absorbs the spread of the delay cells. At fast the delay and the
insertion shrink together while the 1.0 ns stays, so hold binds at slow here.

Shift mode
~~~~~~~~~~

In shift every crossing becomes a hold path on ``scan_clk``, since the hold arc
of the IHP scan flop's D pin is unconditional. A path from a 2.7 ns sensor tree
into a 5.1 ns core tree would need over 2 ns of hold repair. The tree builder
sees ``scan_clk`` reach the four clock muxes and delays the legs into
``u_sa_clk_mux``, ``u_sb_clk_mux`` and ``u_ring_clk_mux`` itself, which brings
those trees level with the core tree without a delay chain of our own. Hold
repair takes the rest. Hold cells must stay under 10% of the standard-cell
area in each partition and in the top. In run release-1.0 hold repair left 13
cells in the partition (0.03% of its standard-cell area) and 406 at the top
(4.3%), as the clock tree check counts them.

Scan
----

Scan is full, and every flop is swapped to its scan twin at the end of the
floorplan.

- A partition has four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, stitched
  by location after a first global placement.
- The top has eight. Chains 0 to 3 run through the partitions' chains 0 to 3 in
  series, ``u_part0`` to ``u_part3``. Chains 4 to 7 hold the top's own flops of
  ``core_clk``, ``sa_clk``, ``sb_clk`` and ``ring_clk``, one domain a chain.
- No chain ends on a synchronizer's first stage.
- ``scan_en`` gets its own buffer tree, and the clock gates take their test
  enable from it.

A partition has 2,243 flops at synthesis, stitched into chains of 560, 561,
561 and 561 flops (run closure-2). Chains 0 to 3 of the top are therefore
2,240 and 2,244 flops long, 112 us a load at 20 MHz. The top's own 970 flops
make chains 4 to 7 of 565, 128, 128 and 149 flops.

In the 133 MHz grade the spare flops are scan flops and join the chains like
any other flop of their clock: the partition's 20 spread over its four chains
(565 to 566 flops, run grade133-4), and the top's 18 ``core_clk`` spares sit in
chain 4 (591 flops). A metal-only change that takes a spare flop therefore
leaves every chain as it is, and the scan shift check flushes the spares
with the rest.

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

Utilization counts standard-cell and macro area over core area. The flat
figure of the top counts every cell and macro inside the L, the partitions'
placed contents included, over the L's core area. That is the die less a
margin along the outer edges (10.08 um east and west, 11.34 um north and
south). Along the notch's inner edges the core reaches the die edge, so that
the lane beside the notch can hold its repeaters. A figure over the die area
is lower and is not used.

.. list-table::
   :header-rows: 1

   * - figure
     - core area
     - plan
     - measured
     - source
   * - partition
     - 1.247 mm2
     - 54%, within 1.5 points
     - 53.8% at floorplan, 55.0% after placement, 55.7% after routing
     - run closure-2, floorplan log, floorplan check, final summary
   * - top, flat over the L's core area
     - 6.482 mm2
     - 50%, within 1.0 point
     - 49.3% after placement, 50.0% after routing
     - run release-1.0, floorplan check
   * - top region alone
     - 1.353 mm2
     - 36% (estimate)
     - 33.3% after placement, 34.3% after routing
     - run release-1.0, floorplan check

The flat figure is a mean over two parts of the L whose sizes are fixed. The
partitions' column, 1,733.76 um wide over the core's height (5.164 mm2), is
53.1% full. The top region under the notch holds the top's 0.451 mm2 of cells
and SRAMs at placement. The partitions set the column and the serializer sets
the notch, so the top region can not shrink to the top's logic, which came to
about a third of its estimate. That region is only a third full, which keeps
the flat figure just under 50%.

The floorplan check holds the flat figure to 50% within 1.0 point, because the
column fixes it to within a point of the target. It holds the partition to 54%
within 1.5 points, because the partition's core is sized at 54% of the
synthesized cells with their scan flops and repair in placement adds about a
point.

133 MHz grade
-------------

Release 1.2 is a speed grade of release 1.1: the same function at both
levels with ``core_clk`` at 7.5 ns (133.33 MHz, setup uncertainty 0.225 ns),
in the place that release 1.1 takes in the chip. It is a new implementation
(``corr_part_133``, ``xcor_133``) from release 1.1's sources, on release
1.1's outline, ports, pins and pin order. Every other budget of this plan
holds as for release 1.0.

Starting point
~~~~~~~~~~~~~~

Run grade133-baseline (``make grade133-baseline``) times release 1.1's
sign-off layouts, func mode, with the grade's constraints. Only the slow
corner fails:

.. list-table::
   :header-rows: 1

   * - layout at 7.5 ns
     - WNS, slow
     - failing endpoints
     - hold, fast
   * - partition alone
     - -0.213 ns
     - 75
     - +0.075 ns
   * - top alone
     - +0.661 ns
     - 0
     - +0.057 ns
   * - flat
     - -0.213 ns
     - 300 (75 in each partition)
     - +0.057 ns

Each partition's 75 are the accumulators' add from ``product_q`` into
``u_acc1.acc_q`` (42) and ``u_acc0.acc_q`` (28), four ``u_acc0`` feedback
paths and one multiplier path into ``product_q``. With release 1.0's boundary
budget of 5.0 ns outside, 11 more fail at ``drain_ready`` (-0.057 ns).

Partition boundary
~~~~~~~~~~~~~~~~~~

The partition's port budgets are derived again from the flat timing of
release 1.1 at 7.5 ns. For each port, the top's share is the 5.0 ns budget
plus the partition's own slack under it less the flat slack of the same
path. The largest shares are 3.19 ns into ``drain_ready`` and 4.18 ns out of
``drain_valid``, where the top's result registers take the drain word; the
pair inputs take at most 1.3 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - top's share, measured
     - budget outside
     - inside, at 7.5 ns
   * - inputs (``pair_*``, ``ctl_*``, ``drain_ready``, ``scan_in``)
     - up to 3.19 ns
     - 4.0 ns
     - 3.5 ns (release 1.0: 3.33 ns)
   * - outputs (``ctl_busy``, ``drain_*``, ``scan_out``)
     - up to 4.18 ns
     - 5.0 ns
     - 2.5 ns (release 1.0: 3.33 ns)

Each side keeps at least 0.8 ns over what it was seen to use. The partition's
inputs reach their flops through up to 2.56 ns of logic (``drain_ready`` to
the drain's shift register), and its outputs leave flops within about 1 ns.

Clock latency between levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat limits stay 5.1 ns of insertion and 0.7 ns of skew. The partition's
share stays 2.5 ns and 0.25 ns, and the top balances its own flops to the
partitions' flops as before. The top hangs each SRAM clock pin on a buffer
beside the tapped tree net, so that the wire to a far SRAM does not load the
trunk (run grade133-3). Built trees of the grade, func mode, from its final
layouts:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` (ns)
     - slow
     - typical
     - fast
   * - partition flops, from its pin
     - 2.02 to 2.10
     - 1.29 to 1.35
     - 0.88 to 0.92
   * - top, at the partition pins
     - 1.05 to 1.12
     - 0.68 to 0.72
     - 0.46 to 0.49
   * - top, its own flops
     - 3.02 to 3.13
     - 1.92 to 1.99
     - 1.29 to 1.34
   * - flat insertion (limit 5.1)
     - 3.02 to 3.21
     - 1.92 to 2.07
     - 1.29 to 1.41
   * - flat skew (limit 0.7)
     - 0.19
     - 0.15
     - 0.12

Spare cells
~~~~~~~~~~~

The grade is a new base layout, so both levels carry spare cells for a later
metal-only change. The mix follows release 1.1's ECO, which added 175 gates
and 8 flops to the top:

.. list-table::
   :header-rows: 1

   * - kind
     - in release 1.1's patch
     - share
     - in a spare cluster
   * - AOI (a22oi, a21oi, a221oi)
     - 54
     - 31%
     - 2 a22oi_1, 1 a21oi_1
   * - NAND (nand2, nand3 and their b forms)
     - 39
     - 22%
     - 3 nand2_1
   * - inverters
     - 27
     - 15%
     - 2 inv_1
   * - NOR (nor2, nor3, nor4, nor2b)
     - 22
     - 13%
     - 2 nor2_1
   * - OAI (o21ai)
     - 14
     - 8%
     - 2 o21ai_1
   * - AND, OR, a21o (made of NAND or NOR and an inverter)
     - 14
     - 8%
     -
   * - XOR, XNOR
     - 5
     - 3%
     - 1 xor2_1
   * - buffers (added by the ECO's repair)
     - 18
     -
     - 1 buf_1, 1 buf_2
   * - MUX2
     - 0
     -
     - 1 mux2_1
   * - scan flops
     - 8
     -
     - 1 sdfrbpq_1

A cluster holds 16 gates and one scan flop in two rows, with five tie-low
and one tie-high cells that tie every input (eight loads a tie at most, the
Liberty's fanout limit). Clusters are dropped on a grid over the core after
the first global placement; a grid point whose rows a macro or halo cuts moves
by up to 0.3 of a step, or gets no cluster. Gates and ties are fixed and
``dont_touch``. The spare flop takes ``core_clk`` before the tree is built (at
the top, the ``core_clk`` mux's output), ``scan_en``, a reset tied high and a
data input tied low, and joins the scan chains when they are stitched. A
metal-only change that uses a spare flop keeps its chain as it is.

.. list-table::
   :header-rows: 1

   * - level
     - grid (um)
     - clusters
     - gates, flops, ties
     - share of placed cells
     - area with ties
     - reach, 95% of cells / all
   * - ``corr_part_133``
     - 285 x 146
     - 20
     - 320, 20, 120
     - 460 of 21,522 (2.1%)
     - 5,044 um2, 1.5% of the cell area
     - 142 / 166 um
   * - ``xcor_133``
     - 275 x 331
     - 18
     - 288, 18, 108
     - 414 of 6,900 (6.0%)
     - 4,540 um2, 3.9% of the top's cell area
     - 154 / 1,258 um

The grid pitches of ``flow/grade133.mk`` (260 x 130 um in the partition,
250 x 300 um at the top) are stretched to whole steps over each core. The
top's 288 gates and 18 flops are 1.6 and 2.2 times release 1.1's patch.
Reach is the distance from a logic cell, at its global placement, to the
nearest cluster. The top's far cells are repeaters in the partitions' west
channels, where no cluster fits. The partition's spares take 0.40 points of
its utilization, which is 55.4% after placement against the floorplan
check's 54% within 1.5 points; a first grid of 30 clusters took it to 55.6%.

Release 1.3, the pairing limit of 333 cycles and ID 03, took 17 of the top's
spare gates from three clusters beside ``u_buf_a`` (run record Release 1.3:
metal-only ECO of the 133 MHz grade's top). What remains for the next change:

.. list-table::
   :header-rows: 1

   * - level
     - gates left
     - flops left
     - taken by release 1.3
   * - ``xcor_133``
     - 271 of 288: 48 nand2, 30 nor2, 34 inv, 16 a21oi, 35 o21ai, 36 a22oi,
       18 xor2, 18 mux2, 18 buf_1, 18 buf_2
     - 18 of 18
     - 6 nand2, 6 nor2, 2 inv, 2 a21oi, 1 o21ai from ``spare_6`` (8),
       ``spare_7`` (6) and ``spare_9`` (3); ``spare_6`` has no nand2, nor2
       or a21oi left
   * - ``corr_part_133``
     - 320 of 320
     - 20 of 20
     - none

Rectangular derivative
----------------------

Release 1.4 (``xcor_rectangle``) is release 1.1's top in a second chip, in
which the serializer lies beside the block's east edge and the chip gives the
block a rectangle. Function, clocks, modes, resets, registers and ID are
release 1.1's at 8.333 ns. The top is release 1.1's patched RTL synthesized
anew, with the grade's spare cells, and the four partitions are release 1.0's
``corr_part`` as hardened (its GDS, abstract and Liberty views). Every budget
of this plan holds as for release 1.1, except for the outline and the pin
sides below.

The L cannot simply be filled out. Its bounding box is 7,476,888 um2, against
6,680,000 um2 for a rectangle, and at 50% flat utilization the same cells and
macros need 6.40 mm2 of core. The SRAMs also rule out a narrow top region: a
2P buffer is 685.49 um wide, so a top region beside a column of four
partitions would have to be at least 715 um wide, which makes a core of
7.3 mm2.

Outline
~~~~~~~

The top region is a vertical strip across the full height, between two
columns of two partitions. The west column keeps the partition's own sense
(pins on its east edge) and the east column is mirrored (pins on its west
edge), so that all 51 pins of every partition open straight into the strip,
with no lane between. The south row is also mirrored about the x axis, which
brings its pins to the upper part of its edge, so that all four partitions'
pins lie within 310 um of the strip's mid-height. Sensor B and the north
ports enter the strip at its ends. Sensor A comes in from the west along the
channel between the west column's partitions, as it did in the L, and the
result port leaves along the channel between the east column's partitions to
the east edge.

We considered two other shapes. A column of four partitions with the top
region at one end puts up to 2.2 mm of lane between a partition's pins and the
top region (the L's worst was 500 um). A horizontal strip between two rows of
two partitions, with every partition's pins facing a 19.68 um channel between
the columns, was the first version of this plan, and its review rejected it.
The partition nets leave their Metal3 pins into the channel, and the
partitions' abstract closes Metal3 and Metal5 over their ends, so they can use
only the channel's own 82 vertical Metal2 and Metal4 tracks. That is too few
for the 102 nets of the two partitions on each side of the strip.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - partition
     - release 1.0's abstract
     - 1,714.08 x 737.10 um
   * - margins
     - pins only, as in the L
     - 10.08 um (x), 11.34 um (y)
   * - channels
     - between the rows of each column, at most 20 um, on the 0.42 um grid
     - 19.74 um (slab pitch 756.84 um, as in the L)
   * - core height
     - two partitions and the channel, rounded up to whole rows (3.78 um)
     - 1,496.88 um (396 rows)
   * - flat area at placement
     - release 1.0's four placed partitions (4 x 685,982 um2), the SRAMs
       (350,789 um2) and the top's synthesized cells (71,422 um2) with half
       again for scan, port buffers, repair and spares, as release 1.2's top
       grew
     - 3.20 mm2 (estimate until placement)
   * - core width
     - 50% of the flat area over the core height, on the 0.48 um site grid
     - 4,278.24 um
   * - strip (top region)
     - core width less two partitions
     - 850.08 x 1,496.88 um (1.272 mm2), 36% full
   * - die
     - core and margins
     - 4,298.40 x 1,519.56 um (6,531,677 um2, limit 6,680,000)
   * - flat utilization
     - flat area over the core
     - 50.0% at placement (estimate)

The partition origins sit on the 0.48 um grid in x and the 0.42 um grid in
y. The partition's width is a whole number of 0.48 um sites and its height a
whole number of 0.42 um tracks, so a mirrored partition's pins stay on the
top's tracks.

Partitions and SRAMs
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - pins
   * - ``u_part0``
     - south-west, origin (10.08, 11.34)
     - MX
     - east edge, y = 453.7 to 734.3 um
   * - ``u_part1``
     - south-east, east of the strip
     - R180
     - west edge, y = 453.7 to 734.3 um
   * - ``u_part2``
     - north-west, origin (10.08, 768.18)
     - R0
     - east edge, y = 782.4 to 1,062.9 um
   * - ``u_part3``
     - north-east, east of the strip
     - MY
     - west edge, y = 782.4 to 1,062.9 um
   * - ``u_buf_b``
     - strip, centred, at its south end
     - MX (pins north)
     -
   * - ``u_map``
     - strip, centred, above the B buffer's band
     - R0 (pins south)
     -
   * - ``u_buf_a``
     - strip, centred, above the map, its pins at the sensor A channel
     - MX (pins north)
     -

The SRAMs keep a 15 um halo and the partitions 2 um, as in the L. The B buffer
stands at the strip's south end beside sensor B's pins. Its pins face a band
of about 120 um, which the map's pins face from above, since the map's data
register feeds the B buffer's address (edge m+2 of Pairing and issue). The A
buffer stands above the map with its pins at the height of the sensor A
channel, so that sensor A's bus and clock reach its write port as soon as they
leave the channel. The strip above the A buffer's band, about 700 um, holds
the issue's output stage, the drain, the ring and run control, where the
north row's pins open and the north ports come in. Beside the SRAMs the strip
keeps a column of about 62 um of rows on each side, through which the south
row's nets reach the logic. Scan chains 0 to 3 still run through ``u_part0``
to ``u_part3`` in series, each hop across the strip.

The pair path (edges m+4 to m+5) runs from the output stage to the partition
pins, at most about 0.6 mm. The A buffer's data register lies next to the
output stage and the B buffer's about 0.8 mm from it, within one cycle.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers, pitch
   * - west, centred on the west channel
     - ``sa_*`` (20)
     - Metal3 and Metal5, 0.84 um
   * - south, in the strip's west column of rows beside the B buffer
     - ``sb_*`` (20)
     - Metal2 and Metal4, 0.96 um
   * - east, centred on the east channel
     - ``res_*`` (35), from south to north ``res_valid``, ``res_ready``,
       ``res_last``, ``res_data[0]`` to ``res_data[31]``
     - Metal3 and Metal5 in turn, 0.42 um (0.84 um on each layer)
   * - north, centred on the strip
     - ``core_*``, ``ring_*``, ``scan_*`` (43)
     - TopMetal1, 3.28 um
   * - partition edge facing the strip
     - all 51 partition ports
     - Metal3, 2 um long

The result port's order and positions are given to the serializer's owner in
the integration notes.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

Each channel has Metal3 and Metal5 at 0.42 um, 47 tracks a layer over its
19.74 um, and rows for repeaters. The west channel carries sensor A's 20 nets
over 1,714 um, as the L's did (25 nets on 66 usable tracks in run
release-1.0). The east channel carries the result port's 35. The partition
nets never leave the strip. At the strip's mid-height the vertical cut crosses
the south row's 102 nets in the two side columns, each 62 um wide with 129
Metal2 and 129 Metal4 tracks. The floorplan check counts nets against free
tracks in both channels and across the side columns.

Power grid
~~~~~~~~~~

The grid is the L's. TopMetal2 straps run east-west over the whole block,
4.0 um wide with 4.0 um between the two of a pair, at 63.07 um, a pitch that
divides the slab pitch (756.84 um), so that one pair lies in each channel and
feeds its rows. The straps land on the partitions' TopMetal1 supply pins, whatever their
orientation, and are the block's supply pins. No TopMetal2 line is wider than
5 um, so the kit's wide-line spacing rule (TM2.bR) is not in play. TopMetal1
and Metal4 straps run north-south at a pitch of 75 um and feed the strip's
rows and those of the channels. Over the partitions their obstructions stop
them. The SRAMs get Metal5 straps across their Metal4 supply pins.

The chip feeds the straps at the block's west and east edges. A strap is
4,298 um long (15.6 ohm at 0.0145 ohm a square). The block draws about 80 mA
(95 mW at 1.20 V, run release-1.1) over 24 VDD straps, 3.3 mA each. Spread
evenly and fed from both ends, that drops 3.3 mA x 15.6 ohm / 8 = 6.4 mV
(0.5%) along a strap, against the top's share of 18 mV (1.5%). Fed from one
end only, it would be 26 mV, so both ends must be fed. Sign-off feeds the grid
over every TopMetal2 strap, which gives less.

Clocking
~~~~~~~~

``core_clk`` enters on the north edge over the strip. The four partitions'
clock pins lie at y = 535.9 um (south row) and 980.7 um (north row), on either
side of the strip, 222 um from its mid-height, so the tree builder reaches
them at nearly equal delays from a trunk down the strip. As in the L, the top
balances its own flops to the partitions' 2.06 ns inside, so we expect about
1.2 ns at the partition pins and 3.3 ns at the top's flops at slow, against
the 5.1 ns and 0.7 ns limits.

``sa_clk`` runs 1,714 um along the west channel and at most 0.4 mm to the A
buffer's write port and the capture flops, as in the L (1.86 to 1.90 ns in the
grade, once each SRAM clock buffer stood beside its tap rather than at the
SRAM pin, which the derivative does too). ``sb_clk`` runs about 0.3 mm up the
side column to the B buffer. Both stay under 2.7 ns. Each sensor's data
follows its clock over the same route, so its hold margin at the capture flop
is kept as in Sensor capture. The SRAM clock offsets are those of the L.

The result port's outputs and ``res_ready`` run 1,714 um along the east
channel, with repeaters in its rows. Their 3.0 ns budgets count from the mean
arrival of ``core_clk``, so about 5 ns is left for the register, the wire and
its repeaters.

Spares and port buffers
~~~~~~~~~~~~~~~~~~~~~~~

The top takes the grade's spare cluster, with clusters only inside the strip,
so none is in a channel. The grade's 250 x 300 um grid leaves 11 clusters in
the strip. A grid of 210 x 180 um gives 22 (352 gates and 22 flops, against
the grade's 288 and 18), and 95% of the top's cells lie within 123 um of one
at placement. Each input port's buffer is
placed at the row nearest its pin and fixed there, and its diode beside it.
Every input pin has rows within about 20 um: the channels' rows for
``sa_*`` and ``res_ready``, the side column for ``sb_*`` and the strip's north
end for the north ports. Repair then works around them.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - limit
     - source
   * - partition cells
     - 18,367 (2,243 flops) at ``LAGS`` = 10, 21,161 after routing
     - 18,000 (estimate)
     - run closure-2, synthesis and final summaries
   * - top cells
     - 3,592 (970 flops), 6,610 after routing
     - 10,000 (estimate)
     - run release-1.0, synthesis and final summaries
   * - placed cells, flat
     - 91,254
     - about 82,000
     - run release-1.0, final summaries
   * - partition outline
     - 1,714.08 x 737.10 um
     - 54% utilization
     - run closure-2
   * - outline
     - 2,491.20 x 3,001.32 um (7,476,888 um2), notch 747.36 x 1,202.04 um
     - 7,590,000 um2, partitions' column at 70%
     - run closure-2
   * - channels
     - 19.74 um (sensor A), 4.20 um (quiet), 19.68 um beside the notch
     - 20 um
     - run closure-2
   * - ``core_clk`` flat insertion and skew, slow
     - 3.18 to 3.59 ns, 0.41 ns
     - 5.1 ns, 0.7 ns
     - run release-1.0, Built trees
   * - ``frame_cycles``
     - 540
     - 600
     - run closure-2, workload run
   * - level-1 region sum
     - 99.2% of 40 bits
     - no wrap at 65,536 frames
     - exact
   * - pixel sums
     - 99.6% of 24 bits
     - no wrap
     - exact
   * - lane tracks
     - 151 nets on 277 usable tracks at the worst cut
     - no overflow
     - run release-1.0, floorplan check
   * - corridor tracks
     - 39 of 48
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
   * - IR drop per level, worst rail
     - 0.06% partition, 0.08% top
     - 1.5% a level, 3% in all
     - run closure-2, sign-off
