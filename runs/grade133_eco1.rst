Release 1.3: metal-only ECO of the 133 MHz grade's top
=======================================================

Release 1.3 raises the pairing limit of the grade from 300 to 333
``core_clk`` cycles, so that at 7.5 ns the tolerated frame-end lead is
2.4975 us, within one cycle of release 1.1's 2.5 us, and the ID reads
``0x5843_03LL``. Nothing else changes. The change is made in metal on
release 1.2's routed top (``build/xcor_133/final.def``, byte for byte
release 1.2's), with the spare cells that release 1.2 placed for it. The
partitions are ``corr_part_133``, unchanged.

The RTL and bench changes are ``eco/grade133_eco1/rtl.patch`` and
``tb.patch``, which make applies after release 1.1's patches to a copy under
``build/xcor_133_eco1/src``. The copy is synthesized as the grade's top was
(``flow/xcor/grade133_eco1.mk``), and the ECO stage is
``flow/xcor/spare_eco.tcl``.

Goals before the first trial
----------------------------

``flow/xcor/spare_patch.py`` and the spare mapping ran before the ECO stage
first did, and their figures set the goals of ``signoff/xcor_133_eco1.toml``
(commit ``2f199ca``, ahead of the stage's first run):

- ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  at most 0, as a metal-only change must.
- ``nets_rerouted`` at most 72. The patch maps to 17 spare gates, which drive
  17 new nets, read 17 nets of the start layout and take over the loads of 4
  more. A gate's inputs lie on at most two tie nets, since each tie serves
  eight consecutive inputs, so at most 34 tie nets change: 17 + 21 + 34 = 72.

The cone
--------

The patch step simulates release 1.2's netlist (the hand-off netlist of
``build/xcor_133/views``) and the patched synthesis over 655,360 random
patterns, in five batches of different bias so that wide compares are hit,
with registers, macros and ports as sources keyed by name and ``scan_en`` and
``scan_mode`` held at 0. Eight endpoints differ::

    spare patch:   u_ring_core.fetch_data[8]/D differs in 236 of 655360 patterns
    spare patch:   u_run_ctrl.cause_valid/D differs in 2 of 655360 patterns
    spare patch:   u_run_ctrl.pairing_timer[0]/D differs in 45 of 655360 patterns
    spare patch:   u_run_ctrl.pairing_timer[1]/D differs in 22 of 655360 patterns
    spare patch:   u_run_ctrl.run_cause[0]/D differs in 11 of 655360 patterns
    spare patch:   u_run_ctrl.run_cause[1]/D differs in 5 of 655360 patterns
    spare patch:   u_run_ctrl.run_cause[2]/D differs in 6 of 655360 patterns
    spare patch:   u_run_ctrl.run_cause[3]/D differs in 5 of 655360 patterns

These are the registers that the RTL change reaches: the timer holds at its
limit, so only bits 1:0 of its next value differ between 300 and 333, the
pairing event feeds only the cause registers, and ID bit 8 is read through
``fetch_data[8]``. For each, the step then looks for one net of the layout
whose loads can take a net of the new netlist with every endpoint it reaches
then equal, and builds that net from nets that the layout holds already:

.. list-table::
   :header-rows: 1

   * - layout net (driver)
     - loads moved
     - endpoints fixed
     - gates of the new netlist
   * - ``_0495_`` (``_3060_``)
     - 2
     - ``cause_valid``, ``run_cause[3:0]``
     - 5: the compare with 333 and the event
   * - ``_0699_`` (``_3264_``)
     - 1
     - ``fetch_data[8]``
     - 1 a221oi
   * - ``_2610_`` (``_5175_``)
     - 1
     - ``pairing_timer[0]``
     - 6
   * - ``_2611_`` (``_5176_``)
     - 1
     - ``pairing_timer[1]``
     - 6

Synthesis of the cone with every cell barred but the spare clusters' kinds
shares the three copies of the compare and gives 17 gates: 6 nand2, 6 nor2,
2 inv, 2 a21oi and 1 o21ai. Put into the layout's model in place of the four
nets, the mapped cone equals the new netlist at all 8 endpoints, and at every
other, over a second draw of 655,360 patterns. The four old drivers keep
their inputs and drive nothing.

Spares taken
------------

The stage places each gate at the mean of the pins it connects to and takes
the nearest free spare of its kind. Distance is from that place to the spare:

.. list-table::
   :header-rows: 1

   * - cluster
     - spares taken
     - distance (um)
   * - ``spare_6``
     - 3 nand2, 2 nor2, a21oi, o21ai, inv (8)
     - 111 to 280
   * - ``spare_7``
     - 2 nand2, 2 nor2, a21oi, inv (6)
     - 55 to 245
   * - ``spare_9``
     - 1 nand2, 2 nor2 (3)
     - 246 to 251

The three clusters lie beside ``u_buf_a``. Every other spare input stays on
its tie net, and no taken spare has an input left tied.

.. image:: ../doc/xcor_133_eco1_change.png
   :alt: Release 1.3's change on the top's layout

Spares taken (hatched) and rerouted nets beside ``u_buf_a``.

Reroute
-------

The stage destroys the wires of every net whose pins changed and routes them
again, incrementally, with nothing else touched:

- 17 new nets (``eco133_*``);
- 17 layout nets that gain loads: ``pairing_timer[8:0]``, ``_0462_``,
  ``_0489_``, ``_0491_``, ``_0612_``, ``_0644_``, ``net2696``, ``net2747`` and
  ``net2884``;
- 4 layout nets that lose their loads (``_0495_``, ``_0699_``, ``_2610_``,
  ``_2611_``), which keep only their drivers;
- 9 tie nets (``spare_6_lo_0`` to ``_3``, ``spare_7_lo_0`` to ``_3``,
  ``spare_9_lo_1``).

No cell is removed or placed, so release 1.2's fill cells stay where they
are and no gap opens in the rows; the stage checks every cell against the
start, fill included, and sign-off's base-layer comparison agrees. The final
layout then goes through extraction, the merged GDS and the hand-off views
as release 1.2's did. Detailed routing left no DRC violation and no antenna
violation. The stage's
comparison of every net's wire with the start finds exactly these 47 nets
changed, and sign-off's ``nets_rerouted`` counts 47 as well.

Timing at 7.5 ns
----------------

The stage's own timing on extracted wires, before and after, in ns::

    eco: scene        setup before    after  hold before    after (ns)
    eco: func_slow           0.884    0.887        0.194    0.194
    eco: func_typ            2.313    2.312        0.132    0.132
    eco: func_fast           2.979    2.979        0.076    0.076
    eco: shift_slow          4.271    4.269        0.194    0.194
    eco: shift_typ           6.407    6.406        0.131    0.131
    eco: shift_fast          7.649    7.649        0.076    0.076
    eco: func violations of max slew 0 -> 0, max capacitance 0 -> 0, max fanout 0 -> 0

and at the pins that changed their driver (func mode)::

    spare eco: slack at _3721_/A1, setup 3.046 -> 1.413 ns, hold 0.490 -> 0.571 ns
    spare eco: slack at _3061_/B, setup 3.098 -> 1.707 ns, hold 0.443 -> 0.521 ns
    spare eco: slack at _3267_/A1, setup 3.568 -> 2.857 ns, hold 0.488 -> 0.686 ns
    spare eco: slack at u_run_ctrl.pairing_timer\[0\]$_DFFE_PP0P_/D, setup 4.233 -> 2.678 ns, hold 0.225 -> 0.288 ns
    spare eco: slack at u_run_ctrl.pairing_timer\[1\]$_DFFE_PP0P_/D, setup 4.231 -> 2.655 ns, hold 0.267 -> 0.470 ns

The compare is a chain of nine spare gates spread over three clusters, and
its paths lose up to 1.63 ns but keep 1.4 ns or more. Nothing broke a limit,
so no spare buffer or inverter was needed for repair.

Sign-off, run grade133-eco1-1 (``signoff run --record`` on the build above),
against release 1.2's run release-1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, func, slow
     - +0.953 ns
     - +0.957 ns
   * - hold slack, fast
     - +0.087 ns
     - +0.087 ns
   * - flat setup, func, slow / flat hold, shift, fast
     - +0.814 / +0.034 ns
     - +0.814 / +0.035 ns
   * - wire length
     - 700,079 um
     - 705,752 um
   * - power over the streaming interval
     - 93.4 mW
     - 93.4 mW
   * - static IR drop, worst rail
     - 0.080%
     - 0.080%
   * - ``bench_frame_cycles``
     - 541
     - 541
   * - cells at synthesis / placed (the top's own)
     - 3,554 / 6,900
     - 3,595 / 6,900

The frozen check kept all seven items: ports, pins, pin order, outline,
placement, base layers (the same cells in the same places, fill included)
and clock tree, each with 0 changes. The goals read 0, 0, 0, 0 and 47 (at
most 72). The hand-off LEF has release 1.2's class, size, pins and pin
shapes (``check-footprint-133-eco1``); its obstructions differ where wires
moved (24,939 rectangles against 24,880).

What failed on the way
----------------------

- The first draw of the patch step, 40,960 patterns, found only three
  endpoints (``fetch_data[8]`` and ``pairing_timer[1:0]``): the pairing
  event needs the run state, an unpaired frame end and the timer at its
  limit at once, which that draw hit once at most. At 655,360 patterns all
  eight appear, which the RTL confirms, and sign-off's equivalence check
  proves the result.
- The first cone read ``_0495_`` as a leaf after an earlier substitution had
  taken that net's loads, which would have read the old compare. The step
  now reads such a net from the substitution's output.
- A trial sign-off run while the partition's own report was older than its
  rebuilt GDS checked DRC inside the four partitions, with the extra rules,
  for over half an hour, and was stopped. In ``make signoff`` the partition
  runs first.

Release run
-----------

Run release-1.3 ran ``make signoff`` from a clean checkout of commit
``6cdab20`` into an empty build folder, in 41 minutes: all six
configurations ended SIGNOFF PASS with their records compared, and the own
checks passed on every release. ``signoff run --release`` on
xcor_133_eco1 then passed as well (384 s). The final DEFs of all six levels
equal those of the builds above byte for byte, release 1.3's that of run
grade133-eco1-1, so the figures above are the release's. A following
``make`` left the committed pictures unchanged. CI (``.ci/run``, 18 steps)
passed in 18.1 minutes on a clean clone of the same commit, beside the
release run.

xcor_133_eco1 kept its frozen table and met its goals in the release run.
The own checks on release 1.3's layout (``make checks-133-eco1``) passed with
their self-tests: scan shift through every chain, reset, clock trees at
every corner and mode, flat timing at 7.5 ns in both modes at three corners,
TopMetal2 spacing, floorplan, hand-off views, abstract, and the LEF
footprint against release 1.2's. The bench tests the pairing limit in time
at 7.5 ns and fails on release 1.2's 300 cycles. ``signoff/pending`` is
empty, and no target of release 1.3 is open.

Open points and weaknesses
--------------------------

- The patch step decides which endpoints differ by random simulation, so an
  endpoint that no pattern excites would be missed. Sign-off's equivalence
  check of the final netlist against the patched synthesis is the proof, and
  it passed.
- A substitution replaces one net of the layout. No single net fed both the
  pairing event and the timer's two next-state bits, so the timer's bits
  took their own next-state gates beside the shared compare. A search that
  also tried pairs of nets could use fewer spares.
- The stage has no repair of its own: a setup, hold, slew, load or fanout
  miss that the change caused would stop it, and a spare buffer or inverter
  would have to be placed by a further step. None was needed here.
- After release 1.3 the top holds 271 free spare gates and all 18 spare
  flops, and ``spare_6`` has no nand2, nor2 or a21oi left (Cuttack-XCOR
  plan, Spare cells).
