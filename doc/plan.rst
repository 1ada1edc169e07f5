Kuressaare-DBF specification
============================

Kuressaare-DBF is the receive beamformer for one 16-element column of a gap-filler weather radar panel. It takes the
samples of 16 elements from four sample-link PHY lanes, forms 16 orthogonal beams with a 16-point spatial FFT,
interpolates 16 steered beams from three adjacent orthogonal beams each, and compresses the range line of every steered
beam with a matched filter of up to 64 taps. The block is built in IHP SG13G2 at 125 MHz as one top level, ``kdbf``, and
four placements of one hardened partition, ``kdbf_part``. The sample-link PHY, ``slink_phy``, is a black box whose views
this project writes.

This document is the specification. The port and register level description is in :doc:`interface`, and the findings
of the plan review are in :doc:`design_review`.

Names
-----

========================================  ======================================================================
item                                      name
========================================  ======================================================================
top level                                 ``kdbf``
partition                                 ``kdbf_part``, instances ``u_part0`` (north-west), ``u_part1``
                                          (north-east), ``u_part2`` (south-west), ``u_part3`` (south-east)
PHY                                       module ``slink_phy``, instance ``u_phy``
core clock                                ``clk`` on port ``clk``, 8.0 ns in mode ``func``, 40.0 ns in mode ``shift``
PHY word clock                            ``wclk`` on pin ``u_phy/WCLK``, 20.0 ns, mode ``func`` only
reset                                     ``rst_n``, active low, asserted asynchronously
sizing parameter                          ``LANES`` of ``kdbf_part``, 4 (accepted 2 to 4)
========================================  ======================================================================

Data flow
---------

A snapshot is one sample of all 16 elements. At 2.5 MS/s a snapshot arrives every 400 ns, which is 50 core cycles or
20 word-clock cycles. Each PHY lane carries four elements as eight 16-bit words per snapshot, with the frame strobe on
the first word. Lane ``L`` carries elements ``4L`` to ``4L+3`` in the order I0, Q0, I1, Q1, I2, Q2, I3, Q3, so element
``4L+m`` has its I part in word ``2m`` and its Q part in word ``2m+1``. The eight words of a lane are consecutive with
valid high, and valid is low for the remaining 12 word-clock cycles of the snapshot period.

====================  =======  ===============================================================================
unit                  level    function
====================  =======  ===============================================================================
``kdbf_lane_rx``      top      captures one lane at the PHY pins on ``wclk``, 8-entry dual-clock FIFO with
                               Gray-coded pointers (four instances)
``kdbf_deskew``       top      aligns the four lanes on their frame strobes, assembles 16 complex elements,
                               finds window starts and gaps
``kdbf_fft16``        top      16-point radix-2 FFT with two butterfly units and 4-bit twiddles
``kdbf_interp``       top      16 steered beams from three orthogonal beams each, two complex
                               multiply-accumulate units, double-buffered weights
``kdbf_beam_dist``    top      carries steered-beam pairs, line parameters and coefficient words up the spine,
                               on one write bus to each partition
``kdbf_desc_dec``     top      decodes descriptor packets and makes the one swap-or-drop decision for all
                               partitions at each window start
``kdbf_out_merge``    top      round-robin merge of the four ``cq_`` streams and the status queue
``kdbf_phy_ctrl``     top      PHY setting registers, lock synchronizer, link reset sequence
``kdbf_ct_buffer``    part     ping-pong corner turn in four 512x64 SRAMs (A0, A1, B0, B1)
``kdbf_coef_store``   part     64x64 SRAM, word j (0 to 31) holds long-pulse taps 2j and 2j+1 and word 32 + j
                               the short-pulse taps, the even tap in bits 31:0
``kdbf_pc_lane``      part     complex 16x16 multiply and 40-bit accumulate, shift, round, saturate
``kdbf_pc_seq``       part     gate and tap counters, buffer half ownership, pulse parameters per half
``kdbf_cq_fifo``      part     8-word output FIFO toward the merger
====================  =======  ===============================================================================

Every arithmetic step below is exact integer arithmetic on two's complement numbers. ``>>`` is an arithmetic shift
right (rounding toward minus infinity), and ``sat16`` clips to the range -32768 to 32767. The Python reference model
in ``model/`` implements these rules bit for bit.

Spatial FFT
~~~~~~~~~~~

The FFT computes ``X[k] = (1/16) * sum over n of x[n] * W^(n*k)`` with ``W = exp(-j*2*pi/16)``, where ``x[n]`` is
element ``n``. It is a radix-2 decimation-in-time FFT with its input in bit-reversed order and its output in natural
order, so ``X[k]`` is orthogonal beam ``k``. The twiddle factors are quantized to 4 bits in each of their real and
imaginary parts, a sign and three magnitude bits in units of 1/8, as proposed in *Area-Power Analysis of FFT Based
Digital Beamforming for GEO, MEO, and LEO Scenarios*, sections II.C and III. Each product is then a sum of at most two
shifted copies of the operand, and the trivial twiddles 1 and -j are exact.

=======  ==========  ===========  ===============================
m        ``c8[m]``   ``s8[m]``    ``W^m`` as quantized
=======  ==========  ===========  ===============================
0        8           0            1 (exact)
1        7           3            (7 - 3j) / 8
2        6           6            (6 - 6j) / 8
3        3           7            (3 - 7j) / 8
4        0           8            -j (exact)
5        -3          7            (-3 - 7j) / 8
6        -6          6            (-6 - 6j) / 8
7        -7          3            (-7 - 3j) / 8
=======  ==========  ===========  ===============================

``c8[m]`` and ``s8[m]`` are ``round(8*cos(2*pi*m/16))`` and ``round(8*sin(2*pi*m/16))``. The array ``a`` starts as
``a[i] = x[bitrev4(i)]``. Stage ``s`` (1 to 4) has span ``M = 2^s``. For every group base ``g`` (a multiple of ``M``) and
every ``k`` below ``M/2``, with ``p = g + k``, ``q = p + M/2`` and ``m = k * 16 / M``:

.. code-block:: text

   tr8 = c8[m] * a[q].re + s8[m] * a[q].im
   ti8 = c8[m] * a[q].im - s8[m] * a[q].re
   a[p].re = sat16((8 * a[p].re + tr8 + 8) >> 4)      a[p].im likewise with ti8
   a[q].re = sat16((8 * a[p].re - tr8 + 8) >> 4)      a[q].im likewise, both from the old a[p]

Each stage therefore scales by one half with rounding, and the four stages scale by 1/16. The quantized twiddles of
m = 2 and 6 have a magnitude of 1.06, so a stage output can exceed 16 bits and is saturated. The two butterfly units
take the eight butterflies of a stage in four cycles, and the four stages depend on each other.

Beam interpolation
~~~~~~~~~~~~~~~~~~

Steered beam ``b`` (0 to 15) is ``Y[b] = w0 * X[b-1] + w1 * X[b] + w2 * X[b+1]``, with indices modulo 16. The
weights are complex with 16-bit signed parts in units of 2^-14 (1.0 is 16384). With ``X0 = X[b-1]``, ``X1 = X[b]`` and
``X2 = X[b+1]``:

.. code-block:: text

   yr = sum over j of (wj.re * Xj.re - wj.im * Xj.im)
   yi = sum over j of (wj.re * Xj.im + wj.im * Xj.re)
   Y[b].re = sat16((yr + 8192) >> 14)        Y[b].im = sat16((yi + 8192) >> 14)

The interpolator holds two weight sets, active and shadow, each of 16 beams by 3 weights. WEIGHTS packets write the
shadow set. A PULSE with the dwell flag copies the shadow set into the active set at the start of its window, before
its gate 0 enters the interpolator, so no snapshot mixes two sets. After reset both sets hold ``w1 = 1.0`` and
``w0 = w2 = 0``, so the steered beams equal the orthogonal beams. Unit 0 forms beams 0 to 7 and unit 1 beams 8 to 15,
each one complex product a cycle.

The interpolator reads the orthogonal beams in place from the FFT's working array. The FFT therefore keeps its result
until the last product has been issued, and takes the next snapshot 42 cycles after the previous one at the earliest.
That is within the 50-cycle snapshot period, so a snapshot of a line never waits in the assembly registers.

Beam distribution
~~~~~~~~~~~~~~~~~

``kdbf_beam_dist`` writes each partition through one bus (``bw_gate`` and ``bw_data``), which carries the steered-beam
pairs, the parameters of a new line and the coefficient words. A line's parameters are sent in the cycle before its
gate 0, and coefficients only while every partition is idle, so neither meets a beam pair. The formats are in
:doc:`interface`.

The bus has two register stages between the interpolator and every partition. Two stages keep each segment of the route
to the upper partitions at 1,000 um or less, and the lower partitions get the same two, so that all four take a word in
the same cycle and one LINE_DONE time stamp is exact for all of them. The near stage holds the control bits, the pair
bit and the gate once for all four partitions, and a data word for each. The far stage is repeated for each partition
beside its pins.

Pulse compression
~~~~~~~~~~~~~~~~~

Partition ``p`` holds steered beams ``4p`` to ``4p+3`` as its local beams 0 to 3. For local beam ``b``, output gate
``g`` (0 to N-1) and the tap set ``h`` (the short-pulse taps if ``g < S``, else the long-pulse taps):

.. code-block:: text

   acc.re = sum over k = 0..63 of (h[k].re * x[g-k].re - h[k].im * x[g-k].im)
   acc.im = sum over k = 0..63 of (h[k].re * x[g-k].im + h[k].im * x[g-k].re)
   y[g].re = sat16((acc.re + r) >> shift)    r = 2^(shift-1) for shift > 0, else 0

``x[n]`` is the beam's sample at gate ``n``, and a sample at ``n < 0`` reads as zero. The accumulators are 40 bits wide,
which holds the 128 products of a gate without wrapping. Tap values are plain 16-bit signed integers, and the PULSE's
output shift (0 to 31) sets the scale. Unused taps are loaded as zero, and every gate takes 64 cycles whatever the
number of nonzero taps.

The lanes run in lockstep. For gate ``g`` and tap ``k`` one read of A at address ``g-k`` feeds lanes 0 and 1 (local
beams 0 and 1), one read of B feeds lanes 2 and 3, and the coefficient word that holds tap ``k`` of the gate's set
feeds all lanes. That word is read on even taps and serves the odd tap after it (Power budget, C1).
With four lanes a partition compresses its four 512-gate lines in 512 * 64 = 32,768 cycles (262 us). With two lanes
it compresses beams 0 and 1 and then beams 2 and 3, in 65,536 cycles. Three lanes take as long as two with this buffer
organization, so ``LANES`` is 2 or 4.

Windows, pulses and lines
-------------------------

The link carries only receive windows. ``kdbf_deskew`` keeps a quiet count of the core cycles in which no lane FIFO
delivered a word. The count is cleared by every delivered word and whenever the FIFO read sides are released from
reset. Within a window the longest quiet time is 12 word-clock cycles (30 core cycles). Between windows valid must be
low on every lane for at least 28 word-clock cycles, one snapshot period and the largest lane skew, so the count
passes 40 only in a gap.

* A snapshot that completes while the quiet count had reached 40 since the previous delivered word is a window start,
  and it is gate 0 of the window. The following snapshots are gates 1, 2 and so on.
* After ``rst_n``, a link reset or a loss of lock, snapshots are discarded until a full quiet period has been seen from
  the release of the FIFO read sides. A link that recovers inside a window therefore never creates a false gate 0.
* When the quiet count reaches 40 the window ends.
* A link reset or loss of lock that ends before the window's first snapshot completes leaves the window unseen, and an
  armed pulse stays armed for the next window.
* A reset that arrives after the snapshot of gate N-1 has completed ends the window. The line is complete and is compressed, and
  EXCESS is sent if snapshots beyond N had been discarded.

A PULSE descriptor arms the next window with its gate count N (1 to 512), short-pulse gate count S (0 to 512; S of N
or more makes every gate short), output shift, pulse sequence number and dwell flag. A PULSE that arrives while a
window is running arms the window after it. A PULSE that arrives while another PULSE is armed replaces it: the new
parameters apply, the dwell flag is the OR of both, and a REPLACED status word is sent. The controller must send each
PULSE only after the window of the previous one has started.

At each window start ``kdbf_desc_dec`` decides once for all four partitions:

1. No pulse is armed: the whole window is discarded, and an UNARMED status word is sent.
2. A pulse is armed and every partition has a free buffer half: the line is written. Each partition stores N, S,
   shift and sequence number with the half that it writes.
3. A pulse is armed and some partition has no free half: the pulse is dropped in all partitions, and one OVERRUN
   status word is sent.

In cases 2 and 3 the armed pulse is consumed, and its dwell copy, if flagged, is made at this window start. When gate
N-1 has been written into the partitions a LINE_DONE status word is sent, and each partition starts compressing that
line as soon as it is free to, with the parameters stored with its half. Lines are compressed in arrival order. A half
is free again when its compression ends.

Snapshots of a window beyond its N gates are discarded. EXCESS counts every snapshot that completes after gate N-1
until the window ends, and a framing error in that time neither cuts the line nor stops the count. One EXCESS status
word with the count is sent when the window ends, if the count is not zero. A cut line, an UNARMED window and an
OVERRUN window send no EXCESS.

A line whose window is cut short is discarded in all four partitions. This happens when the window ends before gate
N-1, when the word-clock domain is reset, and when ``kdbf_deskew`` finds a framing or skew error. The half is freed,
none of its samples are sent, and a CUT status word reports the number of gates that entered the line, those still on
their way to the SRAMs included.

At four lanes the sustained rate is one line per 32,778 cycles (3.8 kHz), because 10 cycles pass between the last tap
of one line and the first tap of the next. A half is reused safely when the window of every pulse starts at least
204.8 us plus 32,868 core cycles after the window of the pulse two before it. That is a full 512-gate window, the
100-cycle latency limit and one compression (58,468 cycles at 8.0 ns), and it holds at both speed grades.

Lane deskew and framing
~~~~~~~~~~~~~~~~~~~~~~~

``kdbf_deskew`` holds an 8-word assembly register for each lane. A lane fills its register from its FIFO, starting with
a word that carries the frame strobe, and stops reading once the register holds eight words. When all four registers
are full, the 16 elements go to the FFT as one snapshot and the registers are emptied. The following are framing
errors: a frame strobe on any of words 1 to 7, a word without the strobe where word 0 is expected, and a snapshot whose
last lane completes more than 24 core cycles after its first lane. On a framing error the partial snapshot is dropped,
a FRAMING status word is sent, the lanes discard words until each has a frame strobe at its head, and a window in
progress is cut. One FRAMING status word is sent for each error. The word that carries a stray strobe stays at the
head of its lane as word 0 of the next snapshot, so the next strobe on that lane gives a second FRAMING. With skewed
lanes, further FRAMING words can follow on later snapshots until the window ends.

Lane skew of up to 8 word-clock cycles is absorbed. The lanes carry no snapshot number, so a skew of a whole snapshot
period cannot be seen, and the link must keep its lanes within 8 word-clock cycles. Skew beyond the FIFO depth whose
lanes complete over a spread of 12 or more word-clock cycles (30 core cycles) modulo the snapshot period gives a
framing error on every snapshot and no samples. No snapshot then completes, so no window starts and an armed pulse
stays armed.

After the FIFO read sides are released from reset, each lane discards words until its first frame strobe without
reporting an error, since the link may restart in the middle of a snapshot. With skewed lanes, FRAMING words can follow
such a restart inside a window until the window ends.

Descriptors
-----------

Descriptors arrive on ``desc_data[31:0]`` with ``desc_valid`` and ``desc_ready``, and a word is taken in a cycle in
which both are high. They are taken strictly in order. A packet is a header word followed by a payload of fixed length.

Header word:

=========  ====================================================================================
bits       content
=========  ====================================================================================
31:24      sync pattern 0xA5
23:20      type: 1 PULSE, 2 WEIGHTS, 3 COEFS, 4 PHY, 5 STATUS
19:1       arguments of the type (zero where unused)
0          parity: the 32 bits of the header have an even number of ones
=========  ====================================================================================

========  ======  ==============================================================================================
type      words   content
========  ======  ==============================================================================================
PULSE     2       header bit 19 dwell flag, bits 18:14 output shift, bits 13:6 sequence number; payload bits
                  25:16 N, bits 9:0 S
WEIGHTS   49      payload word ``3b + j`` is weight ``wj`` of steered beam ``b``: bits 31:16 imaginary part,
                  bits 15:0 real part
COEFS     129     payload word ``2k`` is long-pulse tap ``k``, word ``2k+1`` short-pulse tap ``k``: bits 31:16
                  imaginary part, bits 15:0 real part
PHY       2       payload bit 31 link reset, bits 27:24 lane enable, bits 23:20 lane polarity, bits 15:0
                  equalizer setting
STATUS    1       no payload; a REPORT status word is sent
========  ======  ==============================================================================================

A header with a wrong sync pattern, wrong parity or an unknown type is a header error. The decoder then discards words
until a valid header arrives, and sends one HEADER_ERROR status word for the run of discarded words, at its first
word. Because every length is fixed, a payload word is never read as a header. Argument bits that a type does not
use are ignored. A PULSE with N of 0 or over 512, or with S over 512, is consumed, arms nothing, leaves an armed pulse
armed with its own parameters and is rejected. The check of S is new in release 1.1. Release 1.0.1 accepts any S from
0 to 1,023.

From release 1.3 a run of consecutive rejected PULSEs sends one BAD_PARAM status word, at the run's first PULSE and
with that PULSE's sequence number, as a run of discarded words sends one HEADER_ERROR. A controller that repeats a bad
PULSE therefore cannot fill the status queue with BAD_PARAM words and push out the LINE_DONE words behind them. The run
ends at the first of these events:

* an accepted PULSE, which also arms or replaces as usual;
* a valid header of another type (WEIGHTS, COEFS, PHY or STATUS), when it is taken;
* a header error, at the first discarded word;
* the core reset.

A rejected PULSE after the end of a run starts a new run and sends BAD_PARAM. Nothing else ends a run: a reset of the
word-clock domain alone, a window start, a disarm and status words of other sources leave it open. The link reset is
set and cleared by PHY packets, which end a run as any other header does, so a run that starts while the link reset is
set ends at the packet that clears it, and a loss of ``LOCK`` in a run leaves the run open. The run's BAD_PARAM is offered to the status queue in the cycle that takes the PULSE's payload word, like
every decoder word, and if it finds the queue full it is lost and counted in REPORT. The later PULSEs of the run send
nothing and count nothing, so the lost-word count keeps its meaning. Release 1.2 and earlier send one BAD_PARAM for
every rejected PULSE.

Holds. The decoder holds a packet at its header in these cases:

* WEIGHTS waits while a dwell copy is pending, so the shadow set is never overwritten before the copy.
* COEFS waits until no line is armed, being received, waiting or being compressed in any partition, and until no
  compressed sample waits in a partition's output FIFO. A partition is idle only when all of these hold. The new taps
  then apply from the next PULSE, and every line uses one coefficient set. COEFS writes all four coefficient SRAMs.
* If a WEIGHTS or COEFS packet has been held for 131,072 consecutive core cycles (1.05 ms at 8.0 ns and 0.98 ms at
  7.5 ns, longer than any pulse interval) in which a pulse is armed and no window is running, the pulse is disarmed,
  its pending dwell copy is made, a DISARMED status word is sent, and the packet goes on. A running window restarts
  the count. A link that has failed and delivers no words, or has lost ``LOCK``, can therefore be repaired by a PHY
  packet sent behind it. A link that keeps delivering words inside a window holds the packet until it falls quiet.

The port register and its skid register still take the two words after a held header, so ``desc_ready`` is low from
the third payload word until the hold ends. No payload word reaches the shadow set or the taps before the header is
taken.

Output stream
-------------

``out_data[31:0]`` and ``out_tag[7:0]`` are valid with ``out_valid`` and are taken in a cycle in which ``out_ready`` is
also high. A sample word has the I part in bits 15:0 and the Q part in bits 31:16.

=========  =========================================================================================
bits       content of ``out_tag``
=========  =========================================================================================
7:6        kind: 0 sample, 1 sample of gate N-1 (last of its line), 2 status, 3 not used
5:2        global beam index 0 to 15 for samples, status code for status words
1:0        low two bits of the pulse sequence number (status: of the pulse concerned, the new pulse's for
           REPLACED, and 0 for REPORT, UNARMED, HEADER_ERROR and FRAMING)
=========  =========================================================================================

Within one beam's line the gates leave in order. The merger takes words round-robin from the four partitions and
the status queue, one word per grant. The status queue holds 8 words. With the four registers of the output path, up
to 12 status words wait behind a stalled output before one is lost. A status word that finds the queue full is lost
and counted in REPORT.

======  ============  =================================================================================
code    name          ``out_data``
======  ============  =================================================================================
0       REPORT        bit 31 lock, bit 30 word-clock domain in reset, bit 29 pulse armed, bit 28 window
                      running, bit 27 ``st_idle`` of all four partitions, bits 23:16 armed sequence number, bits 15:0
                      lost status words
1       LINE_DONE     bits 31:24 sequence number, bits 15:0 time stamp of the write of gate N-1
2       OVERRUN       bits 31:24 sequence number of the dropped pulse
3       CUT           bits 31:24 sequence number, bits 9:0 gates that entered the line
4       UNARMED       zero
5       EXCESS        bits 31:24 sequence number, bits 15:0 snapshots discarded
6       HEADER_ERROR  the first discarded word
7       FRAMING       bits 3:0 lanes that were complete when the error was found
8       REPLACED      bits 31:24 new sequence number, bits 23:16 replaced sequence number
9       DISARMED      bits 31:24 sequence number
10      BAD_PARAM     bits 31:24 sequence number (from release 1.3, of the first PULSE of a run of rejected PULSEs)
======  ============  =================================================================================

REPORT bit 28 is 1 from a window start until the window ends at a quiet count of 40 or a reset of the word-clock
domain, whatever the window's outcome. It rises with the decoder's decision on the start, in the cycle after the
first snapshot completes, or later while a cut line is still being aborted or the FFT is busy. Bits 23:16 are 0
while no pulse is armed. Bits 15:0 count the status words lost since the core reset. REPORT does not clear them, and
the count stops at 65,535.

Status words from different sources (the decoder, the window logic and the line-done event) meet in the status
queue, and their order across sources is free. A packet that follows a window on the descriptor stream can therefore
report before that window's LINE_DONE, EXCESS or CUT.

The time stamp is a 16-bit count of core cycles. It is 0 in the cycle that begins with the edge at which the core
reset ends (Resets). LINE_DONE carries the count of the cycle that begins with the edge that writes the last
steered-beam pair of gate N-1 into the partitions' SRAMs, so the controller and the testbench can measure the fixed
latency.

Latency budget
--------------

The requirement counts from the PHY word that carries a snapshot's last element to the last steered beam written into
a partition buffer, and allows 100 core cycles.

================================================  ======
stage                                             cycles
================================================  ======
lane capture, FIFO and pointer synchronizer       10
deskew and unpacking                              4
FFT: 32 butterflies on 2 units, 4 stages          24
interpolation: 48 complex products on 2 units     30
distribution through the spine and buffer write   10
total                                             78
================================================  ======

That leaves 22 cycles. With one interpolation unit the sum would be exactly 100.

Memories
--------

===================================  =====  =======================================
macro                                count  use
===================================  =====  =======================================
``RM_IHPSG13_1P_512x64_c2_bm_bist``  16     corner-turn buffers A0, A1, B0, B1
``RM_IHPSG13_1P_64x64_c2_bm_bist``   4      coefficients
===================================  =====  =======================================

They are reached only through ``kdbf_sram_512x64`` and ``kdbf_sram_64x64``, which tie the BIST inputs inactive and
``A_DLY`` high as the datasheet recommends. An A word holds local beam 0 in bits 31:0 and beam 1 in bits 63:32, a B word
beams 2 and 3, each with I in the low half. Half ``h`` is the pair A\ ``h`` and B\ ``h``. The 512x64 read takes 6.4 to
6.6 ns from clock at the slow corner, so each data output drives exactly one flip-flop placed at its pin. The capture
register of each SRAM is clocked through a clock gate of its own in the cycle after a read, and never earlier than
the SRAM (Power budget, C2). It is the first stage of the lane pipeline. The
multiplier takes two more stages, and the 40-bit accumulate closes in one cycle after them. The SRAM inputs need 0.3 to
1.05 ns of hold, so about 75 hold buffers per SRAM are counted in the channel area and the cell estimate.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

============  ==========  ====================================================================
clock         period      sinks
============  ==========  ====================================================================
``clk``       8.0 ns      every flop of the core domain, the 20 SRAMs, the PHY's ``CCLK``
``wclk``      20.0 ns     the 72 lane capture flops and the write side of the four lane FIFOs
``clk``       40.0 ns     mode ``shift``: every flop, through ``kdbf_clock_mux`` for the word-clock domain
============  ==========  ====================================================================

Every core-clock sink (flip-flop, SRAM clock pin, and the PHY's internal flops at ``CCLK`` plus 1.1 ns) is targeted at
4.45 to 4.85 ns from the ``clk`` port at the slow corner without derates. With the 5% derates and common-path credit the
latest arrival is then at most 5.1 ns and the spread at most 0.8 ns, which is how the project's clock report measures
both targets. A sink at 4.85 ns reads 5.09 ns with the late derate, and the window's 0.4 ns spreads to about 0.65 ns.
The descriptor and output registers are clocked about 0.5 ns before the neighbours' 5.1 ns without derates, and the
port delays carry that offset (:doc:`budgets`).

The partition's own tree is held to 2.2 ns of insertion and 0.3 ns of skew, SRAM clock pins included. The top's trunk
runs from the north port down the spine and brings each partition's clock pin to about 2.6 ns and the PHY's ``CCLK`` to
about 3.5 ns, so the PHY's internal flops land at 4.6 ns.

The PHY's settings (``CFG_*``) are timed at its ``CCLK`` pin. The specification gives them 2.0 ns of setup and 0.3 ns
of hold, and the 1.1 ns of internal insertion lies between the pin and the flops that take them. Each check takes the
stricter reading: setup is 2.0 ns at the pin, and hold is 0.3 + 1.1 = 1.4 ns at the pin, at every corner. ``CCLK`` is
clocked about 1.1 ns before the setting registers at the slow corner and about 0.25 ns before them at the fast one,
where the tree shrinks and the PHY's 1.4 ns does not, so each ``CFG_*`` path carries about 1 ns of hold delay at the
fast corner. Setup at the pin leaves more than 1 ns of slack with that delay.

The lane capture flops hang on a two-level branch of ``wclk`` next to the PHY. The PHY's outputs change 0.4 ns after
``WCLK`` at the earliest, and hold on the paths behind the capture flops is repaired in the flow.

Crossings
~~~~~~~~~

Each crossing is bounded by ``set_max_delay`` of 8.0 ns with ``-ignore_clock_latency`` and has no hold check.

=================================  ==========  ===================================================
from                               to          scheme
=================================  ==========  ===================================================
FIFO write pointers (``wclk``)     ``clk``     Gray code, two-flop synchronizer
FIFO read pointers (``clk``)       ``wclk``    Gray code, two-flop synchronizer
FIFO data                          ``clk``     qualified by the synchronized write pointer
PHY ``LOCK`` (``wclk``)            ``clk``     two-flop synchronizer
``rst_n``                          each        reset synchronizer
link reset (``clk`` register)      ``wclk``    reset synchronizer
=================================  ==========  ===================================================

Resets
~~~~~~

``rst_n`` resets both domains through a reset synchronizer for each. It clears all state, returns the PHY settings to
their defaults (link reset 0, lane enable 0xF, polarity 0, equalizer 0), sets both weight sets to the identity, frees
every buffer half, empties the status queue and ends a run of rejected PULSEs (from release 1.3). The coefficient SRAMs keep no defined content, so the controller loads
COEFS before the first PULSE. The partitions take the top's synchronized reset as a synchronous input.

The word-clock domain alone is reset by the link reset setting or by the loss of ``LOCK``, always from the core side.
The read side of every lane FIFO is held in reset first, and the word-clock reset is asserted through its synchronizer
in the next cycle. The synchronizers of the write pointers keep running throughout. Once the request has ended, the
synchronized write pointers must read zero in two consecutive cycles while the word-clock side is still in reset. The
word-clock side is then released, and the read side follows 16 core cycles later. ``kdbf_deskew`` drops its partial
snapshot, a line in progress is cut, an armed pulse stays armed, a run of rejected PULSEs stays open, and work resumes
at the next window start that follows a full quiet period.

``WCLK`` runs whenever ``LOCK`` is high and may stop while ``LOCK`` is low, at power-up too. The core domain then
runs, and the word-clock domain stays in reset until ``LOCK`` rises.

The core reset ends at the second rising edge of ``clk`` after ``rst_n`` rises. No port accepts a transfer while the
logic behind it is in reset. ``desc_ready`` and ``out_valid`` are low while the core domain is in reset and may rise
in the first cycle after it ends.

Test
~~~~

Scan is full, with clock gating. In mode ``shift`` ``clk`` runs at 25 MHz, ``scan_mode`` is held at 1 and selects
``clk`` for the word-clock domain through ``kdbf_clock_mux``, and the reset synchronizers are bypassed. ``scan_en`` is
left free in that mode, so shift and capture are both timed, and while it is high every clock gate
(``kdbf_clock_gate`` around ``sg13g2_slgcp_1``) is open. The top has 28 chains: ``scan_in[4p+c]`` and
``scan_out[4p+c]`` are chain ``c`` of partition ``p``, running straight to the partition's ports, and chains 16 to 27
are the top's own. No chain exceeds 1,000 flops, and none ends on a synchronizer's first stage.

Floorplan
---------

The die is a landscape rectangle of 3,012 by 2,264.3 um (6.82 mm2 against the 7 mm2 reservation, aspect 1.33). The
outline follows from the areas that synthesis gives, derived below.

.. code-block:: text

                        north: clk, rst_n, scan
    +-----------------+------------+-----------------+
    | u_part0 (R0)    |            |    u_part1 (MY) |
    | SRAMs     lanes |   spine    | lanes     SRAMs |
    +-----------------+  top logic +-----------------+  25 um plain channel
    | u_part2 (R0)    |  and clock |    u_part3 (MY) |
    | SRAMs     lanes |   trunk    | lanes     SRAMs |
    |                 |  +------+  |                 |
    +-----------------+  | PHY  |  +-----------------+
    | west: desc_ regs|  |      |  | east: out_ regs |  60 um south strip
    +-----------------+--+------+--+-----------------+
                     south: PHY pads, AVDD, AVSS

==============  ===================  ===================================================================
region          size (um)            contents
==============  ===================  ===================================================================
partition       1,255 x 1,090        SRAM column on the outer side, lanes and pins facing the spine
spine           502 wide             PHY at the south edge with its 20 um keep-out, lane receivers north
                                     of the keep-out, deskew, FFT, interpolation, decoder, merger, beam
                                     distribution and the clock trunk
south strip     60 high              port registers only: descriptor interface west, output interface east
plain channel   25                   between the upper and lower partitions, routing and repeaters only
==============  ===================  ===================================================================

The width is 2 x 1,255 + 502 = 3,012 um and the height 2 x 1,090 + 25 + 60 = 2,265 um, which the row grid takes to
2,264.3 um and a plain channel of 24.7 um. Each south strip reaches
the spine through the 61 um corridor beside the PHY (41 um of rows and the 20 um keep-out), which holds far more than
the 35 and 42 signals of the port registers.

The first synthesis at full size gave about 0.39 mm2 of partition cells and 0.69 mm2 at the top, flip-flops being
over a third of the one and two thirds of the other, against the 0.34 to 0.39 mm2 (with scan and clock tree) and
20,000 cells that the first outline of 2 x 1,250 + 440 by 2 x 1,060 + 125 um assumed. The lanes were then built with
three real products each and whole products in one stage, and the output FIFO reduced to 8 words, which took a
partition to 0.32 mm2 (0.35 mm2 with scan flops, about 0.41 mm2 with the clock tree and repair). At 62% that needs
about 0.66 mm2 of rows beside the SRAMs and their halos, which the partition's first layout found at 1,330 by
1,060 um. The spine is widened from 440 to 502 um for the top's own cells, and the south strip, which holds only port
registers, is cut from 100 to 60 um. The SRAM column and its halos block about 0.71 mm2 in any outline, and the
routed cells take about 0.40 mm2, so 62% allows at most 0.65 mm2 of rows and a core of at most 1.36 mm2. At a height
of 1,090 um that allows a partition of about 1,265 um in width, and an aspect that rounds to 1.3 about 1,275 um. The
partition is 1,255 by 1,090 um, with 0.641 mm2 of rows, and the die 3,012 by 2,264.3 um.

Inside a partition, as placed at R0, the SRAMs stand in one column against the outer (west) edge. From the top: A0
(R0, pins down), an 85 um channel, A1 (MX, pins up), B0 (R0, pins down), an 85 um channel, B1 (MX, pins up), C (R0,
pins down) and an 80 um channel at the bottom edge. Each macro is 784.48 um wide, the 512x64 macros 191.34 um high
and the 64x64 macro 64.36 um high, so the column takes 4 x 191.34 + 64.36 + 85 + 85 + 80 = 1,080 um of the 1,090.
The column stands 10 um from the west edge, which leaves the nets between two channels a vertical path round the
west end of the macros. Every wire of a channel's macros leaves through its east end, so the channels are as tall as
the column allows. Each pin channel holds the capture registers and write drivers of the SRAMs facing it. The four
lanes fill the column of about 447 um between the SRAMs and the pin edge, lanes 0 and 1 beside the first channel and
lanes 2 and 3 beside the second. The lane column must stay at or below 65% local density, so its strip along the
channel mouths is placed at a lower density and the channels are filled to about the same density as the column:
besides the SRAMs' own registers they take the sequencer, the coefficient register stage, most of the lanes' input
registers and some multiplier logic. The output FIFO stays in the lane column, and the write-bus port registers in a
strip at their pins. Coefficients travel from the bottom channel up through the coefficient register stage. The
eastern copies are mirrored so that every partition's pins face the spine.

Partition utilization is the standard-cell area, fill excluded, over the core area left after the macros and their
halos. Counting the SRAMs as placed area would need about 1.9 mm2 per partition and a die far over 7 mm2.

Spare cells
~~~~~~~~~~~

From release 1.2 both levels hold spare cells, so that a fix after tape-out can be made in the metal layers alone. The
cells stand in clusters, each a set of the kit's cells chosen for the fixes that control logic usually needs: a
counter bit, a qualifying term, an inverted enable, a parity term, a select, a buffer for a new long net.

==============================  ===========================================  ======================================
cell                            top (each cluster)                           partition (each cluster)
==============================  ===========================================  ======================================
flip-flop with reset            1 ``sg13g2_sdfrbp_1``                        1 ``sg13g2_sdfrbp_1``
inverter                        2 ``sg13g2_inv_2``                           2 ``sg13g2_inv_1``
nand2, nor2, and2, or2          1 each, ``_2``                               1 each, ``_1``
xor2                            1 ``sg13g2_xor2_1``                          1 ``sg13g2_xor2_1``
mux2                            1 ``sg13g2_mux2_2``                          1 ``sg13g2_mux2_1``
and-or-invert                   1 ``sg13g2_a21oi_2``                         1 ``sg13g2_a21oi_1``
buffer                          1 ``sg13g2_buf_4``                           1 ``sg13g2_buf_4``
tie cells                       3 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``       the same
==============================  ===========================================  ======================================

The eleven cells take 190.5 um2 at the top and 168.7 um2 in the partition, and the four tie cells 29.0 um2. The
partition takes the gates at their smallest drive because of the lane column's density limit below. The ``buf_4``
drives a long new net in either level. The flip-flop is the kit's scan flop with reset, so that a fix that puts it to
use can also stitch it into a neighbouring chain in metal and keep the block fully scanned.

How they are held:

- Every input is tied through the cluster's own tie cells: ``RESET_B`` of the flip-flop high, every other input
  low, the scan input ``SCD`` and scan enable ``SCE`` included. A tie cell holds at most eight inputs, the cells'
  Liberty fanout limit, so a cluster has three tie-low cells and one tie-high cell. Outputs are left open. A fix lifts an input off its tie net in metal and wires it to its new
  net; the tie cells stay.
- Each spare and tie cell is named ``spare_cNN_CELL_K`` after its cluster ``NN``, placed once, and then held: its
  place is fixed for every later stage (the legalizer, the tree, the repairs and the fill move round it), and the
  gates, tie cells and tie nets are ``dont_touch`` from the start, so that no repair resizes, buffers or removes
  them. The flip-flops become ``dont_touch`` once the clock tree stands, because the tree builder stops on a sink it
  may not touch.
- The flip-flops stand in no scan chain while they are spare. A fix that uses one lists it in ``SPARE_USED`` of the
  level's flow settings, and the floorplan check then no longer holds that cell to its ties, nor keeps it out of
  the chains.

**Spare flip-flops sit on leaves of the clock tree**, so they count in the clock report and are held to the same
insertion and skew targets as every other register. A clock tied off until a fix connects it was the alternative,
and is worse on two counts. The fix would have to bring the clock to the flip-flop from a leaf buffer that may already
drive its eight sinks, so it could need a new leaf, whose arrival is not known before the fix and is checked only
after it. And a register whose clock pin is tied is unclocked, which the sign-off's constraint check counts against
the layout. The two levels reach the leaves differently:

- At the top the spare flip-flops' clock pins join the ``clk`` port's root net before the tree is built, and the
  tree builder gives them leaves like any other register. Ungated leaves of ``clk`` stand up to 1.3 mm apart there,
  since most registers sit behind clock gates, so a spare could not borrow one nearby.
- In the partition a leaf of its own for each spare flip-flop would have taken 36 extra ``buf_8`` cells, several of
  them in the lane column. The clock pins stay open until the tree stands, and the tree stage then puts each on the
  nearest leaf of ``clk`` that has room under the fanout of eight (``flow/common/spare_clocks.tcl``). A leaf here is
  a net that drives registers and no buffer, clock gate or SRAM: a net that also drives a clock gate stands near the
  root and would clock the spare about 1 ns early, and a later clock at an SRAM takes from the hold of its inputs.

With its data and scan inputs tied low and its reset high, a spare flip-flop loads 0 at each clock edge in every
mode. In scan capture and shift it changes nothing, since it feeds nothing and is in no chain, and after power-up it
holds an unknown value until the first edge, which also reaches nothing.

Where they go. The spare stage runs after the first global placement, which orders the scan chains, and before the
timing-driven placement, which then places every other cell round the fixed clusters. It legalizes the first
placement, and then:

1. puts one cluster beside each unit whose control logic late fixes most often land in: at the top the descriptor
   decoder (``u_dec``), the status queue (``u_status``), the output merger (``u_merge``), the PHY control
   (``u_phy_ctrl``) and the deskew (``u_deskew``); in the partition the lane sequencer (``u_seq``), the corner-turn
   control (``u_ct``) and the coefficient control (``u_coef``). Each goes to the movable cell nearest the centre of
   the unit's cells.
2. covers the rest. While some cell, or some signal port whose buffer placement will add, lies farther than the
   plan's reach from every cluster, a cluster is placed at the movable cell nearest the centre of the uncovered cells
   within that reach of the farthest one. A port wired only to a block's pins, such as the link pads to the PHY, gets
   no buffer and is left out. At the top, points every 50 um along the south strips count as cells too, since the
   first placement leaves the strips' middle empty and the later repair strings repeaters along their port nets
   there (``SPARE_COVER``). The plan's reach is the target less a margin for the later placement: 135 um of 150 at
   the top, 90 um of 100 in the partition.
3. in the partition, drops a reach cluster that shares a 100 um window with another cluster where the others still
   hold every cell within 95 um, the plan's reach and half its margin, so that no window of the lane column takes
   two clusters' area that the reach does not need. The last clusters placed are tried first.
4. places each cluster's cells in two rows round its point and legalizes. A start is taken only among movable cells
   outside fences that the cluster may not join, so that no cluster is pushed out of the held capture rows or the
   partition's port fences. At the top a cluster that falls into a south strip joins its fence.

The stage writes the clusters' planned places to ``spare_plan.txt`` beside its database, and the project's floorplan
check holds the routed layout to them (``checks/spares.py``): every cluster holds the cells above, each input sits on
a tie net of its own cluster within the fanout of eight or on the ``clk`` tree, unless ``SPARE_USED`` lists the cell, outputs are open, no spare flip-flop
is in a chain, every spare and tie cell stands where the spare stage put it, each cluster's centre lies within 40 um
of its planned place, and every standard cell lies within the target reach of a cluster's centre.

How many. At the top about 1% of the cells was asked for, about 390 spare cells or 35 clusters. The reach of 150 um
needs more: the spine, the ends of the south strips and the strips' long port nets take 58 clusters, 638 spare
cells, which is 1.7% of the level's cells. In the partition the reach of 100 um needs 58 clusters, 638 spare cells,
2.3% of its cells, while the lane column's densest 100 um window must stay at or under 65%. The partition's first
layout with spares put 68.1% in that window (``runs/spares.rst``), since a cluster adds about 2 points to the window
that holds it in a column that was already at 64.6%. Five changes give the room back without touching the outline
or the reach target:

- the flip-flops' reset pins, tied high, share their tie cells: the fanout repair gives each its own, 2,246 tie-high
  cells, and neighbours within 40 um now share one, up to eight, which leaves about 330 and frees about 0.014 mm2;
- the gates of the partition's clusters are taken at their smallest drive, 22 um2 less a cluster;
- the spare flip-flops borrow existing leaves of the clock tree rather than a leaf buffer each;
- a reach cluster that shares a window with another is dropped where the reach allows (step 3 above), 3 of 61;
- the lane column's density cap for global placement goes from 62% to 59%, the global placement ends at 5%
  overflow, and the clumps of output FIFO and accumulator registers get one more site of padding each side.

The lower cap spreads the lane's multiplier, whose paths the kit's later cell Liberty reads up to 0.3 ns slower than
the platform's copy. The partition's logic is therefore mapped on the later revision, and its repairs aim for 0.3 ns
of setup slack on the platform's copy. The later files then leave 0.019 ns after the routed ECO, against release
1.1's 0.052 ns (``runs/spares.rst``).

The spare map of each level, in the hand-off set, lists every cluster with its centre and every cell with its master,
place, orientation and the nets on its pins. A metal-only fix reads its cells from there.

Release 1.3 took seven cells of the top's cluster ``spare_c36`` for the run of rejected PULSEs (``eco/plan.rst`` at
commit 898cf6f, ``runs/kdbf-eco-1.3.rst``). Release 1.4's layouts are fresh, so every spare cluster is on its ties
again, and the register that holds the run is logic of the decoder (``u_dec.param_run``), not a spare.

Power
-----

The partition grid is Metal1 rails, horizontal Metal5 straps that also cross the SRAMs' Metal4 supply pins, and
vertical TopMetal1 straps that are the partition's VDD and VSS pins. The top lays horizontal TopMetal2 straps over the
die and connects them to the partitions' TopMetal1 and to the PHY. Its own standard-cell regions add Metal5 and
TopMetal1 straps. VDD and VSS are fed at the TopMetal2 strap ends on the west and east edges.

The 3% static drop on VDD is shared as 2.0% for the top grid and 1.0% inside a partition, since the drops of the two
levels add. AVDD and AVSS enter at south-edge pins and run on TopMetal2 to the PHY's TopMetal1 supply pins, and touch
nothing else. Those PHY pins lie in a band along its south edge, and the die-wide TopMetal2 straps start north of that
band, so no VDD or VSS strap crosses an AVDD or AVSS strap. Their limit is 2%. The PHY draws 20 mA from AVDD and 15 mA
from VDD.

Power budget
------------

Power is judged on the testbench's workload (1,002,332 ns, 125,291 core cycles) at the typical corner in mode
``func``, with each partition counted at its own run's figure and the PHY at the 42.0 mW that the specification fixes.
Release 1.3 drew 36.14 mW in a partition and 202.5 mW at the top (four partitions, 15.9 mW of top cells and the PHY).
From release 1.4 a partition must draw at most 32.5 mW and the top at most 186.5 mW, each 10% under release 1.3's own
and controllable power, with the workload no longer than release 1.3's. ``runs/power-1.3.rst`` gives the measured
breakdown that the changes below start from.

======================================  ============  ============  ===============================================
unit                                    1.3 (mW)      1.4 (mW)      change
======================================  ============  ============  ===============================================
partition clock tree                    7.37          5.3           leaf buffers resized (C3), gated capture (C2)
four lanes                              15.67         15.67         none
coefficient store and its SRAM          4.09          2.4           two taps a word, gated capture (C1)
corner-turn buffer and its SRAMs        7.11          6.2           gated capture registers (C2)
sequencer, FIFO, ports, spares, rest    1.90          1.90          none
partition                               36.14         31.5
top cells                               15.9          15.9          none
top, with four partitions and the PHY   202.5         183.8
======================================  ============  ============  ===============================================

The 1.4 column holds the plan's estimates. The measured figures of release 1.4 are in ``runs/release-1.4.rst``.

C1, coefficient words
  Each coefficient SRAM word held the long-pulse and the short-pulse tap of one index, and a gate read a word on
  every one of its 64 taps while it used only one half. From release 1.4 a word holds two taps of one set: word
  ``j`` (0 to 31) holds long-pulse taps ``2j`` and ``2j+1`` and word ``32 + j`` the short-pulse taps, the even tap in
  bits 31:0. A gate reads the SRAM on its even taps only, at the word of its own set, and the odd tap takes the upper
  half of the same captured word. A gate always starts at tap 0 and keeps one set for its 64 taps, so every odd tap
  finds its pair's word. The reads fall from 0.785 to 0.39 a cycle on the workload, about 1.5 mW. The capture
  register is clocked only in the cycle after a read, about 0.2 mW more.

  A coefficient word written at the ports (``cfg_coef_we``) goes in as two half-word writes with the SRAM's bit mask:
  the long-pulse tap in the cycle after the port register, the short-pulse tap in the next. The top writes a word at
  most every second cycle, because each takes two descriptor words, and an assertion holds the partition to that.

C2, corner-turn capture
  The 256 capture registers of the four corner-turn SRAMs were clocked on every cycle, though the lanes use a word
  only in the cycle after its SRAM's read, and only from the half being compressed. Each SRAM's 64 capture
  registers now sit behind one clock gate, enabled one cycle after that SRAM's read. Their clock duty falls from 1.0
  to about 0.5 (half 0) and 0.25 (half 1) on the workload, about 0.9 mW. The compressed half changes only once the
  lanes' pipeline is empty, so no enable spans a change of half. A tap whose sample lies before gate 0 skips the
  read, and its zero is applied at the lane's input register, after the capture register.

C3, clock-tree leaves
  The tree builder sizes its leaf buffers like its trunk (``sg13g2_buf_8``), while a leaf drives 3 to 8 clock pins
  over one cluster. In the partition, every leaf that drives only register clock pins is resized to
  ``sg13g2_buf_4`` once the tree is built, whose input load is 3.7 fF against 8.6 fF. A buffer that drives a clock
  gate keeps its size, since a slower edge into the gate delays its whole branch against the others, and so does a
  leaf that clocks an SRAM. Once the clock is propagated, a resized leaf whose slew at the slow corner exceeds 0.2 ns
  on placement wires (a leaf that took spare flip-flops far apart) gets its size back. This runs before timing
  repair, and the clock report and the insertion checks are taken after it. The top keeps the tree builder's
  leaves: resized, they moved its routed mean 0.19 ns later than the trunk's target and its latest sink to 5.296 ns.
  About 2 mW in a partition.

Left as they are
  Each lane keeps its own copy of the tap terms (1.02 mW of the breakdown's third cause). The copies cut the wire
  from the coefficient store to the four multipliers, whose path is the partition's tightest on the kit's later cell
  Liberty, and one shared copy would put that wire back into it. The port data registers (``bw_data_q``) are
  loaded on every cycle as well, but a clock gate on them would take its enable straight from the partition's input
  ports, whose timing is the top's budget.

Capture edges
  The clock gate of C2 and C1 delays a capture register's clock, which the read path from the SRAM gains. Design
  review finding P2 asked that no capture register be clocked earlier than its SRAM. After the tree is built, each
  SRAM's capture registers are compared with the SRAM at the slow corner, and buffers go in ahead of the capture gate
  until the earliest capture clock is at least 0.05 ns after the SRAM's. Both arrivals are read the same way, with
  the late derate on both paths. The clock report fails a layout in which a capture register is clocked earlier
  than its SRAM. The later capture edge is taken from the path out of the capture register into the lane, which
  flat timing covers, and every capture register stays under the 5.1 ns insertion cap, which the sink report
  covers.

Speed grade
-----------

From release 1.5 the same layouts sign off at two grades of the core clock ``clk`` in mode ``func``: grade 125 at the
specification's 8.0 ns and grade 133 at 7.5 ns. Everything else stays as specified: ``wclk`` at 20.0 ns, scan shift at
40.0 ns, the uncertainties, 5% OCV, the descriptor and output delays of 3.2 and 4.0 ns with the neighbours' 0.5 ns
offset, the PHY's CFG setup and hold behind its 1.1 ns insertion, the 5.1 ns insertion cap and 0.8 ns spread, and every
interface and register. Every cycle count between core-clock events stays. Only counts that start at a word of the
PHY move: the latency takes one cycle more at 7.5 ns (:doc:`interface`, Latency), since the lane FIFO takes a word
about 40 ns after the PHY puts it out. The constraints take the period from ``PERIOD`` (8.0 ns when it is unset), the
flow lays both levels out at 7.5 ns, and each sign-off configuration runs either grade (``-D grade=133``).
``runs/speed-1.4.rst`` times release 1.4's layouts at 7.5 ns, and the changes below start from it.

Budgets at 7.5 ns
  * Partition ports: half the period, 3.75 ns, as the 4.0 ns of grade 125 (:doc:`budgets`). The partition keeps
    7.5 - 3.75 - 0.24 = 3.51 ns for its side. Release 1.4's largest top share is 3.463 ns, within both budgets.
  * Top ports: the specification's 3.2 ns and 4.0 ns with the 0.5 ns offset, as at 8.0 ns. An output register of
    the merger keeps 7.5 - 4.0 - 0.24 = 3.26 ns to its port. Flat timing counts the port delays from the die's mean
    arrival, which the partitions' sinks pull earlier than the top's own, so the flat figure is the one that binds.
  * Word-clock crossings, the PHY lock and the link reset request: bounded by one core period, 7.5 ns.
  * PHY settings: unchanged, 2.0 ns setup and 0.3 ns hold behind the PHY's 1.1 ns insertion; +0.59 ns at 7.5 ns in
    release 1.4.
  * Clock: the latest core-clock sink at most 5.05 ns on both cell Liberty revisions (5.1 ns cap), and the mean at
    least 4.65 ns, 50 ps inside the neighbours' 0.5 ns offset. The later Liberty puts the latest sink about 0.044 ns
    later, so without derates the latest sink may come at most 0.106 ns after the mean on the platform's Liberty,
    where release 1.4 had 0.139 ns.
  * Margin: flat setup on the kit's later Liberty at least +0.2 ns at 8.0 ns. Grade 133 is signed off on the
    platform's Liberty, as grade 125, and the later Liberty's figure at 7.5 ns is recorded beside it.

S1, the flow at 7.5 ns (lanes, sequencer select)
  Synthesis, every repair and the routed sizing ECO aim at 7.5 ns. The lanes' multiplier, combine and accumulate
  paths (-0.17, -0.12 and -0.03 ns at 7.5 ns in release 1.4) and the sequencer's half select (-0.19 ns, a fan-out
  with a 1.0 ns slew) are depth the period allows. Repair keeps 0.15 ns in hand on the platform's Liberty. The routed
  ECO, which only sizes cells, asks the later Liberty for -0.2 ns at 7.5 ns, which is +0.3 ns at 8.0 ns. Synthesis at
  7.5 ns takes about 0.4% more cell area.

S2, capture edges (SRAM read)
  The 512x64's read needs its capture edge at least 0.13 ns after its clock at 7.5 ns in its worst case, and a capture
  edge later than the partition's other sinks becomes its latest sink. The capture gates of the 512x64 SRAMs are
  delayed in steps of one ``sg13g2_buf_1`` until each capture register comes at least 0.12 ns after its SRAM. The
  64x64's read keeps 1.4 ns, so its capture registers only follow the SRAM.

S3, room in the channels
  The cells of the 7.5 ns synthesis did not fit the density caps (global placement at 100.6% of the capped rows).
  The pin channels between the SRAMs, which hold the capture registers, the write drivers and part of the lanes'
  input logic, are filled to 63% in place of 60%. The lane column keeps its cap of 59% and its check of 65% in any
  100 um window.

S4, late clock leaves
  Once the clock is propagated, each leaf whose latest clock pin comes more than a margin after the mean of the
  level's core-clock flops is made faster: a leaf that C3 resized gets its size back, any other becomes
  ``sg13g2_buf_16``, and one that already is gets its parent made so. The margin is 0.08 ns in the partition and
  0.05 ns at the top.

S5, the partitions against the top's flops
  The tree builder balances a partition's clock pin by the insertion of its timing view, which left the partitions'
  flops 0.14 ns earlier than the top's own and the die's mean 0.21 ns before its latest sink. After the trunk, each
  partition's clock pin takes delay cells until the pin's arrival plus the partition's own mean sink (written by the
  partition's final stage) stands 0.03 ns before the top flops' mean. The trunk's target then puts the die's mean
  between 4.65 and 4.70 ns.

Power
  Power per cycle rises with the larger cells of S1 and the leaves of S4: the goals allow 32.5 mW a partition and
  188.2 mW at the top at 8.0 ns (release 1.4: 31.547 and 183.95 mW), and 34.6 and 198.0 mW at 7.5 ns, grade 125's
  energy per cycle over the shorter cycle.

Tried and not kept
  R1, one capture register a pair. Each pair of corner-turn SRAMs (A0 and A1, B0 and B1) is read one half at a time,
  so a select ahead of one capture register a pair would take the half select off the lanes' inputs (the -0.19 ns
  class) and save 128 flip-flops a partition. Laid out at 7.5 ns, it met timing (+0.31 ns), but the read path took
  the select (0.25 to 0.38 ns after the SRAM), and the partition's cells fell to 61.7% of the frozen outline's rows,
  under the specification's 62% utilization, with the lane column's densest window at 64.1%. The release keeps
  release 1.4's RTL.

  T1, SRAM clocks up the tree. Taking each SRAM's clock buffer two buffers up the tree gave the read 0.15 to 0.23 ns
  more, but the SRAMs then became the die's earliest sinks, and the spread at the fast corner, where the PHY's fixed
  1.1 ns insertion makes it the latest sink, reached 0.857 to 0.896 ns against the 0.8 ns limit.

PHY views
---------

``slink_phy`` is 380 by 360 um, class BLOCK, with digital pins on the north edge, ``RX_P[3:0]`` and ``RX_N[3:0]`` on
the south edge, VDD and VSS on TopMetal1 in its northern part, and AVDD and AVSS on TopMetal1 in a band along its
south edge. It needs a 20 um keep-out on its three inner sides. Its LEF obstructs Metal1 to Metal5 over the whole
outline except the pin shapes, and on the pin layer Metal2 the obstruction stands 0.3 um clear of each pin, so that a
wire can end on a pin and no other wire fits beside it. Each receiver pin lies under the link pad that it feeds.

=============================  =========  =================================================================
pin                            direction  timing
=============================  =========  =================================================================
``WCLK``                       output     50 MHz word clock
``LANEn_DATA[15:0]``           output     0.4 to 1.6 ns after ``WCLK`` rises (n = 0 to 3)
``LANEn_VALID``                output     as data
``LANEn_FRAME``                output     as data
``LOCK``                       output     asynchronous level
``CCLK``                       input      core clock, 1.1 ns of internal insertion
``CFG_LINK_RST``               input      2.0 ns setup and 0.3 ns hold to ``CCLK``
``CFG_LANE_EN[3:0]``           input      as above
``CFG_POLARITY[3:0]``          input      as above
``CFG_EQ[15:0]``               input      as above
``RX_P[3:0]``, ``RX_N[3:0]``   input      analog, straight to the pads
=============================  =========  =================================================================

The project writes a LEF, Liberty at the slow, typical and fast corners, a SystemVerilog model that the testbench feeds
from a package, a GDS that holds only pin and obstruction shapes, and an empty SPICE subcircuit, so that DRC and LVS
see its pins and keep AVDD on its own net. The GDS draws the obstruction as metal on Metal1 to Metal5, 1 um inside the
outline and 1 um clear of each pin. DRC then sees a wire too near it and LVS a short where two nets touch it, while a
wire of one net that merges with it is found by the floorplan check of the routed top. All are generated by a committed script.

Size
----

=========  ============================  =================================================================
level      cells (estimate)              notes
=========  ============================  =================================================================
partition  26,500 to 28,000 at 4 lanes   each lane about 6,100 (four 16x16 multipliers), plus about 1,500
                                         SRAM hold buffers
top        20,000 to 25,000              FFT about 6,000, interpolator with double-buffered weights about
                                         14,000
=========  ============================  =================================================================

Trial synthesis counts the logic cells, buffers and ties aside, with the synthesis settings that the flow keeps, and
``LANES`` is set to the allowed value that comes nearest 26,000 per partition. Both counts are recorded in ``runs/``.

RTL freeze
----------

The RTL is frozen as of commit 8a916bd. At that point the partition's routed layout holds 0.397 mm2 of standard cells
in an outline of 1,330 by 1,060 um and passes its whole sign-off run, and the die is 3,162 by 2,204.5 um. From then on
an RTL change needs a reason from a report, a review finding or a failing test, and is recorded with it in ``runs/``.
The outline has since changed to 1,255 by 1,090 um and the die to 3,012 by 2,264.3 um, with the RTL unchanged
(``runs/kdbf_part-outline.rst``).

======================  ============================================================================================
commit                  change and its reason
======================  ============================================================================================
4796321, cdae67e        The assertions of ``kdbf_pc_seq`` and ``kdbf_cq_fifo`` are qualified by the partition's
                        ``rst_n`` port as well as its register. The top's gate simulation from a random start
                        stopped at the first edge on both, because the register reads random until then
                        (``runs/kdbf-signoff.rst``). Synthesis reads no assertion, and the partition's netlist is
                        unchanged.
release 1.1             ``word_gates_ok`` in ``kdbf_desc_dec`` also requires S of 512 or less, for the changed
                        rule of Descriptors. The change is taken into the routed top of release 1.0.1 as a
                        functional ECO (``eco/plan.rst`` at commit 020b8fc, ``runs/kdbf-eco.rst``), and the
                        partition is unchanged.
release 1.2             No RTL change. The RTL of release 1.1 is synthesized into fresh layouts of both levels,
                        which hold the spare cells above (Spare cells) for metal-only fixes.
release 1.3             No change in ``rtl/``. The run rule of BAD_PARAM (Descriptors) is a metal-only ECO on the
                        routed top of release 1.2, with its RTL change in a patch (``runs/release-1.3.rst``).
release 1.4             The run rule of release 1.3 in ``kdbf_desc_dec``. Coefficient words of two taps and the
                        split coefficient write in ``kdbf_coef_store``, ``kdbf_pc_seq`` and ``kdbf_sram_64x64``,
                        and clock gates on the SRAMs' capture registers in ``kdbf_ct_buffer`` and
                        ``kdbf_coef_store``, for the power budget (Power budget, ``runs/power-1.3.rst``).
release 1.5             No RTL change. Release 1.4's RTL is laid out afresh at 7.5 ns for grade 133 (Speed grade).
release 1.6             ``kdbf_deskew`` gives the decoder a window that runs from its start to its end whatever its
                        outcome, for REPORT bit 28 and the hold timeout, and ``kdbf_pc_seq`` keeps ``st_idle`` low
                        while a ``cfg_start`` waits in the port register (``runs/release-1.6.rst``).
======================  ============================================================================================
