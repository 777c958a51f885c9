Cuttack-XCOR interface
======================

Cuttack-XCOR pairs the frames of two photon-counting sensors, A and B, and
accumulates their pseudo-cross correlation over two multi-tau levels. This
note gives everything that is visible at the top level's ports and registers,
in enough detail to verify the block from it. Sizes follow the parameter
``LAGS`` (lags per level), which is 10 in this design. It describes release
1.1, and the revision table at the end lists what the other releases do
differently.

Ports
-----

Every port is a plain CMOS level. Clocks, resets and data of a group belong to
the clock named in the group.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - main clock, 120 MHz (8.333 ns), or 133 MHz (7.5 ns) in releases 1.2
       and 1.3
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - asynchronous reset of the core domain, active low
   * - ``sa_clk``, ``sb_clk``
     - in
     - 1
     - 
     - forwarded sensor clocks, 100 MHz
   * - ``sa_rst_n``, ``sb_rst_n``
     - in
     - 1
     - sa_clk, sb_clk
     - asynchronous reset of each sensor side, active low
   * - ``sa_data``, ``sb_data``
     - in
     - 16
     - sa_clk, sb_clk
     - pixel bus, two 8-bit counts per beat, ``data[7:0]`` is the even pixel
   * - ``sa_fval``, ``sb_fval``
     - in
     - 1
     - sa_clk, sb_clk
     - frame valid
   * - ``sa_lval``, ``sb_lval``
     - in
     - 1
     - sa_clk, sb_clk
     - line valid
   * - ``res_data``
     - out
     - 32
     - core_clk
     - result word
   * - ``res_valid``, ``res_last``
     - out
     - 1
     - core_clk
     - result word valid, last word of a result stream
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - the receiver takes the word
   * - ``ring_clk``
     - in
     - 1
     - 
     - register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - asynchronous reset of the ring node, active low
   * - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data``
     - in
     - 1, 1, 8
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data``
     - out
     - 1, 1, 8
     - ring_clk
     - ring bytes to the next node
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 20 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - test mode select and shift enable, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - scan chains 0 to 7

All inputs are sampled and all outputs launched on the rising edge of their
clock.

Sensor ports
------------

A frame is the period in which ``fval`` is high. A beat is a rising edge of the
sensor clock at which ``fval`` and ``lval`` are both high. Beat ``b`` of a frame
carries pixel ``2b`` in ``data[7:0]`` and pixel ``2b+1`` in ``data[15:8]``. A
correct frame has exactly 256 beats (512 pixels). ``lval`` and ``data`` are
ignored while ``fval`` is low, and ``lval`` may drop for any number of cycles
inside a frame.

A sensor side captures frames only while it is armed by a run. It captures from
the first rising edge of ``fval`` after it is armed, so the first frame of a run
is always whole. A frame with other than 256 beats, or one that starts with all
four slots full, is not stored and takes no frame number. Frame ``n`` of a run is stored in slot ``n mod 4`` of the
side's alignment buffer, which holds four frames.

In the frame gap in which a run arms, both ``fval`` lines must be low
together for at least 200 ns (see Run control). In later gaps the two sides may
be offset within the tolerated lead. Each sensor clock must run whenever its
side takes part in a run, and across the release of its reset.

Frames are paired by their order after arming, so the sensors must run in step:
the frames of one exposure end within the pairing limit of each other.

Result port
-----------

``res_valid``, ``res_data`` and ``res_last`` form a stream with ``res_ready``. A
word is transferred at a rising edge of ``core_clk`` where ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, with
``res_data`` and ``res_last`` unchanged, until the word is transferred.
``res_ready`` may stay low for any time; the drain has no deadline.

Each run ends with exactly one result stream, unless ``core_rst_n`` discards
the run (see Resets). ``res_last`` marks its final word. A core reset drops
``res_valid`` at once, whether or not the word was transferred.

Register ring
-------------

The ring is byte-wide. A packet has exactly 8 bytes, sent on 8 rising edges of
``ring_clk`` with ``ring_in_valid`` high. ``ring_in_sop`` is high with byte 0
only. Idle cycles may stand between packets and between the bytes of a packet.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - command
   * - 1
     - node address (``addr[23:16]``)
   * - 2, 3
     - register address, ``addr[15:8]`` then ``addr[7:0]``
   * - 4 to 7
     - data, least significant byte first

The node forwards every input byte to ``ring_out_*`` one ``ring_clk`` cycle
later, unchanged, except the data bytes of a READ packet addressed to it. A
byte with ``sop`` starts a new packet and discards an incomplete one. After
``ring_rst_n`` is released, the node forwards nothing until an input byte with
``sop``, and forwards from that byte on. So a packet cut by a reset never
reaches the next node as a whole packet.

The staging register has no reset. A READ before the first FETCH after power-up
returns an undefined value, and a FETCH that is dropped leaves the staging
register unchanged.

The node address of this block is ``0x01``. Packets with another node address,
and commands other than those below, pass through with no other effect.

.. list-table::
   :header-rows: 1

   * - command
     - name
     - effect on this node
   * - ``0x01``
     - WRITE
     - writes the data to the register address
   * - ``0x02``
     - FETCH
     - copies the register at the register address into the staging register
   * - ``0x03``
     - READ
     - replaces the four data bytes by the staging register as they pass; at
       register address ``0xFFFF`` by the node status instead

A WRITE or FETCH takes effect through a request to the core, which is raised
with the packet's last byte and completes within 7 ``ring_clk`` cycles. Back to
back packets therefore never find the request busy. The node sustains one
packet every 8 ``ring_clk`` cycles. A READ returns the result of a FETCH only if
its byte 0 comes at least 8 ``ring_clk`` cycles after the FETCH's byte 7, for
example with one other packet between them.

While the core domain is in reset, or has not yet signalled that it is ready
after a reset, the node drops every FETCH, and every WRITE to a register
address other than ``0xFFFF``, clears any pending request, which may already
have taken effect, and sets the sticky flag ``core_dropped`` in the node
status. The node decides at the packet's byte 7,
when it would raise the request. It also drops and flags a WRITE or FETCH whose
byte 7 arrives before the previous request has completed.

Registers
---------

Register addresses are word addresses. Reserved bits read as 0. Writes to an
unlisted address are acknowledged and ignored, and a FETCH of CONTROL, of
``0xFFFF`` or of an unlisted address loads 0 into the staging register. A
WRITE to a read-only register is ignored, busy or not, and sets no STATUS flag.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x0000``
     - CONTROL
     - W
     - bit 0 START, bit 1 ABORT, bit 2 CLEAR_FLAGS; each acts when written as 1
   * - ``0x0001``
     - FRAMES
     - R/W
     - bits 15:0, frames per run less one (N - 1); reset value 0
   * - ``0x0002``
     - STATUS
     - R
     - see below
   * - ``0x0003``
     - FRAMES_DONE
     - R
     - bits 16:0, frames completed in the current or last run; reset value 0
   * - ``0x0004``
     - ID
     - R
     - ``0x5843_02LL``, LL = ``LAGS``
   * - ``0x1000`` to ``0x10FF``
     - MAP
     - R/W
     - map word ``w`` at ``0x1000 + w``

STATUS bits:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - busy
     - a run is in progress, from START to the transfer of its last result word
   * - 1
     - armed_a
     - sensor side A is armed
   * - 2
     - armed_b
     - sensor side B is armed
   * - 7:4
     - cause
     - end cause of the last run (table below), set when the drain starts,
       two ``core_clk`` cycles before ``res_valid`` rises with the stream's
       first word; 0 before the first run
   * - 8
     - dropped
     - sticky; a write or FETCH was dropped because a run was busy
   * - 9
     - overrun_a
     - sticky; side A had no free slot at a frame start during a run
   * - 10
     - overrun_b
     - sticky; as overrun_a for side B
   * - 11
     - frame_error_a
     - sticky; a frame of side A did not have 256 beats during a run
   * - 12
     - frame_error_b
     - sticky; as frame_error_a for side B
   * - 23:16
     - run
     - run number of the run in progress, or of the last run

The run number is 0 after ``core_rst_n``. It counts each START that is
accepted, in the cycle in which the core takes it, and wraps from 255 to 0. A
START that is dropped or ignored (Requests that meet), or withdrawn by a ring
reset before the core takes it, leaves it unchanged.
The first run after a reset is therefore run 1, and the header of each result
stream carries the number of the run that it ends.

CLEAR_FLAGS clears bits 8 to 12. Node status, read at register address
``0xFFFF`` of a READ, belongs to the ring domain: bit 0 is ``core_ready`` (the
core accepts requests), bit 1 is the sticky ``core_dropped``. A WRITE to
``0xFFFF`` with data bit 1 set clears ``core_dropped``; it does not go to the
core.

Each map word holds two 16-bit entries. The entry of A pixel ``a`` is in word
``a >> 1``, in bits 15:0 for even ``a`` and 31:16 for odd ``a``. Bits 8:0 of an
entry are the matched B pixel; the other bits are stored and read back but have
no effect. The map keeps its contents through every reset.

Run control
-----------

A run is started by a write of START while the block is not busy. It proceeds
in these steps:

1. Clear. All records and accumulators in the four partitions are cleared, in
   256 ``core_clk`` cycles.
2. Arming. The core watches both sides' ``fval``. When it observes the second
   of the two falling edges of a frame gap (both ``fval`` low where one was high
   the cycle before), it arms both sides at once. It never arms later in a gap,
   so both sides start on the next frame. Each side clears its write pointer,
   and the core clears its release pointer, so every run starts with empty
   buffers.
3. Frames. Frame ``n`` is processed once both sides have finished it. Its 512
   slots are issued one per ``core_clk`` cycle, and the slot is then released on
   both sides. Frames with odd ``n`` complete a level-1 bin.
4. Disarm. Once frame N - 1 has finished on both sides, both are disarmed, and
   the core finishes processing.
5. Drain. The result stream is sent on the result port. The run is busy until
   its last word is transferred.

The drain follows the last frame after a fixed time. When frame N - 1 is issued
as soon as both sides have finished it, the first word of the result stream is
launched on the 540th or 541st rising edge of ``core_clk`` after the later of
the two sensor clock edges that first sample ``fval`` low at the end of that
frame. Which of the two
it is depends on where the synchronizers sample the frame end.

The run ends early on any of the causes below. The core then completes the
frame that is being issued (if one is), disarms both sides, processes no
further frame and drains. The header gives the cause and the number of frames
completed, so the sums are normalized by that count.

.. list-table::
   :header-rows: 1

   * - cause
     - name
     - event
   * - 0
     - DONE
     - N frames completed
   * - 1
     - ABORT
     - CONTROL written with ABORT during steps 1 to 4
   * - 2, 3
     - OVERRUN_A, OVERRUN_B
     - a frame started on that side with all four slots full
   * - 4, 5
     - FRAME_A, FRAME_B
     - a frame on that side ended with other than 256 beats
   * - 6
     - PAIRING
     - the two sides' ends of the same frame number came more than the
       pairing limit apart
   * - 7, 8
     - RESET_A, RESET_B
     - that side's reset was asserted, or still asserted, in steps 2 to 4
   * - 9
     - RESET_RING
     - ``ring_rst_n`` was asserted during steps 1 to 4

Causes count from START until FRAMES_DONE reaches N; a later event, including
ABORT and a ring reset, has no effect. Overrun and frame errors count only
while the side reports armed and the run has not yet disarmed it. Both frame
ends reach the core through synchronizers, so the pairing limit holds to
within three ``core_clk`` cycles either way. Where several
causes arise in one cycle, the lowest number other than 0 wins, and the first
cause to arise is kept. ABORT during the drain, or while no run is busy, has no
effect.

The pairing limit is the tolerated lead of one sensor over the other at the
end of each frame, 300 ``core_clk`` cycles (2.5 us) in release 1.1. It is
counted in ``core_clk`` cycles, so its time follows the clock period, and the
revision table gives it for each release. A longer lead ends the run with
PAIRING.
Because a slot is released only after it is processed, a sensor that runs
faster than the block processes frames (one frame in about 520 cycles) fills
all four slots and ends the run with an overrun.

Requests that meet
------------------

- A WRITE of FRAMES or MAP, and a FETCH of MAP, while the block is busy:
  acknowledged, dropped, and STATUS.dropped is set. FETCH of any other
  register is served whether the block is busy or not.
- A CONTROL write while busy acts on ABORT and CLEAR_FLAGS. Its START bit is
  dropped and sets STATUS.dropped, unless ABORT is set in the same write,
  since a START with ABORT is no START. CLEAR_FLAGS acts whether the block is
  busy or not.
- ABORT against the end of a run: if ABORT is taken before FRAMES_DONE
  reaches N, the cause is ABORT; otherwise it has no effect. Both orders
  give a complete result stream.
- ABORT and CLEAR_FLAGS in one write act in the same cycle. If the run still
  ends with an overrun or a frame error, that event came first, so the write
  clears its flag.
- START and ABORT in one write while not busy: both are ignored and no flag is
  set. A CLEAR_FLAGS in the same write as a dropped START leaves dropped set,
  and a flag set in the same cycle as a CLEAR_FLAGS stays set.
- A map WRITE and FETCH of the same word: they are served in packet order.
- A clear (START) against a drain: START is dropped while the drain is busy, so
  a drain is never cut.

Result stream
-------------

Words 0 and 1 form the header. Then follow the four partitions in order 0 to 3,
each contributing ``4 * (2 * LAGS - 1) + 512`` words (588 for ``LAGS`` = 10), so a
stream has 2354 words.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - bits 31:24 ``0xC5``, bits 23:20 cause, bits 19:16 ``LAGS``, bits 15:0 zero
   * - 1
     - bits 31:24 run number of the run, bits 23:17 zero, bits 16:0 frames
       completed

A partition's words, in order:

1. Level-0 accumulators: ``AB[tau]`` for tau = 0 to LAGS - 1, then ``BA[tau]``
   for tau = 1 to LAGS - 1. Each is two words: bits 31:0, then bits 39:32 in
   bits 7:0; the other bits are 0.
2. Level-1 accumulators in the same order.
3. Per-pixel sums: for level 0, then level 1; for pixel 0 to 127 of the
   partition; the A sum, then the B sum. Each is one word, bits 23:0; the
   other bits are 0.

Partition ``r`` owns A pixels ``128 r`` to ``128 r + 127``; its local pixel
``p`` is A pixel ``128 r + p``.

Results
-------

Let ``A_t(a)`` be the count of A pixel ``a`` in frame ``t`` of the run, and
``B_t(a)`` the count of the B pixel that the map gives for ``a``. Counts before
the run's first frame are 0. For partition ``r`` after ``F`` completed frames:

- ``AB0[tau] = sum over t < F, a in r of A_t(a) * B_{t-tau}(a)``
- ``BA0[tau] = sum over t < F, a in r of B_t(a) * A_{t-tau}(a)``
- level 1 uses bins ``A'_s(a) = A_{2s}(a) + A_{2s+1}(a)`` for ``s < F / 2``
  (rounded down), and ``B'`` alike, in the same two formulas.
- ``sumA0(a) = sum over t < F of A_t(a)``; ``sumA1(a) = sum over s of A'_s(a)``;
  B alike.

With F at most 65,536 every accumulator fits 40 bits and every sum 24 bits, so
none wraps.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in its domain. Each reset must be held low for at least 200 ns,
which covers five ``ring_clk`` cycles, the slowest clock that a handshake with
another domain must see.

.. list-table::
   :header-rows: 1

   * - reset
     - effect of this reset alone
     - accepts again
   * - ``core_rst_n``
     - A busy run is discarded and no result stream is sent. ``res_valid`` is
       low. Both sides disarm. Settings, STATUS and FRAMES_DONE return to
       reset values, and the run number to 0. The map keeps its contents.
       Until the core is ready the ring node drops requests as Register ring
       says.
     - a WRITE or FETCH whose byte 0 is sampled on the first ``ring_clk`` edge
       after release, or later
   * - ``sa_rst_n``, ``sb_rst_n``
     - The side disarms and clears its write pointer. If a run is in steps 2
       to 4, it ends with RESET_A or RESET_B and drains. A START taken while a
       side is in reset therefore ends at step 2 with that cause if the reset
       is still asserted when the clear ends.
     - a START sampled by the core after release arms the side as usual
   * - ``ring_rst_n``
     - The node forwards nothing, and then resumes at the next ``sop``. A
       pending request is withdrawn and ``core_dropped`` is cleared; the
       holding and staging registers keep their contents. A run in steps 1 to 4 ends with RESET_RING and drains.
     - a packet whose byte 0 is sampled on the 3rd ``ring_clk`` edge after
       release, or later

In scan mode the reset synchronizers are bypassed and the resets act directly.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - ID
     - pairing limit
     - behaviour
   * - 1.4
     - ``0x5843_02LL``
     - 300 cycles, 2.5 us at 8.333 ns
     - As 1.1, in a rectangular layout for a second chip. Nothing seen at
       the ports or registers differs from 1.1.
   * - 1.3
     - ``0x5843_03LL``
     - 333 cycles, 2.4975 us at 7.5 ns
     - As 1.2, with the pairing limit raised to 333 cycles so that the
       tolerated lead is again close to 2.5 us.
   * - 1.2
     - ``0x5843_02LL``
     - 300 cycles, 2.25 us at 7.5 ns
     - The 133 MHz grade. It runs the function of 1.1 with ``core_clk`` at
       7.5 ns, so the same 300 cycles last 2.25 us. The ID is that of 1.1.
   * - 1.1
     - ``0x5843_02LL``
     - 300 cycles, 2.5 us at 8.333 ns
     - as described here
   * - 1.0
     - ``0x5843_01LL``
     - 300 cycles, 2.5 us at 8.333 ns
     - No run number. STATUS bits 23:16 and bits 31:24 of header word 1
       read 0. Everything else is as in 1.1.
