Power and IR drop at full-rate traffic
======================================

Sign-off takes the power of each level from the testbench's workload run,
averaged over the run's streaming interval, and the static IR drop at that
power. The figures here come from run closure-2, the whole sign-off runs of
both levels on the layouts of commit ``255d890``. Files are named relative to
each level's sign-off folder (``build/signoff/corr_part/`` and
``build/signoff/xcor/``). Power is taken at the typical corner (1.20 V, 25 C)
only. The SRAM power comes from the kit's typical SRAM Liberty, and the IR
analysis sees each SRAM, and at the top each partition, through its abstract
view. Every figure below that holds SRAM power, the totals and the IR drops
among them, is therefore an estimate.

Streaming interval
------------------

The workload run sends 24 frames on a trigger period of 5,000 ns
(200,000 frames/s), with ``FRAMES`` set to 23. The testbench prints the window
that it measures (``bench/run.test=workload.log``, the same at both levels)::

    stream: frames 2 to 25 on A, 2 to 25 on B, issue of the last ends by 219184.0 ns
    FIGURE stream_start_ns 97199
    FIGURE stream_end_ns 219183

``[power] from_ns`` and ``to_ns`` name these two figures, so power is averaged
from 97,199 ns to 219,183 ns. The window opens at the first rise of the run's
first frame and closes 512 ``core_clk`` cycles after the later fval fall of
its last, 121,984 ns in all (``workload_ns`` in ``report.json``). It holds all
24 frames of the run and none of the map load, arming or drain. That is
196,700 frames/s over the window, 1.6% under the trigger rate, because the
window holds 23 trigger periods and then the transfer and issue of the last
frame. The core issues 12,288 pairs in about 14,637 cycles (the testbench runs
``core_clk`` at 8.334 ns). Its issue logic is idle in 88 of every 600 cycles,
and each partition takes a pair every fourth cycle while a frame is issued.

Power split
-----------

Both power checks pass, with every pin annotated from the run::

    corr_part  total : 19 mW on the run test=workload, mode func, corner typ_1p20V_25C
    xcor       total : 95.42 mW on the run test=workload, mode func, corner typ_1p20V_25C
               note: activity is counted from 97199 to 219183 ns of the run's 299928
               note: each corr_part counts with the 19 mW of its own run

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``corr_part``
     - ``xcor``
   * - RM_IHPSG13_1P_256x64, record (estimate)
     - 11.73 (4 macros)
     - 46.91 (16, in the partitions)
   * - RM_IHPSG13_2P_512x32, alignment buffers (estimate)
     -
     - 8.66 (2 macros)
   * - RM_IHPSG13_1P_256x32, map (estimate)
     -
     - 2.23
   * - clock
     - 1.54
     - 2.79, and 6.17 in the partitions
   * - sequential
     - 3.68
     - 4.72, and 14.73 in the partitions
   * - combinational
     - 2.05
     - 1.01, and 8.21 in the partitions
   * - leakage, included above
     - 0.005
     - 0.002, and 0.019 in the partitions
   * - total (estimate)
     - 19.00
     - 95.42

The figures are from each level's ``report.json`` (``macro_power_mw``,
``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``,
``leakage_power_mw``, ``power_mw``), with each macro's share from
``power/instances.tsv``. The top counts each partition as one macro at the
19.00 mW of the partition's own run, whose activity is that of ``u_part0`` in
the same workload run. The other three partitions receive the same number of
pairs and were not measured on their own.

Run signoff-1 recorded 6.24 mW and 33.39 mW. Those were averages over the
whole workload run of 299,928 ns, map load, arming and drain included, on the
layouts of commit ``5b2114c``, and they do not describe full-rate traffic.

SRAM power against the plan
---------------------------

Cuttack-XCOR plan (section Power grid and IR drop) estimates the SRAMs at
about 84 mW at 200,000 frames/s from the kit's typical Liberty. Sign-off gives
57.8 mW, 31% less, and the record SRAMs are 32.5% under the plan:

.. list-table::
   :header-rows: 1

   * - macros
     - accesses a frame and macro, RTL
     - accesses in the window, per macro
     - plan (mW)
     - sign-off (mW, estimate)
     - from the counted accesses (mW, estimate)
   * - 16 x 1P_256x64
     - 192 reads, 192 writes (level 0 every pair, level 1 on odd frames)
     - 4,603 reads, 4,602 writes (RTL 4,608 each)
     - 69.5
     - 46.91 (-32.5%)
     - 70.43 (+1.3%)
   * - 2 x 2P_512x32
     - 256 writes on the sensor clock, 512 reads
     - 6,144 writes, 12,281 reads (RTL 6,144, 12,288)
     - 11.7
     - 8.66 (-26.0%)
     - 11.91 (+1.8%)
   * - 1P_256x32
     - 512 reads
     - 12,283 reads (RTL 12,288)
     - 2.7
     - 2.23 (-17.3%)
     - 2.65 (-1.9%)
   * - all 19
     -
     -
     - 83.9
     - 57.80 (-31.1%)
     - 84.98 (+1.3%)

The RTL makes exactly the accesses that the plan counts. A partition macro is
enabled for the level-0 read and write of every pair and for the level-1 read
and write of pairs with ``pair_bin`` set, which is every pair of an odd frame
(``mem_enable_q`` and ``mem_write_q`` in the partition). The map and both
buffers are read once for every pair, and each buffer is written once for
every sensor beat. The counts in the window come from the duties of
``A_MEN``, ``A_WEN`` and ``A_REN`` in ``activity/activity.tcl`` times the
clock cycles in the window, and they match the RTL to within 7 accesses a
macro. The last pairs' accesses fall just after ``to_ns``.

The energies are also the plan's. ``power/power.tcl`` reads
``power/macro0.lib`` to ``macro2.lib``, which differ from the kit's typical
views only in the timing type of the read arc and in how one load limit is
written, so the clock-pin energies are those that the plan used (49.634 pJ a
read and 63.437 pJ a write for the 256x64, 42.317 and 36.010 pJ for the 2P,
26.006 pJ for the 256x32). They are scalars, so the slews and loads at the
macro pins do not enter. Neither fewer accesses, nor another corner, nor reads
that the RTL does not make explain the difference.

The difference lies in how the power analysis weights the access states. The
Liberty puts an access's energy on the rising clock edge under a ``when``
condition over the three enables, and the analysis takes the chance of each
condition as the product of the pins' duties, as if the pins were
independent. In this design they are not. The wrappers drive ``A_REN`` with
``enable & ~write``, the buffers' write port with ``A_MEN`` equal to
``A_WEN``, and their read port with ``B_MEN`` equal to ``B_REN``. For a
partition macro, with duties of 0.629, 0.419 and 0.315 on ``A_MEN``, ``A_WEN``
and ``A_REN``, this gives (``u_mem0``, fractions of the window's clock
cycles):

.. list-table::
   :header-rows: 1

   * - ``A_CLK`` condition
     - energy (pJ)
     - cycles, counted
     - weight in the analysis
   * - ``A_MEN & !A_WEN & A_REN`` (read)
     - 49.634
     - 0.3145
     - 0.1148
   * - ``A_MEN & A_WEN & !A_REN`` (write)
     - 63.437
     - 0.3144
     - 0.1808
   * - ``A_MEN & A_WEN & A_REN``
     - 72.557
     - 0
     - 0.0829
   * - ``!A_MEN & A_WEN & !A_REN`` (level-1 slot of an even frame)
     - 0.527
     - 0.1049
     - 0.1067
   * - ``!A_MEN`` with ``A_REN``
     - 0.310, 1.940
     - 0
     - 0.1167
   * - clock-pin power
     -
     - 4.273 mW
     - 2.803 mW

In effect the analysis charged 37.1 pJ an access against the 56.5 pJ mean of
a read and a write. For the buffers and the map the weight of an access
becomes the square of the enable's duty instead of the duty, which keeps 50%
of the write power (duty 0.504 on ``sa_clk``) and 84% of the read power (duty
0.839). The idle cycles in the window cost nothing in the Liberty, and they
act only by lowering the duties that these products are taken from.

We recomputed each macro's internal power from the products above, the
annotated activity and ``power/macro*.lib``, and it matches
``power/instances.tsv`` to within 0.001 mW for all seven instances (for
``u_mem0``, 2.968 mW). Replacing the clock-pin part with the counted accesses,
and keeping the analysis's figures for the address, data and mask pins, gives
the last column of the SRAM table, which agrees with the plan to within 2% for
each type. The rate in the window is 1.6% under the plan's, and the data and
address pins, which the plan leaves out, add 0.08 to 0.19 mW to each record
SRAM and buffer. At counted SRAM power a partition draws about 24.9 mW and the
block about 122.6 mW (estimates), against 19.00 and 95.42 mW from sign-off.

The sign-off configuration was not changed for this record. ``[power]
macro_mw`` adds a fixed power to every instance of a macro, and 1.47 mW a
1P_256x64, 1.62 mW a 2P_512x32 and 0.42 mW for the map would bring sign-off's
totals and its IR analysis up to the counted power.

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - level, rail
     - drop (estimate)
     - worst node
     - limit
     - plan, run closure-1 (worst rail)
     - at counted SRAM power (bound, estimate)
   * - ``corr_part``, VDD
     - 0.675 mV, 0.056%
     - ``clkbuf_0_core_clk`` (1,694.16, 219.75 um)
     - 1.5% (18 mV)
     - 0.06%
     - 1.02 mV, 0.085%
   * - ``corr_part``, VSS
     - 0.770 mV, 0.064%
     - ``port_diode_0`` (1,705.20, 215.46 um)
     - 1.5% (18 mV)
     - 0.06%
     - 1.16 mV, 0.097%
   * - ``xcor``, VDD
     - 0.938 mV, 0.078%
     - ``clkbuf_0_sa_clk`` (20.60, 755.55 um)
     - 1.5% (18 mV)
     - 0.09%
     - 1.29 mV, 0.107%
   * - ``xcor``, VSS
     - 0.906 mV, 0.076%
     - ``clkbuf_12_0__f__0218_`` (1,759.16, 676.32 um)
     - 1.5% (18 mV)
     - 0.09%
     - 1.25 mV, 0.104%

Drops and worst nodes are the ``drop/VDD`` and ``drop/VSS`` items of each
level's ``report.json``, from ``ir/VDD.log`` and ``ir/VSS.log``. The partition
was solved at 19.0 mW (15.8 mA) over its 39 TopMetal1 pin shapes, and the top
at 95.4 mW (79.5 mA) over its 122 TopMetal2 pin shapes, against the plan's
70 mA for the SRAMs alone. Each level uses about a twentieth of its share, and
the two levels' worst drops add up to 0.134% on VDD and 0.140% on VSS against
3% in all.

The worst nodes lie away from the SRAMs. In the partition they are at the east
end beside the ports and the clock root, under the corridor that the
partition keeps free of TopMetal1, while the macros' own supply nodes drop at
most 0.21 mV on VDD and 0.23 mV on VSS (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``). At the top the VDD node is the ``sa_clk`` root at the
west edge in the sensor A channel, and the VSS node lies in the gap east of
the partitions. The buffers' nodes drop up to 0.44 mV on VDD and 0.67 mV on
VSS, and the partitions, each a single load at the top, 0.08 to 0.09 mV.

The last column bounds the drop at the counted SRAM power. The grid is
resistive and every load draws from it in the same sense, so no drop grows by
more than the largest factor applied to any load. That factor is 1.51 in the
partition (its macros) and 1.38 at the top (the buffers).

Verdicts and what was not checked
---------------------------------

Power and IR pass at both levels. The first whole runs failed only where
``runs/signoff.csv`` still held the figures of run signoff-1, power among
them, and lacked ``bench_stream_start_ns`` and ``bench_stream_end_ns``. The
top's ``levels`` check failed on the partition's verdict::

    SIGNOFF FAIL corr_part (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL xcor (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

Recording runs of both levels on the same layouts then wrote the figures to
``runs/signoff.csv`` and gave the same power and IR figures to the last
digit::

    SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, faults, record

These were not checked:

- Power was taken at the typical corner only. The kit's 256x64 views give
  53.3 and 42.1 pJ for a write and a read at slow, and 78.4 and 65.4 pJ at
  fast, which is characterized at -55 C.
- Glitch power is left out, since the activity comes from a simulation
  without cell delays.
- Partitions 1 to 3 were not measured on their own.
- Only static drop was analysed. Dynamic drop and current density were not
  judged, although ``ir/*.current.csv`` holds each segment's current.
- The counted SRAM figures and the IR bounds are our own arithmetic on the
  run's files and are not sign-off figures.
