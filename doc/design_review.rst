Cuttack-XCOR design review
==========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it and its budgets recomputed,
and each finding below is a case that failed. The plan was then fixed as
listed, and no requirement was eased. A second review covered run control and
resets, and its fixes are now part of Cuttack-XCOR interface (sections Run
control, Requests that meet, Resets and Register ring).

Each serious finding has a covering test. A testbench check is named by the
run that holds it (the ``+test`` plusarg of the top-level testbench) and by
the prefix of the message that it prints. A check made through the run
comparison prints its message on every run, with the cause and frame count,
and every other check prints only when it fails. Layout findings name the make
target or the row of the run table that covers them, or say that no run has
covered them yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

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
     - Run ``arming``, check "R1: B offset" (B offset by 0 and +-50 ns, the
       clear swept across the gap start, both sides must start on the same
       frame). Run ``errors``, check "R1: B misses a frame" (cause PAIRING).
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
     - Run ``resets``, checks "R2: clean run after a core reset between
       runs", "R2: sensor A reset in mid-run", "R2: sensor B reset in
       mid-run" and "R2: ring reset in mid-run". Run ``sweep``, check
       "sweep: sensor A reset" (at steps of 10 ns across a frame end). Run
       ``traffic``, check "R7: traffic run" (back-to-back runs with the
       sensors streaming through the drain).
   * - R3
     - ``ring_rst_n`` clears the request and the payload while the core's
       first synchronizer stage already holds the request. One cycle later the
       core writes zero to map word 0.
     - serious
     - The payload registers have no reset and load only while the handshake
       is idle.
     - Run ``ring``, checks "R3: ring reset at byte", "R3: ring reset" (N
       cycles into a MAP write) and "R3: MAP word 0 after a ring reset", for
       a reset in each ring cycle of a map write.
   * - R4
     - The four-phase crossing takes about 6 ring cycles. A shorter packet sent
       back to back overwrites the single holding register, and the ring has
       no ready.
     - serious
     - Fixed 8-byte packets and a handshake that completes within 7 ring
       cycles. Map read-back goes through a staging register. The interface
       states the packet rate.
     - Run ``ring``, checks "R4: back-to-back FETCH of FRAMES", "R4: FRAMES"
       (after back-to-back writes) and "R4: MAP word" (256 back-to-back map
       writes read back).
   * - R5
     - Settings were refused during a run, ABORT included. With N = 65,536 and
       the sensors stopped at frame 100, only ``core_rst_n`` ends the run, and
       the results are lost.
     - serious
     - ABORT and status reads are accepted during a run. Other writes during a
       run are acknowledged, dropped and flagged.
     - Run ``abort``, checks "R5: waiting for frames that never come", "R5:
       ABORT after the sensors stop" and "R5: after ABORT". Run ``traffic``,
       check "traffic: drops in a run".
   * - R6
     - A cut at y = 2,100 um in the channel beside the notch crosses 39
       north-edge nets and 68 partition nets against about 54 usable vertical
       tracks.
     - serious
     - The partition's drain bus is 8 bits (51 pins). Partition pins sit on
       the lower east edge, so only ``u_part3``'s nets use the channel.
       North-edge nets run on TopMetal1 over the partitions' macro-free east
       ends and on TopMetal2. The floorplan check counts tracks at each cut.
     - Floorplan check (``make check-floorplan``, lines ``channels``,
       ``tracks-lane`` and ``tracks-chan``), run floorplan-1 of the run
       table. Top global route (``make xcor-route``), record Top level clock
       trees and routing: no overflow in its last run.
   * - R7
     - With the level-1 read on odd frames only, an unconditional level-1
       write at a+4 copies the level-0 record into the level-1 record on every
       even frame.
     - minor
     - The level-1 record is read and written on odd frames only. The bin
       partial stays in the level-0 record.
     - Run ``traffic``, check "R7: traffic run" (runs of 1 to 5 frames
       compared word for word with the model). Run ``workload``, check
       "workload" (24 frames).
   * - R8
     - The alignment buffers read in 6.56 to 6.86 ns at slow, not 5.2 ns. That
       leaves 0.8 ns on the m+2 to m+3 path before any early-clock credit.
     - minor
     - Budget 6.9 ns, clock these macros early and register their outputs at
       the pins.
     - Sign-off timing of the routed top (slow setup, fast hold, both
       modes), record Top level clock trees and routing. Whole sign-off of
       both levels at slow, typical and fast, and flat timing across the
       hierarchy (``make check-flat-timing``), record First whole sign-off
       of both levels.
   * - R9
     - SRAM input hold reaches 1.16 ns at slow at 0.35 ns clock slew and
       about 0.5 ns at fast. The kit's fast SRAM views are at -55 C, not
       -40 C.
     - minor
     - The clock offset of each macro type is sized from the hold tables at
       the tree's slew (Cuttack-XCOR plan, section Clocking). The documents
       state the -55 C views.
     - Records Early SRAM clock in the partition and Top level clock trees
       and routing (SRAM clock offsets and hold cells of both levels, fast
       hold of the top).
       Clock-tree check (``make check-clock-tree``) and hold at every
       corner, record First whole sign-off of both levels.
   * - R10
     - The plan's 48% top utilization divided by die area, while the limit is
       on core area.
     - minor
     - The flat figure over the L's core area is the one that counts, with
       the top region's own density recorded beside it.
     - Floorplan check (``make check-floorplan``, line ``utilization``), run
       floorplan-1 of the run table: 49.0% flat, top region 34.2%.
   * - R11
     - A ring packet or sensor frame that starts in the first cycles after a
       reset ends is dropped while the reset synchronizer still holds the
       domain, and nothing says when the port accepts again.
     - minor
     - The interface states, for each reset, when its port accepts again. The
       first-access test uses that point.
     - Run ``resets``, checks "R11: WRITE on the first edge after a core
       reset", "R11: START right after a sensor A reset" (and B) and "R11:
       FETCH on the third edge after a ring reset". Run ``ring``, check
       "second review 3: WRITE on the third edge after a ring reset".
   * - R12
     - A slot is released only after it is processed, so a sensor can lead by
       about 2.5 frames at 200,000 frames/s before it overruns, not by 4.
     - minor
     - The interface states the tolerated lead (see I1).
     - Run ``errors``, checks "R12: A leads by 290 cycles" and "R12: B leads
       by 310 cycles".

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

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
     - Run ``resets``, check "second review 1: same map after a core reset
       in mid-run". Run ``sweep``, check "sweep: MAP word 0 after a core
       reset in a MAP write". The simulator cannot show the corruption
       itself, so these checks only show that the map keeps its contents.
   * - S2
     - A START that arms late in a frame gap can arm the two sides on
       different frames.
     - serious
     - The core arms only when it observes the second ``fval`` fall of a gap.
       A common gap of at least 200 ns is required.
     - Run ``arming``, check "second review 2: clear ends" (60 and 300 ns
       before ``fval`` rises, no arming in that gap).
   * - S3
     - A ring reset in the middle of forwarding joins the head of one packet
       to the tail of the next, and the next node takes it as a write.
     - serious
     - After a ring reset the node forwards nothing until a byte with
       ``sop``. A byte with ``sop`` discards an incomplete packet.
     - Run ``ring``, check "second review 3: WRITE on the third edge after a
       ring reset" (a reset at each byte of a forwarded packet), with the
       ring monitor's check "ring: ring_out completed a packet that a ring
       reset had cut".
   * - S4
     - While only the core is in reset, ring writes are lost or replayed
       afterwards, and a START taken just before a core reset starts a run
       after it.
     - serious
     - ``core_ready`` is synchronized into ``ring_clk``. While it is low the
       node clears any pending request, drops requests as the interface's
       Register ring says and sets ``core_dropped``. Every reset is at least 200 ns long.
     - Run ``resets``, checks "core reset: node status" and "second review
       4: START". Run ``sweep``, checks "sweep: core reset at step" (a
       FRAMES write is never replayed) and "second review 4: START at step".
   * - S5
     - It was not defined whether the drain belongs to the run, so a START
       could clear results that had not yet been drained.
     - serious
     - The block is busy from START until the last result word is
       transferred. START, settings and map writes are dropped and flagged
       until then. ABORT during the drain has no effect.
     - Run ``traffic``, checks "R7: traffic run" (START, ABORT and writes
       sent in the drain), "traffic: STATUS", "traffic: FRAMES after a run"
       and "traffic: MAP written in a run". Run ``abort``, check "ABORT in
       the drain".
   * - S6
     - An early end had no defined frame count or stopping point, and a core
       reset during a run had no defined result.
     - minor
     - The core finishes the frame being issued and drains, with the
       completed-frame count in the header. A core reset discards the run and
       drains nothing.
     - Run ``abort``, check "second review 6: ABORT in mid-issue". Run
       ``resets``, checks "core reset in mid-run" and "second review 6: core
       reset in the drain".

Found while writing the interface
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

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
     - Run ``errors``, checks "R12: A leads by 290 cycles", "R12: B leads by
       310 cycles", "overrun on A" and "overrun on B".

Rectangular derivative
----------------------

The derivative's floorplan (plan, Rectangular derivative) was reviewed before
any layout, from the requirements and the plan alone. The first version put
the top region in a horizontal strip between two rows of partitions, with
every partition's pins facing a 19.68 um channel between the columns. The
review broke it on lane capacity (D2), and the plan was rewritten around a
vertical strip between two columns, into which every partition's pins open.
The findings below are those of that review, with the fix in the plan as it
now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Sensor A's pins, centred on the strip at y = 930.9 to 947.7 um, land
       on the A buffer's halo. The nearest row lies 52 um south, so neither
       port buffers nor diodes can stand beside the pins.
     - moderate
     - Sensor A enters along the west channel, whose rows lie beside its
       pins, and the A buffer's pins face the channel's mouth.
     - ``make check-floorplan-rectangle`` (pins), and the place stage's log
       of run rectangle-1 (port buffers held at their pins)
   * - D2
     - The partition nets leave their Metal3 pins into the 19.68 um channel,
       and the abstract closes Metal3 and Metal5 over the partitions' ends.
       Only the channel's 82 Metal2 and Metal4 tracks are left for 102 nets
       on each side of the strip.
     - moderate
     - Vertical strip between the partitions' columns. Every partition's pins
       open into it, and no partition net runs in a channel.
     - ``make check-floorplan-rectangle`` (tracks), and the global route of
       run rectangle-1 (no overflow)
   * - D3
     - The strip's TopMetal1 and Metal4 straps run on over the partitions'
       TopMetal1-free ends, through the lanes that the track count relies on.
     - moderate
     - With the vertical strip no net runs over the partitions' ends, so the
       straps there take no track that is counted.
     - ``make check-floorplan-rectangle`` (tracks)
   * - D4
     - The IR drop was carried over from the L, and the plan did not say
       where the supply enters. A 4 um TopMetal2 strap across the block fed
       from one edge drops 14 mV under the SRAMs' current alone.
     - moderate
     - The plan derives the drop for straps fed at both the west and east
       edges (6.4 mV, 0.5%) and states that both ends must be fed.
     - Sign-off's IR check on xcor_rectangle
   * - D5
     - About 45 input ports (``sb_*`` and the north ports) have no row within
       737 um, so their buffers and diodes can't stand beside them.
     - minor
     - Every input pin has rows within about 20 um in the vertical strip, and
       each port buffer is fixed on the row nearest its pin.
     - The place stage's log of run rectangle-1, and the antenna checks of
       its route stage
   * - D6
     - The result outputs would run 1,554 um from the drain to the east
       pins, with about 1.8 ns left if the 3.0 ns budget counted from the
       ideal clock edge.
     - minor
     - The budget counts from the mean ``core_clk`` arrival, which leaves
       about 5 ns. The outputs run along the east channel, with repeaters in
       its rows.
     - Sign-off's timing check on xcor_rectangle (setup at slow)
   * - D7
     - The plan said that the partition's width and height are whole
       multiples of both grids. 1,714.08 / 0.42 and 737.10 / 0.48 are not.
     - minor
     - The sentence now gives only the multiples that keep a mirrored
       partition's pins on the top's tracks (width on 0.48 um, height on
       0.42 um).
     - no test, a statement of the plan
