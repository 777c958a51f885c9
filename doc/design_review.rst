Cuttack-XCOR design review
==========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it and its budgets recomputed,
and each finding below is a case that failed. The
plan was then fixed as listed, and no requirement was eased. A second review
covered run control and resets, and its fixes are now part of Cuttack-XCOR
interface (sections Run control, Requests that meet, Resets and Register
ring).

Each serious finding has a covering test. Bench checks are named as a run of
the top-level testbench and a check within it. Layout findings are covered by
a run of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both ``fval`` rise within tens of ns, and the arm reaches each sensor
       clock through its own synchronizer. A can start on frame j+1 and B on
       frame j. Every pair is then A(t+1) x B(t), and nothing flags it.
     - serious
     - Arm only in a gap where both ``fval`` are low (refined by S2). The core
       checks that the two sides' frame ends stay within the pairing window
       and ends the run with PAIRING otherwise.
     - bench run arming, check arm_offset_sweep; bench run errors, check
       pairing_skewed_frame
   * - R2
     - A core reset alone between runs leaves the write pointers at 6 against
       a release pointer of 0, so the next run overruns and issues old slots.
       A sensor reset mid-run moves the Gray pointer from 011 to 000. Sensors
       left armed after a run fill all slots during the drain, and the next
       run pairs old frames.
     - serious
     - Arming clears both write pointers and the release pointer. A pointer is
       read only while its side reports armed. Both sides disarm after frame
       N - 1. Errors count only while armed, and a reset of a domain while
       armed ends the run. Bin parity counts from the run's first frame.
     - bench run resets_mid, check reset_then_clean_run; bench run
       backtoback, check streaming_through_drain
   * - R3
     - ``ring_rst_n`` clears the request and the payload while the core's
       first synchronizer stage already holds the request. One cycle later the
       core writes zero to map word 0.
     - serious
     - The payload registers have no reset and load only while the handshake
       is idle.
     - bench run ring, check ring_reset_each_cycle
   * - R4
     - The four-phase crossing takes about 6 ring cycles. A shorter packet sent
       back to back overwrites the single holding register, and the ring has
       no ready.
     - serious
     - Fixed 8-byte packets and a handshake that completes within 7 ring
       cycles. Map read-back goes through a staging register. The interface
       states the packet rate.
     - bench run ring, check back_to_back_writes
   * - R5
     - Settings were refused during a run, ABORT included. With N = 65,536 and
       the sensors stopped at frame 100, only ``core_rst_n`` ends the run, and
       the results are lost.
     - serious
     - ABORT and status reads are accepted at any time. Other writes during a
       run are acknowledged, dropped and flagged.
     - bench run abort, check abort_stopped_sensors
   * - R6
     - A cut at y = 2,100 um in the channel beside the notch crosses 39
       north-edge nets and 68 partition nets against about 54 usable vertical
       tracks.
     - serious
     - The partition's drain bus is 8 bits (51 pins). Partition pins sit on
       the lower east edge, so only ``u_part3``'s nets use the channel.
       North-edge nets run on TopMetal1 over the partitions' macro-free east
       ends and on TopMetal2. The floorplan check counts tracks at each cut.
     - run: top global route
   * - R7
     - With the level-1 read on odd frames only, an unconditional level-1
       write at a+4 copies the level-0 record into the level-1 record on every
       even frame.
     - minor
     - The level-1 record is read and written on odd frames only. The bin
       partial stays in the level-0 record.
     - bench run lengths, check level1_odd_even
   * - R8
     - The alignment buffers read in 6.56 to 6.86 ns at slow, not 5.2 ns. That
       leaves 0.8 ns on the m+2 to m+3 path before any early-clock credit.
     - minor
     - Budget 6.9 ns, clock these macros early and register their outputs at
       the pins.
     - run: sign-off timing, slow/typical/fast, both modes
   * - R9
     - SRAM input hold reaches 1.16 ns at slow at 0.35 ns clock slew and
       about 0.5 ns at fast. The kit's fast SRAM views are at -55 C, not
       -40 C.
     - minor
     - The clock offset of each macro type is sized from the hold tables at
       the tree's slew (Cuttack-XCOR plan, section Clocking). The documents
       state the -55 C views.
     - run: sign-off timing, slow/typical/fast, both modes
   * - R10
     - The plan's 48% top utilization divided by die area, while the limit is
       on core area.
     - minor
     - The flat figure over the L's core area (50%) is the one that counts,
       with the top region's own density (36%) recorded beside it.
     - run: utilization check
   * - R11
     - A ring packet or sensor frame that starts in the first cycles after a
       reset ends is dropped while the reset synchronizer still holds the
       domain, and nothing says when the port accepts again.
     - minor
     - The interface states, for each reset, when its port accepts again. The
       first-access test uses that point.
     - bench run resets_mid, check first_access_after_reset
   * - R12
     - A slot is released only after it is processed, so a sensor can lead by
       about 2.5 frames at 200,000 frames/s before it overruns, not by 4.
     - minor
     - The interface states the tolerated lead (see I1).
     - bench run errors, check lead_at_limit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An asynchronous core reset near a clock edge moves the map SRAM's
       inputs inside its setup and hold window. The map is corrupted, and the
       next run uses it without any sign.
     - serious
     - Flops that drive macro pins have no asynchronous reset. Their enables
       are reset synchronously from the synchronized reset. The map keeps its
       contents through every reset.
     - bench run resets_mid, check map_after_core_reset (the simulator cannot
       show the corruption itself)
   * - S2
     - A START that arms late in a frame gap can arm the two sides on
       different frames.
     - serious
     - The core arms only when it observes the second ``fval`` fall of a gap.
       A common gap of at least 200 ns is required.
     - bench run arming, check late_gap_arm
   * - S3
     - A ring reset in the middle of forwarding joins the head of one packet
       to the tail of the next, and the next node takes it as a write.
     - serious
     - After a ring reset the node forwards nothing until a byte with
       ``sop``. A byte with ``sop`` discards an incomplete packet.
     - bench run ring, check no_spliced_packet
   * - S4
     - While only the core is in reset, ring writes are lost or replayed
       afterwards, and a START taken just before a core reset starts a run
       after it.
     - serious
     - ``core_ready`` is synchronized into ``ring_clk``. While it is low the
       node clears any pending request, drops WRITE and FETCH and sets
       ``core_dropped``. Every reset is at least 200 ns long.
     - bench run resets_min, check core_reset_drops_ring_writes; bench run
       resets_mid, check no_start_after_core_reset
   * - S5
     - It was not defined whether the drain belongs to the run, so a START
       could clear results that had not yet been drained.
     - serious
     - The block is busy from START until the last result word is
       transferred. START, settings and map writes are dropped and flagged
       until then. ABORT during the drain has no effect.
     - bench run abort, check start_during_drain; bench run abort, check
       abort_during_drain
   * - S6
     - An early end had no defined frame count or stopping point, and a core
       reset during a run had no defined result.
     - minor
     - The core finishes the frame being issued and drains, with the
       completed-frame count in the header. A core reset discards the run and
       drains nothing.
     - bench run abort, check early_end_frame_count; bench run resets_mid,
       check core_reset_no_stream

Found while writing the interface
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The lead of about 2.5 frames in R12 can never be reached. The pairing
       check ends the run once the two sides' ends of a frame are more than
       300 ``core_clk`` cycles apart, long before any overrun.
     - minor
     - The interface states the pairing window of 300 cycles (2.5 us) as the
       tolerated lead. An overrun remains only for a sensor that outruns the
       block's processing.
     - bench run errors, check lead_at_limit; bench run errors, check
       lead_beyond_limit
