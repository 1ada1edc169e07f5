Release 1.4 at 7.5 ns: what bounds a 133 MHz grade
==================================================

Release 1.4 closes at 125 MHz with the core clock ``clk`` at 8.0 ns. This record times its final layouts (partition
f1f184b7a038, top c314a0954786, rebuilt from 9b9e7c3 by ``make release-1.4``) with the core clock at 7.5 ns and
everything else as specified, and sorts the setup paths by class.

How the tables were made
------------------------

``make speed-1.4`` reads release 1.4's layouts with their own extraction (the flow's slow-corner SPEF, capacitance
scaled by 1.12 as the sign-off's slow corner) and the project's constraints with ``PERIOD=7.5``:

* the partition alone and the top alone (the partitions by their Liberty views), on the flow platform's cell
  Liberty, which the sign-off reads;
* both levels flat, the partitions' parasitics read by path, on the platform's cell Liberty and on the kit's later
  one (revision 0.1.4).

``scripts/timing_breakdown.tcl`` writes each endpoint that lies within 1.5 ns of failing, with its worst path, and
``scripts/timing_breakdown.py`` puts each path into the first class whose start and end patterns match it and prints
each class's worst slack, its endpoints within the window and those failing (summary in ``build/speed-1.4``). A
path that no class takes is printed as ``other`` and named; none was left. Since an endpoint keeps only its worst path,
the worst paths from the capture registers are asked for by name.

Setup by class at 7.5 ns
------------------------

Partition alone, platform Liberty (ends: endpoints within 1.5 ns of failing; fail: below 0):

=========================================  ========  =====  =====  ==============================================
class                                      worst ns  ends   fail   worst path
=========================================  ========  =====  =====  ==============================================
sequencer control to lane input            -0.190    59     3      ``u_seq.state[1][0]`` to ``g_lane[3].sample_sum_q[16]``
lane multiplier, products                  -0.171    228    12     ``g_lane[2].sample_re_q[2]`` to ``u_mult.im_term[31]``
lane multiplier, complex combine           -0.120    72     5      ``u_mult.common[0]`` to ``u_mult.product_re[32]``
lane 40-bit accumulate loop                -0.027    136    1      ``u_seq.first_tap`` to ``g_lane[0].accumulator_im[39]``
SRAM read to capture register              -0.008    256    12     ``u_ct.u_a1`` A_DOUT[46] to ``u_ct.captured_a1[46]``
coefficient store (write, tap terms)       +0.608    22     0      ``u_seq.odd_pipe[2]`` to ``u_coef.tap_difference[16]``
sequencer                                  +0.646    11     0
shift and saturate into the FIFO           +0.888    220    0
coefficient SRAM read to capture           +1.424    64     0
port registers into the sequencer          +1.470    2      0
capture register to lane input             +0.696                  ``u_ct.captured_b0[48]`` to ``g_lane[3].sample_sum_q[16]``
coefficient capture to tap terms           +0.919                  ``u_coef.captured[0]`` to ``u_coef.tap_difference[16]``
=========================================  ========  =====  =====  ==============================================

Top alone, platform Liberty:

=========================================  ========  =====  =====
class                                      worst ns  ends   fail
=========================================  ========  =====  =====
merger and output ports                    +0.097    86     0
FFT butterflies                            +0.205    540    0
interpolator MACs                          +0.260    152    0
decoder and status queue                   +0.567    17     0
PHY CFG                                    +0.594    25     0
beam distribution spine                    +0.981    41     0
interpolator control and shadow sets       +1.018    28     0
descriptor ports                           +1.036    40     0
deskew                                     +1.066    31     0
word-clock crossings (bounded at 7.5 ns)   > 1.5     0      0
partition pins, by the views               > 1.5     0      0
=========================================  ========  =====  =====

Flat, both levels:

=============================================  ================  ===================
class                                          platform Liberty  later Liberty 0.1.4
=============================================  ================  ===================
partition: lane multiplier, products           -0.171            -0.449
partition: lane multiplier, complex combine    -0.120            -0.445
partition: sequencer control to lane input     -0.190            -0.436
partition: lane 40-bit accumulate loop         -0.027            -0.347
partition: SRAM read to capture register       -0.008            -0.036
top: FFT butterflies                           +0.205            -0.050
top: interpolator MACs                         +0.260            -0.033
top: merger and output ports                   -0.076            -0.028
top: PHY CFG                                   +0.594            +0.570
top: descriptor ports                          +1.101            +1.012
across the partition pins                      > 1.5             > 1.5
=============================================  ================  ===================

The output ports read worse flat than at the top alone, because flat timing counts their delays from the mean
arrival of all core-clock sinks, the partitions' included. The partition port shares do not depend on the period:
release 1.4's largest is 3.463 ns and its least earliest arrival 0.086 ns (runs/release-1.4.rst), so all 64 shares of
each grade's placements lie within a budget of 3.75 ns.

What bounds the grade
---------------------

* The lanes. Release 1.4 was closed at 8.0 ns, and its repair stopped once the lanes met that period: at 7.5 ns the
  multiplier products and the complex combine miss by 0.17 and 0.12 ns on the platform Liberty and by 0.45 ns on the
  later one. Their logic, 6.2 to 6.4 ns of the 7.5, fits the period once synthesis and repair aim at it: nothing in
  their depth asks for a pipeline stage, and none may be added without moving every cycle count of the bench.
* The sequencer's select. ``u_seq.state[1][0]`` selects the captured half for all four lanes; its net reached
  ``g_lane[3].sample_sum_q`` through a gate driving 0.157 pF with a 1.0 ns slew. It is a fan-out, not a depth.
* The SRAM read. The 512x64's clock to A_DOUT is 6.31 to 6.73 ns at the slow corner in its Liberty, 6.63 to 7.07 ns
  with the 5% derate. With the capture flop's setup of 0.32 ns (a scan flop) and 0.24 ns of uncertainty, its worst
  case needs 7.63 ns, so at 7.5 ns the capture edge must come at least 0.13 ns after the SRAM's, where release 1.4
  gave 0.05 to 0.21 ns. The read in release 1.4 at 7.5 ns measured 6.76 ns to A_DOUT and missed by 0.008 ns on the
  flow's extraction (0.034 ns on the sign-off's).
* How far a capture edge may move. The worst path from a capture register to a lane input keeps 0.696 ns at 7.5 ns
  (it ends at the same ``sample_sum_q`` as the sequencer's select), so the lanes pay nothing for a capture edge up to
  about 0.6 ns later. What binds first is the latest core-clock sink at
  the top (5.1 ns cap, 5.05 ns wanted): release 1.4's partition sinks end 0.17 ns after their mean, at the
  coefficient store's capture flops, so a capture edge that moves beyond the partition's latest sink moves the top's
  latest sink with it. Hence the read edge may move earlier as well as the capture edge later.
* The top. Its own classes meet 7.5 ns on the platform Liberty; on the later Liberty the FFT, interpolator and output
  paths miss by up to 0.05 ns. The word-clock crossings, bounded by one core period, keep more than 1.5 ns.

Not measured here: hold at 7.5 ns (no hold check depends on the period), and the bench at 7.5 ns, which is recorded in
runs/release-1.5.rst.
