Reference model
===============

The reference model ``model/kdbf_model.py`` computes what the block sends for a timeline of descriptor packets and
receive windows, bit for bit, from the rules of :doc:`plan`. It was written from the specification alone, without
reference to the RTL. ``model/make_cases.py`` uses it to write the case files in ``tests/cases/``, which the testbench
reads for the expected samples and status words of each run.

Arithmetic
----------

All arithmetic is exact on 64-bit integers, with ``>>`` as an arithmetic shift.

==========================  ===========================================================================================
function                    computes
==========================  ===========================================================================================
``twiddles``                ``c8[m]`` and ``s8[m]`` from ``round(8*cos)`` and ``round(8*sin)``, rounding half up
``fft16``                   the 16-point DIT FFT from bit-reversed input, with the per-stage rounding and saturation of
                            the butterfly rule, over any number of snapshots at once
``interpolate``             the three-beam sum with weights in units of 2^-14, rounded and saturated
``compress``                the 64-tap filter of one line, short taps for gates below S, then shift, round and saturate
``encode_*``, ``decode_*``  descriptor packets with sync 0xA5, even header parity and the fixed lengths
``DescriptorDecoder``       the word stream, with one header error for each run of discarded words
==========================  ===========================================================================================

The 40-bit accumulator cannot wrap with 16-bit operands and 128 products, and ``compress`` raises an error if a sum
ever leaves 40 bits.

Timeline
--------

``execute`` takes the records of a case file and returns them with the expected status words and lines put in after
the record that causes them. It has no notion of time. Every packet before a window has been decoded when the window
starts, every window finds a free buffer half, and nothing is reset unless a ``reset`` record says so. The rules below
are those of the specification, and the rows marked with an asterisk settle points that the specification leaves
open.

==============================================  ======================================================================
event                                           outcome
==============================================  ======================================================================
PULSE with nothing armed                        The pulse is armed.
PULSE with a pulse armed                        The new pulse is armed with the OR of both dwell flags, and REPLACED
                                                is listed with the new sequence number.
PULSE with N of 0 or over 512, or S over 512    BAD_PARAM. An armed pulse stays armed, and keeps its own dwell flag
                                                (*).
PULSE with S of N or more, up to 512            Accepted, and every gate uses the short taps (*).
nonzero unused header bits                      Ignored, and the header is valid (*).
WEIGHTS                                         The shadow set is written.
COEFS                                           The taps are written and apply from the next PULSE.
``desc`` packet held by an armed PULSE          A WEIGHTS packet behind a dwell PULSE, or a COEFS packet behind any
                                                PULSE. The testbench waits for it, so it runs into the timeout:
                                                DISARMED is listed, the dwell copy is made if flagged, and the packet
                                                is applied.
``held`` packet                                 Applied right after the next window start and its dwell copy.
STATUS                                          REPORT is listed, with no contents.
window with nothing armed                       UNARMED, and no line.
window with a pulse armed                       The pulse is consumed and its dwell copy made. With at least N
                                                snapshots, LINE_DONE, then EXCESS if there are more, and the 16 lines
                                                are listed. With fewer, CUT is listed.
``reset link`` or ``reset lock`` at AT > 0      CUT for the window's pulse.
``reset link`` or ``reset lock`` at AT = 0      The window never starts. Nothing is listed and the armed pulse stays
                                                armed (*).
``reset core``                                  All state is cleared, and nothing is listed for the window.
skew spread of at most 8 word-clock cycles      Absorbed.
skew beyond 8 word-clock cycles                 No snapshot completes, so no window starts and the armed pulse stays
                                                armed. One FRAMING is listed for the window, however many are sent
                                                (*).
PHY packet with link reset 1                    Windows are not seen until a PHY packet clears the bit.
``after S``                                     The next packets are sent among the excess snapshots of the window,
                                                S snapshots past gate N-1; a record that reaches back into the line is
                                                refused.
``ready held``, ``random`` or ``always``        Sets the testbench's output ready; the expected lines do not change.
``uneven``                                      Holds one partition's output behind the others', so that it still
                                                compresses while the others have a free half; the next window start is
                                                an OVERRUN for every pulse so staged.
``drain``                                       The testbench releases the last samples of the line in progress one
                                                at a time and requests REPORTs of its own meanwhile. Nothing is listed,
                                                and the lines do not change.
``reset lock AT K B``                           As ``reset lock``, with the lock back for B word-clock cycles inside
                                                the loss.
``stray AT LANE D``                             A word without the frame strobe on lane LANE, D word-clock cycles
                                                after the last word of excess snapshot AT, in a window without skew
                                                or reset: one FRAMING after the window's LINE_DONE and EXCESS, and
                                                the line is complete.
==============================================  ======================================================================

A lane skew of more than 8 word-clock cycles can pair lanes across snapshots, because each lane repeats every 20
word-clock cycles. The model therefore accepts only skews whose lanes, taken around the 20-cycle period, spread over at
least 12 word-clock cycles (30 core cycles, clear of the 24-cycle framing limit), and raises an error for any other skew
beyond 8.

Status words are listed in the order of the timeline. A status caused by a packet that follows a window is listed
after that window's LINE_DONE, EXCESS or CUT, which holds only if the testbench sends the packet after the window has
ended. Time stamps, REPORT contents, the counts in CUT, EXCESS and FRAMING, and OVERRUN are not predicted. The model
lists every pulse of the overrun run, and the testbench must accept an OVERRUN word and the absence of all 16 lines in
place of a pulse's LINE_DONE and lines.

Case files
----------

``python3 model/make_cases.py`` writes the twelve files, each from its own fixed seed, and refuses any case but
``pulse_mix`` that saturates anywhere. Every window holds chirp echoes of four targets at random gates and directions
(60 to 300 LSB per element) in element noise of 40 LSB rms per component. An echo at a gate below S is the 8-sample
short pulse, else the 64-sample long pulse. The first coefficient set is the Hamming-weighted matched filter of an
up-chirp of bandwidth 0.75 (long taps up to 120, short taps up to 240). The second set, used after a change, is that of
a down-chirp of bandwidth 0.6. Weights lie near (0.25, 1.0, 0.25) with a phase for each beam. In ``pulse_mix`` a
full-scale echo (32,500 per element at beam 1) saturates the 45-degree butterflies and the lanes, and beams 7 and 8 get
the weight codes -2.0 and 2.0j.

==============  =======  =========  =====  ========  ========================================================
run             windows  snapshots  lines  size KiB  statuses listed
==============  =======  =========  =====  ========  ========================================================
workload        3        1,536      48     466       LINE_DONE x 3
pulse_mix       8        2,077      128    627       LINE_DONE x 8, REPORT, EXCESS
pause           1        128        16     40        LINE_DONE
coef_dwell      2        192        32     62        LINE_DONE x 2
weights_dwell   2        128        32     41        LINE_DONE x 2
overrun         6        3,072      96     931       LINE_DONE x 6
reset_core      3        160        32     43        LINE_DONE x 2
link_reset      2        128        16     32        CUT, LINE_DONE
lock_loss       4        704        32     134       CUT, LINE_DONE x 2
malformed       41       640        624    196       HEADER_ERROR x 3, REPORT x 3, BAD_PARAM x 16,
                                                     LINE_DONE x 39, EXCESS x 26, FRAMING x 24, UNARMED x 2,
                                                     REPLACED x 2
unarmed         3        144        32     43        UNARMED, REPLACED, LINE_DONE x 2, DISARMED
skew            3        192        32     51        LINE_DONE x 2, FRAMING, REPLACED
==============  =======  =========  =====  ========  ========================================================

The ``malformed`` row gives the case as release 1.2 wrote it. From release 1.3 the case ends with the runs of
rejected PULSEs (Runs of rejected PULSEs, below), 49 windows and 952 snapshots with 22 BAD_PARAM words.

The end of ``malformed`` holds two parts for decoder faults that the lines alone would not show. In the first, the
shadow weights differ from the active set when two rejected dwell PULSEs (S of 600, then N of 0) each arrive behind an
armed plain pulse, so a dwell copy at either window start changes the lines. The next dwell pulse then makes the copy,
and the plain pulse after it keeps the copied set. In the second, a PHY packet with link reset 1 ends a window among
its excess snapshots while the packets behind it are being taken. The EXCESS word then holds the decoder for a
cycle, and in this testbench the hold falls on the fourth word behind the PHY packet. That word is the payload of a
rejected PULSE (S of 513) behind an armed pulse, with a header behind it that passes the range checks. The second
train starts one word later, behind a STATUS request, so that a shift of the hold by one word still finds a
rejected payload in one of the two trains. The model has no notion of time and cannot tell where the hold falls.
After a change to the testbench, the PHY or the status path, the run must therefore be seen again to fail with
``tests/faults/check_every_cycle.patch`` applied.

After any change to the model or the generator, the files are written again and committed with the change.

Tests
-----

``python3 -m pytest tests/test_model.py`` runs 56 tests in about 2 seconds, and all 56 pass.

============================================  ======================================================================
test                                          reference
============================================  ======================================================================
twiddles                                      the specification's table, typed in
FFT, bit for bit                              the butterfly rule in complex floating point, random and full-scale
                                              plane-wave inputs, with saturation at m = 2 or 6 required
FFT rounding                                  the FFT with the same twiddles and no rounding, within 2.88 LSB
FFT against the DFT                           ``numpy.fft``, within 0.066 of the input norm plus the rounding bound
interpolation                                 a complex sum, rounded half up
compression                                   ``numpy.convolve`` of complex lines at shifts 0, 1, 9, 17 and 31
descriptors                                   round trips of every type, header resynchronization, a payload equal
                                              to a PHY packet
timeline rules                                BAD_PARAM keeps the armed pulse. S of 0 and 512 arms, and S of 513 and
                                              1,023 gives BAD_PARAM, each with and without a pulse armed. A rejected
                                              dwell PULSE leaves an armed plain pulse plain, so its window makes no
                                              copy. A disarm makes the dwell copy.
case files                                    a fresh run of the generator, and the executor run on each file's inputs
============================================  ======================================================================

The rounding bound follows from each stage rounding by half an LSB and passing on at most 20/16 of the error before
it. The DFT bound follows from the largest twiddle error, 0.061 at m = 2 and 6, which raises each stage's gain from
1/sqrt(2) to at most 1.061/sqrt(2).

Each test was seen to fail on a copy of the model with one fault put in, such as twiddles rounded down, the bit
reversal left out, truncation in the butterflies, short taps on gate S, odd header parity, swapped interpolation
neighbours, S of 512 taken as out of range, the dwell flag of a rejected PULSE given to the armed pulse or an edited
case file.

Runs of rejected PULSEs
-----------------------

The model holds one more piece of state for the run rule of BAD_PARAM, which release 1.3 introduced and which the
decoder keeps in ``u_dec.param_run`` (``rtl/kdbf_desc_dec.sv``). A rejected PULSE opens a run, and an accepted PULSE, a
WEIGHTS, COEFS, PHY or STATUS packet, a header error or the core reset ends it. Only the PULSE that opens a run gives
BAD_PARAM. The bench's own link reset is made of PHY packets, so a ``reset link`` record ends a run too, and a
``drain`` record inside a run is refused, since its REPORT requests would end the run at a point that depends on the
lines still due.

The ``malformed`` run ends with the runs of rejected PULSEs, 49 windows and 952 snapshots in all. The run of four
rejected PULSEs in each train of its second decoder part, and the pair 0xC3 and 0xC4 with only a window start between
them, give one BAD_PARAM each, so the run lists 22 BAD_PARAM words where release 1.2 listed 16, the new part
bringing 13. With the tests of the run rule the model tests number 56. In release 1.3 the decoder's change, the
model's, the tests and this case stood in a patch that was applied to a copy of the source
(``eco/bad_param_run.patch`` at commit 898cf6f). From release 1.4 they are part of ``rtl/``, ``model/`` and
``tests/``.
