Mutant survivors of both levels
===============================

The mutants check draws 30 mutants over all modules and 20 more in control
logic at each level, and a run of the testbench must fail on each. The
partition's draw mutates ``dut.u_part0`` inside the top-level testbench, so
everything it changes has to show at the top's ports. The last whole runs
(``build/signoff/corr_part_pass`` and ``build/signoff/xcor``) left six
survivors in the partition and five in the top, besides two mutants proved
equivalent.

We read the RTL around each survivor and worked out what it changes at the
top's ports and under which stimulus. Two can be seen there, and new checks
now catch both. The other nine change nothing at the top's ports under any
input, for the reasons given below. The RTL was not changed.

Checks that answer a survivor
-----------------------------

Partition 3 holds bit 27 of a level-1 sum at 0. A level-1 accumulator reaches
bit 27 (134,217,728) only after more than four bins of full counts, since one
bin adds at most 510 x 510 x 128 = 33,292,800 to each lag. No run came near
it, because the workload's 24 frames are mostly random and give 12 bins. R5 in
the abort run now sends 28 frames of full counts before the sensors stop, so
even ``AB1[9]`` and ``BA1[9]`` collect five bins and every level-1 accumulator
passes bit 27. The model checks the stream as before, and the mutant's run
ends with::

    R5: ABORT after 28 frames of full counts: cause ABORT, 28 frames, first frames A2 B2 of 1 arming points, NO MATCH

Top 0 raises B's frame error event in every cycle of the synchronized error
level instead of its first. The level lasts two cycles, until the run disarms
the side, so the cause is unchanged and the flag differs only if CLEAR_FLAGS
is taken in exactly the second cycle, where the mutant sets it again. No run
wrote CLEAR_FLAGS near a frame error. The errors run now sends one CONTROL
write of ABORT with CLEAR_FLAGS across the end of a short frame on each side.
If the run still ends with the frame error, the error came before the write,
so the write must have cleared its flag. The interface specification
(Requests that meet) now states this. The sweep halves the write's offset from
the frame end until the cause turns from ABORT to the frame error (7 runs),
then tries 6 offsets around the turn, because there the phases of the sensor,
ring and core clocks decide the cycle. Each run reads STATUS once the drain
starts and is then cut short by a core reset, so it takes about 15 us. The
mutant's run fails at the turn::

    ABORT and CLEAR_FLAGS 17.5 ns after a short frame on B: the run ended with FRAME_B, yet its flag is still set

In scratch builds of the mutated top it failed in the same way with seeds 2
to 5, at 15.9 to 22.4 ns after the frame end.

We also state the drain's latency in the interface specification (Run
control), and the workload run now fails if the first result word is not
launched 540 or 541 core cycles after the later sensor edge that ends the last
frame. This does not answer top 31, which moves the clear's wait rather than the
settle before the drain, but no run checked that settle before, and a shorter
one still gives a correct stream.

Survivors that the ports cannot show
------------------------------------

- Partition 20 and 96 let the partition's drain start while its pipeline is
  still busy. The top raises ``ctl_drain`` only after the issue is idle and
  the 17 settle cycles have passed, while a partition's pipeline empties
  within five cycles of its last pair, so ``pipe_idle`` is always 1 there.
- Partition 106 loads ``in_count_b_q`` while ``pair_valid`` is low. The issue
  stage changes ``pair_count_b`` only with ``pair_valid`` and holds it until
  the partition's next pair four cycles later, so the mutant loads the same
  count one cycle late, a cycle before its first use.
- Partition 90 reads the level-1 record on even frames too, in a cycle where
  the macros are otherwise idle. Its data reaches the read register after the
  level-0 write has taken its operands, and every later use reads the macros
  again first (the next pair, or the drain's sum reads). Sign-off's rule for
  unused reads does not cover it, because the read register changes.
- Partition 91 drops the reset of ``sum_read_q``. The macro enables take a
  synchronous reset, so no read follows while the partition's reset is low,
  which lasts at least the two edges of its synchronizer, and ``sum_read_q``
  is 0 after the first of them. The address it advances is reloaded when a
  drain starts.
- Top 29 and 94 hold ``read_done_q`` at 1 in partition 0 or 1, and top 104
  sets it after writes as well as reads. The read register then loads in
  every cycle, or after writes, instead of only after reads. A macro's output
  changes only on a read (``A_REN`` is low on a write, so no data passes
  through), so the register loads the value it already holds.
- Top 31 counts the clear's wait 0, 3, 4, so CLEAR looks at ``part_busy``
  after two cycles instead of four. The partitions raise ``ctl_busy`` in the
  second cycle of CLEAR, so the run still waits for the whole 256-cycle clear.

The proofs of the mutants check cut out instances, and so treat the macros'
outputs (29, 94, 104) and the partitions' ``ctl_busy`` (31) as free inputs.
At the partition's own level its inputs are free as well, so 20, 96, 106 and
90 are visible there, and only a bench of the partition alone could drive
them so.

.. list-table::
   :header-rows: 1

   * - level, number
     - module
     - change
     - why no run caught it
     - answer
     - rerun
   * - corr_part 3
     - ``corr_acc_bank``
     - level-1 sum bit 27 stuck at 0
     - no level-1 accumulator reached bit 27
     - R5 (abort run) at 28 frames of full counts
     - caught by test=abort
   * - corr_part 20
     - ``corr_drain``
     - ``pipe_idle`` stuck at 1 in ``start``
     - ``ctl_drain`` never meets a busy pipeline
     - none, not visible at the top
     - survived
   * - corr_part 90
     - ``corr_part``
     - ``in_bin_q`` stuck at 1 in ``mem_enable_q``
     - extra read whose data is never used
     - none, not visible at the top
     - survived
   * - corr_part 91
     - ``corr_drain``
     - ``sum_read_q`` never reset
     - the macros' synchronous reset holds the read off
     - none, not visible at the top
     - survived
   * - corr_part 96
     - ``corr_part``
     - ``|stage_q`` stuck at 0 in ``pipe_idle``
     - as 20
     - none, not visible at the top
     - survived
   * - corr_part 106
     - ``corr_part``
     - ``pair_valid`` inverted for ``in_count_b_q``
     - the top holds the count between pairs
     - none, not visible at the top
     - survived
   * - xcor 0
     - ``xcor_run_ctrl``
     - ``~sb_frame_error_seen`` stuck at 1
     - no CLEAR_FLAGS near a frame error
     - ABORT with CLEAR_FLAGS swept across a short frame (errors run)
     - caught by test=errors
   * - xcor 29, 94
     - ``corr_part`` (partitions 0, 1)
     - ``read_done_q`` stuck at 1
     - the macro output holds between reads
     - none, not visible at the ports
     - survived
   * - xcor 31
     - ``xcor_run_ctrl``
     - ``wait_count[1]`` stuck at 1 in the clear's increment
     - ``part_busy`` is already high at the earlier look
     - none, not visible at the ports
     - survived
   * - xcor 104
     - ``corr_part`` (partition 1)
     - ``mem_write_q`` stuck at 0 in ``read_done_q``
     - a write leaves the macro output unchanged
     - none, not visible at the ports
     - survived

Scores
------

Both checks were rerun with ``--only lock,design,bench,coverage,mutants`` on
the testbench of this record, into ``/var/cache/xcor/h1/corr_part`` and
``/var/cache/xcor/h1/xcor``. The draws did not move with the drain's new
reset, only one line number of the partition's list. The bars are 26 of 30
and 14 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - corr_part, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - corr_part, control logic
     - 16 of 20 (80.0%)
     - 16 of 20 (80.0%)
   * - xcor, all modules
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - xcor, control logic
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)

The bench's runs together took 9.25 s in the top's rerun (8.97 s before) and
8.09 s in the partition's (8.70 s before, on a busier machine). The errors run
gains 26 short runs and R5 25 frames. Every run still passes on both levels'
netlists, where gatesim gave 16 of 16 items at each level
(``/var/cache/xcor/h1/gatesim_xcor``, ``/var/cache/xcor/h1/gatesim_corr_part``).

Open
----

The nine survivors above remain, each for the reason given. They would go
only with a proof that models the macros and the partitions, or with a bench
of the partition alone, and neither was tried.
