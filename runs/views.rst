Hand-off constraints and shift-mode timing views
================================================

The hand-off views of every release (1.0 to 1.4) had two faults that chip
integration would have timed the block with. Neither touched the RTL or a
layout, so the views of each release were rebuilt from its final database,
unchanged, in run views-1.

Faults
------

The views' ``xcor_func.sdc`` and ``xcor_shift.sdc`` were copies of the
sign-off constraints in ``constraints/`` (release 1.2 and 1.3 took the grade's
func file and release 1.0's shift file). Those source the sign-off command's
SDC helper by an absolute path, set ``::clock_tree_built`` to 0 unless a flow
has set it, propagate the clocks only when it is 1, and write the result-port,
ring and shift budgets as ``{*}[at_mean_arrival CLOCK]``. Outside the flow the
helper is either missing, so the file stops at the source line, or it answers
``-clock CLOCK`` with no reference pin, since the flag is 0. We loaded the
delivered ``xcor_func.sdc`` of release 1.0 into a plain ``sta`` session with
the hand-off netlist and SPEF on this machine, where the helper exists. The
clocks stayed ideal, and the output path of ``res_data[0]`` at slow was timed
from a 0.77 ns arrival against a 5.08 ns required time. With the new file the
same path arrives at 4.29 ns against 8.59 ns, as in sign-off.

The top's Liberty views were written from ``constraints/xcor_views.sdc``,
which holds ``scan_mode`` and ``scan_en`` at 0 and defines no ``scan_clk``. In
that mode the muxes block ``scan_clk`` and every ``scan_out`` is gated to 0,
so the views held no arc on ``scan_in`` or ``scan_out``. The views check
required arcs on ``res_*``, ``ring_*``, ``sa_*`` and ``sb_*`` only, and of the
SDCs it matched only the port patterns, so it passed both faults.

Fix
---

- ``flow/xcor/views.tcl`` with ``flow/xcor/handoff_sdc.tcl`` writes each
  hand-off SDC from the signed-off constraints and the final database, with
  all three corners loaded and the wires extracted. The clocks are propagated,
  every port list is spelt out, each ``at_mean_arrival`` is replaced by
  ``-clock CLOCK -reference_pin`` and the register that the helper picks for
  the three corners together, ``constraints/`` files that a file sources are
  read in place, and the helper's source line is dropped. Any other variable,
  ``{*}``, ``if`` or ``source`` stops the build. Given a copy of
  ``constraints/xcor_func.sdc`` with the output load moved into a variable,
  the session stopped on that line and wrote no file.
- ``constraints/xcor_shift_views.sdc`` (``scan_mode`` and ``scan_en`` at 1,
  ``scan_clk`` alone, propagated) gives ``xcor_shift_slow.lib``, ``_typ`` and
  ``_fast``, one corner a session, for every release.
- The views check reads the shift views as it reads the func views and
  requires setup and hold on every ``scan_in`` bit and a clock-to-output arc
  on every ``scan_out`` bit against ``scan_clk``. Each hand-off SDC must be
  plain SDC and must load without a warning in an ``sta`` session with only
  the hand-off netlist and SPEF, the partition's Liberty view and the kit.
  There every port's worst setup and hold slack is compared with that of the
  sign-off constraints on the same netlist and SPEF, read in sign-off's order.

Results of run views-1
----------------------

Reference registers that the hand-off SDCs name, and the largest difference
between a port's slack with the hand-off SDC and with the sign-off
constraints, over all ports, on the hand-off netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - release
     - ``core_clk`` reference
     - ``ring_clk`` reference
     - ``scan_clk`` reference
     - func, slow / typ / fast
     - shift, slow / typ / fast
   * - 1.0
     - ``u_issue.issue_slot[1]``
     - ``u_ring_node.hold_address[6]``
     - ``u_run_ctrl.wait_count[2]``
     - 19.1 / 11.9 / 5.5 ps
     - 50.3 / 0.0 / 0.0 ps
   * - 1.1
     - ``u_run_ctrl.g_sa_sync[4].u_sync.stage_q[1]``
     - ``u_ring_node.packet_address[6]``
     - ``u_run_ctrl.run_number[0]``
     - 20.6 / 9.5 / 4.8 ps
     - 46.6 / 0.0 / 0.0 ps
   * - 1.2
     - ``u_drain.res_data[13]``
     - ``u_ring_node.hold_write``
     - ``u_issue.pair_count_a[16]``
     - 11.0 / 8.0 / 8.5 ps
     - 31.3 / 7.1 / 0.9 ps
   * - 1.3
     - ``u_drain.res_data[13]``
     - ``u_ring_node.hold_write``
     - ``u_issue.pair_pixel[17]``
     - 10.8 / 7.5 / 8.5 ps
     - 9.5 / 6.8 / 1.0 ps
   * - 1.4
     - ``u_run_ctrl.g_sa_sync[3].u_sync.stage_q[1]``
     - ``u_ring_node.packet_data[15]``
     - ``u_run_ctrl.g_sb_sync[7].u_sync.stage_q[0]``
     - 18.3 / 15.2 / 5.8 ps
     - 0.9 / 0.9 / 0.0 ps

Sign-off takes the register nearest the mean at each corner (at slow in
release 1.0, ``u_run_ctrl.dropped`` for ``core_clk``), and the hand-off one
register for all three corners, so the differences are real and not
rounding. The check's limit is 100 ps, twice the worst of them. The shift
views of every release hold 59 setup and 59 hold arcs (every input, the eight
``scan_in`` bits among them) and 104 clock-to-output arcs (two on every
output, the eight ``scan_out`` bits among them), all against ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - check
     - before (the delivered views)
     - run views-1, every release
   * - views check
     - cannot run (no shift views); with the func views copied in as shift
       views, 214 of 595 comparisons missed: both SDCs not plain, 137 port
       slacks, every ``scan_in`` and ``scan_out`` arc at each corner
     - 652 comparisons, 0 missed, 24 to 33 s a release
   * - views check self-test
     - 3 cases
     - 7 cases, each failing on its named line
   * - abstract check
     - passes
     - passes (6 items, 5 for release 1.4)

Sign-off reads the flow's constraints and the partitions' views, which did not
change. It ran on all seven configurations in run views-1 on the working
build, one at a time (5.8 to 10.8 minutes each), and each ended SIGNOFF PASS
with the released figures (setup at slow +0.897 ns for corr_part, +1.705 for
xcor, +1.640 for xcor_eco1, +1.045 for corr_part_133, +0.953 for xcor_133,
+0.957 for xcor_133_eco1 and +1.587 for xcor_rectangle).


Release run
-----------

Run release-views was ``make signoff`` from a clean checkout of commit
``9010a9f`` into an empty build folder, with CI beside it. It took 77 minutes,
rebuilt every release, and ran the sign-off command on all seven
configurations: corr_part, xcor, xcor_eco1, corr_part_133, xcor_133,
xcor_133_eco1 and xcor_rectangle each ended SIGNOFF PASS with its record
compared. The own checks passed on every release, the views check (652
comparisons, 0 missed) and the abstract check of each among them, and
``make check-views-selftest`` then passed its seven cases on that build.
Every level's final DEF, and every view of the top of every release, came
out byte for byte as in run views-1, and a following ``make`` left the
committed pictures unchanged. ``signoff run --release`` was not run, since
no sign-off configuration and no layout changed. CI (``.ci/run``) passed its
21 steps in 28.3 minutes from a clean clone of the same commit with an
empty HOME, beside the release run, and in 20.6 minutes alone, just over the
20-minute aim with no step changed (the three bench and coverage steps took
410, 289 and 159 s).

Not checked, and weaknesses
---------------------------

- One reference register serves three corners, so the hand-off budgets differ
  from the signed-off ones by up to 50.3 ps (shift, slow) on the hand-off
  netlist and SPEF. The views check tolerates 100 ps, so a reference register
  up to that far from sign-off's would pass it.
- The comparison uses the hand-off SPEF, one nominal extraction, while
  sign-off times slow with max RC and fast with min RC. Slacks on the hand-off
  netlist and SPEF are therefore not sign-off's figures, only their budgets
  are compared.
- In the ideal-clock self-test case ``res_data`` does not move, because the
  launching register and the reference register lose the same latency. The
  case fails on ``res_ready`` and the sensor ports, and the ring ports move by
  only 0.10 to 0.20 ns.
- The hand-off SDCs were read by OpenSTA alone. No other SDC reader, and no
  machine without the sign-off command, was tried; the plain check stands in
  for both.
- The shift views also carry ``scan_clk`` arcs on the functional ports,
  which the tester drives in shift. The check compares them with the layout
  but requires only the scan ports' arcs.
