Design review
=============

The plan was reviewed against the requirements before design work, and again after a later reading of the plan. Each
finding below was shown with a concrete case and has been fixed in the specification. The last column names the
testbench run or layout run that covers it, and its state as of the latest run recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A line was compressed one pulse interval after it arrived. A COEFS sent at a dwell change landed on the old
       dwell's last line, and the last line before a pause stayed in its buffer.
     - serious
     - A line is compressed as soon as gate N-1 is written. COEFS waits until no line is armed, received, waiting or
       compressed, and applies from the next PULSE.
     - bench runs ``coef_dwell`` and ``pause``
   * - R2
     - The next PULSE overwrote a line's N, S, shift and sequence number before the line was compressed, so line n
       was compressed with pulse n+1's parameters.
     - serious
     - The parameters are stored with the buffer half at gate 0.
     - bench run ``pulse_mix`` (different parameters on consecutive pulses, every tag checked)
   * - R3
     - Gate 0 depended on when the PULSE left the decoder, so an early PULSE or one behind a COEFS moved the line in
       range.
     - serious
     - The link carries only receive windows. Gate 0 is the first snapshot after a gap, and a PULSE only arms the next
       window.
     - bench runs ``pulse_mix`` (PULSE early in the gap and behind other packets) and ``unarmed``
   * - R4
     - A COEFS header with a wrong length left the decoder reading tap values as headers, one of which could decode as
       a link reset.
     - serious
     - Fixed packet lengths, a sync pattern and parity in every header, and discarding until a valid header after an
       error.
     - bench run ``malformed`` (a payload equal to a link-reset PHY packet)
   * - R5
     - A WEIGHTS packet right after a dwell PULSE overwrote the shadow set before the copy, so the dwell ran on a
       mixed set.
     - serious
     - The decoder holds WEIGHTS until the pending copy has been made.
     - bench run ``weights_dwell``
   * - R6
     - Each partition decided overrun alone, so a pulse could leave with 8 of its 16 beams.
     - serious
     - ``kdbf_desc_dec`` makes one swap-or-drop decision for all partitions at each window start.
     - bench run ``overrun`` (every pulse has all 16 beams or none)
   * - R7
     - Lock loss reset the word-clock side first, so the reader could take stale words while the write pointer
       jumped to zero.
     - serious
     - The read side is held in reset first and released last, after the synchronized write pointer has read zero
       for two cycles.
     - bench runs ``lock_loss`` and ``link_reset``, with an assertion in ``kdbf_lane_rx`` that the read side is in
       reset whenever the write side is
   * - R8
     - The south strips reached the spine through 10 um gaps with about 133 tracks for about 190 signals.
     - serious
     - Decoder and merger sit in the spine north of the keep-out, and the strips hold only the port registers.
     - first global route of the top, congestion map of both corridors
   * - R9
     - The clock window ignored the derates, so a sink at 5.1 ns read 5.36 ns.
     - serious
     - The window is 4.45 to 4.85 ns without derates, and the clock report measures with derates and common-path
       credit.
     - clock report of the routed top: on route 9 every sink within 4.49 to 4.71 ns without derates, latest
       4.94 ns with derates, spread 0.36 ns (``runs/kdbf-flat-timing.rst``)
   * - R10
     - AVDD on TopMetal2 crossed the VDD and VSS straps over the PHY.
     - serious
     - The PHY's AVDD and AVSS pins lie in a south band, and the die-wide straps start north of it.
     - LVS of the top (AVDD and AVSS as nets of their own) and the grid check of each supply
   * - R11
     - The lane column ran at 64 to 78% while the pin channels were about 20% full.
     - serious
     - Sequencer, output FIFO, lane input registers and coefficient stage move into the channels, and the column is
       held to 65% local density.
     - floorplan check on the placed partition and its congestion map; on run 39 the densest 100 um window reads
       64.6% (``runs/kdbf_part-outline.rst``)
   * - R12
     - Scan capture through ``kdbf_clock_mux`` was timed in no mode.
     - minor
     - Mode ``shift`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free.
     - shift-mode timing at both levels
   * - R13
     - A word-clock tree of about 712 sinks would miss hold at the fast corner.
     - minor
     - The 72 capture flops hang on a two-level branch, and hold behind them is repaired.
     - fast-corner hold of the top
   * - R14
     - SRAM input hold was not budgeted.
     - minor
     - About 75 hold buffers per SRAM are counted in the channel area and the cell estimate.
     - hold at the fast corner of the routed partition
   * - R15
     - The latency arithmetic was short by several cycles.
     - minor
     - The budget is 78 cycles with two interpolation units, and the workload run measures the latency against 100.
     - bench run ``workload`` (``FIGURE latency_cycles``)
   * - R16
     - The sizing rule depended on the synthesis settings.
     - minor
     - Logic cells are counted with the flow's own synthesis settings at both lane counts, and both counts are
       recorded.
     - trial synthesis record in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - PULSE 5 (N = 256) is armed, LOCK drops before its window and returns at snapshot 40. The read sides were in
       reset for longer than a gap, so snapshot 40 looked like a window start and a line 40 gates out in range was
       sent as good.
     - serious
     - The quiet count restarts when the FIFO read sides are released, and snapshots are discarded until a full
       quiet period has been seen from then on.
     - bench run ``lock_loss`` (recovery inside the window, no false gate 0)
   * - S2
     - An armed PULSE whose window never comes holds a COEFS or WEIGHTS, and the PHY packet that would repair the link
       waits behind it. Only ``rst_n`` ended this.
     - serious
     - After 131,072 cycles of such a hold the pulse is disarmed, its dwell copy made, DISARMED sent, and the packet
       goes on.
     - bench run ``unarmed`` (PULSE followed by COEFS with no window)
   * - S3
     - After one missed window every later PULSE arrived while the previous one was still armed, and the plan left
       that open. Holding the new PULSE would shift every later line's parameters by one pulse.
     - serious
     - A new PULSE replaces an armed one, the dwell flags are ORed, and REPLACED is sent. The controller sends each
       PULSE only after the previous window has started.
     - bench run ``unarmed`` (PULSE replaced before its window)

Changes after the first synthesis
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The first synthesis at full size gave 0.39 mm2 per partition and 0.69 mm2 at the top, and the first layouts
       needed a 1,460 um partition (a 7.54 mm2 die) while the top overflowed its 440 um spine into the plain channels.
     - serious
     - Lanes with three real products and whole products in one stage, an 8-word output FIFO, fewer delay flops in
       the partition and at the top, 1,255 x 1,090 um partitions with wider pin channels, a 502 um spine and a
       60 um south strip: 6.82 mm2 at an aspect of 1.33, the partition's rows 63.1% full.
     - floorplan check and ``die_area_um2`` goal of each layout run; met on the partition's run 39 and the top's
       route 9 (``runs/kdbf_part-outline.rst``)
