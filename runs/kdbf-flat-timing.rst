Top: flat timing and clock sinks of the routed levels
=====================================================

The first flat timing and clock report ran on the top's routed layout as committed in 69dbfeb and on the
partition's run 12 (``runs/kdbf_part-routed-signoff.rst``), from the final netlists and each flow's extraction scaled
for the corner. Both checks passed. Each of the five sessions took 6 to 9 s on 4 threads.

Flat timing
-----------

========================  ==========  ==========  ==========  ==========
figure                    func slow   func fast   shift slow  shift fast
========================  ==========  ==========  ==========  ==========
setup WNS, flat           +0.151 ns   +2.617 ns   +1.113 ns   +5.330 ns
hold WNS, flat            +0.147 ns   +0.015 ns   +0.159 ns   +0.019 ns
setup across the edge     +1.825 ns   +4.643 ns   +1.485 ns   +5.444 ns
hold across the edge      +0.838 ns   +0.277 ns   +0.640 ns   +0.205 ns
setup WNS, partition      +0.223 ns   +2.804 ns   +32.222 ns  +34.607 ns
hold WNS, partition       +0.309 ns   +0.115 ns   +0.309 ns   +0.115 ns
========================  ==========  ==========  ==========  ==========

TNS is 0 in every session. The partition's rows are the sign-off's slack figures for run 12 alone, on the
sign-off's own extraction. The top's sign-off passed its slack check on the same layout (45 of 45 items), timed
against the partition's Liberty view.

The worst setup path lies inside the partitions, the same in all four copies:

.. code-block:: text

   Startpoint: u_part3/u_seq.state[1][1]$_DFFE_PP_
   Endpoint: u_part3/g_lane[0].u_lane.sample_sum_q[16]$_DFF_P_
      0.355   12.458   clock reconvergence pessimism
              0.151   slack (MET)

The partition reads 0.150 ns on this path in its own flow's final report, on the same extraction, so linking the top
changes nothing inside a partition once the common-path credit takes out the trunk. The sign-off's extraction gives
the partition 0.223 ns. Across the partition edge the worst setup path is the core reset into
``u_part2/reset_n`` (1.825 ns), and the worst hold path leaves ``u_part1`` at the buffer state output:

.. code-block:: text

   func fast hold: worst 0.015 ns, total 0.000 ns, 0 failing endpoints, across the partition edge 0.277 ns
        0.277  out of  u_part1  top      u_part1/u_seq.st_free$_DFF_P_/Q -> part_free[1]$_DFF_PP0_/D

The worst hold path of the design, 0.015 ns in ``func`` and 0.019 ns in ``shift`` at the fast corner, runs from
``desc_data[2]`` into ``u_dec.skid_word[2]`` inside the top. The top's own flow reports -0.020 ns on it, because it
reads a later revision of the cell Liberty (below).

Clock sinks
-----------

===================  ======  =========  =========  =========  =========  =======
kind                 sinks   earliest   latest     earliest   latest     outside
                             derated    derated    no derate  no derate  window
===================  ======  =========  =========  =========  =========  =======
top flops            6,620   4.263 ns   4.883 ns   4.487 ns   4.651 ns   0
partition flops      8,984   4.204 ns   4.871 ns   4.426 ns   4.639 ns   120
SRAM clock pins      20      4.234 ns   4.798 ns   4.457 ns   4.570 ns   0
PHY ``CCLK`` + 1.1   1       4.470 ns   4.825 ns   4.648 ns   4.648 ns   0
===================  ======  =========  =========  =========  =========  =======

.. code-block:: text

   PASS latest: 4.883 ns at u_interp.g_active[0].value[77]$_DFF_PP0_/CLK, limit 5.1 ns
   PASS spread: 0.375 ns from u_part0/u_coef.captured[4]$_DFF_P_/CLK to u_interp.g_active[0].value[77]$_DFF_PP0_/CLK, limit 0.8 ns

The spread takes 0.304 ns of common-path credit at ``clkbuf_0_clk/X``, where the top's tree and the partitions'
clock pins part. The same rule gives 0.355 ns at ``u_part3/clkbuf_0_clk/X``, as the timer credits the worst setup
path above. Every register on ``clk`` was reached, and the one other load of the tree is the word-clock mux input
``u_wclk_mux.u_cell/A1``, which mode ``func`` holds off. The 120 sinks below the window are partition flops, up to
0.024 ns early. Nearly all are in ``u_part0``, most of them the multiplier products of lane 1 and the
coefficient capture registers, and the rest in ``u_part1``.

The port registers are clocked earlier than the plan assumed:

.. code-block:: text

   desc_   67 registers, 4.717 to 4.787 ns with derates (0.313 to 0.383 ns before the neighbours), 4.492 to 4.560 ns without
   out_    42 registers, 4.727 to 4.770 ns with derates (0.330 to 0.373 ns before the neighbours), 4.502 to 4.543 ns without

The plan counts about 0.25 ns of this difference against the port budgets, and the routed top gives up to 0.383 ns.

Cell Liberty revision
---------------------

The sign-off and the partition's flow read the cells from the flow platform's copy of the kit's Liberty (revision
0.1.3), and the top's flow reads the kit's own files (revision 0.1.4). The checks read the sign-off's copy. On the
kit's own files the same layouts miss:

========================  ==================  ==================
figure                    platform copy       kit's own files
========================  ==================  ==================
func slow setup WNS       +0.151 ns           -0.070 ns (16)
func fast hold WNS        +0.015 ns           -0.031 ns (12)
shift fast hold WNS       +0.019 ns           -0.028 ns (12)
latest arrival            4.883 ns            4.926 ns
spread                    0.375 ns            0.417 ns
sinks outside the window  120                 1,986
========================  ==================  ==================

The counts in brackets are failing endpoints. The setup miss is the partition path above, and the hold misses are
``desc_data[2]`` into ``u_dec.skid_word[2]``.

A later top layout
------------------

A rerun of the top's flow replaced its final files while this record was written, and both checks were run again on
it with the same partition. Its trunk is longer, so every sink moved about 1.1 ns later:

========================  ==================  ==================
figure                    69dbfeb             later layout
========================  ==================  ==================
func slow setup WNS       +0.151 ns           +0.151 ns
func fast hold WNS        +0.015 ns           +0.109 ns
shift slow hold WNS       +0.159 ns           -0.843 ns (88)
shift fast hold WNS       +0.019 ns           -0.361 ns (94)
latest arrival            4.883 ns            6.016 ns
spread                    0.375 ns            0.344 ns
sinks outside the window  120                 15,625
port registers            4.717 to 4.787 ns   5.860 to 5.942 ns
========================  ==================  ==================

In mode ``shift`` the word-clock flops take ``clk`` through the word-clock mux, which now taps the trunk three delay
cells before its end. A lane FIFO entry is then clocked at 4.181 ns and the deskew register that it feeds at
5.984 ns, and the path misses hold:

.. code-block:: text

   Startpoint: g_lane[1].u_lane_rx.g_entry[7].value[4]$_DFF_P_
   Endpoint: u_deskew.g_lane[1].words[116]$_DFF_P_
      0.741    3.336 ^ u_wclk_mux.u_cell/X (sg13g2_mux2_2)
             -0.843   slack (VIOLATED)

Its parasitics rule failed too, on a clock buffer with no load:

.. code-block:: text

   FAIL parasitics: 1 drivers without and 0 with incomplete parasitics, 4 partitions read by path, such as clkbuf_leaf_5_clk/X

Layout of route 6
-----------------

Both checks ran again on the top's layout of route 6 (``runs/kdbf-route.rst``) with the partition's run 12, now as
part of ``make checks``. On the layout before it (route 4) flat timing passed its timing rules, and both checks
failed their parasitics rule on ``clkbuf_leaf_4_clk``, a tree buffer left without a load, while the clock report put
2,226 sinks below the window. Route 6 passes every rule of both:

========================  ==========  ==========  ==========  ==========
figure                    func slow   func fast   shift slow  shift fast
========================  ==========  ==========  ==========  ==========
setup WNS, flat           +0.151 ns   +2.561 ns   +2.248 ns   +5.744 ns
hold WNS, flat            +0.317 ns   +0.114 ns   +0.316 ns   +0.114 ns
setup across the edge     +1.856 ns   +4.633 ns   +2.991 ns   +6.012 ns
hold across the edge      +0.820 ns   +0.302 ns   +0.607 ns   +0.187 ns
========================  ==========  ==========  ==========  ==========

===================  ======  =========  =========  =========  =========  =======
kind                 sinks   earliest   latest     earliest   latest     outside
                             derated    derated    no derate  no derate  window
===================  ======  =========  =========  =========  =========  =======
top flops            6,620   4.359 ns   4.979 ns   4.589 ns   4.742 ns   0
partition flops      8,984   4.291 ns   4.957 ns   4.517 ns   4.721 ns   0
SRAM clock pins      20      4.321 ns   4.884 ns   4.549 ns   4.651 ns   0
PHY ``CCLK`` + 1.1   1       4.521 ns   4.881 ns   4.701 ns   4.701 ns   0
===================  ======  =========  =========  =========  =========  =======

.. code-block:: text

   PASS latest: 4.979 ns at u_fft.g_element[2].value[4]$_DFF_P_/CLK, limit 5.1 ns
   PASS spread: 0.357 ns from u_part2/u_coef.captured[4]$_DFF_P_/CLK to u_fft.g_element[2].value[4]$_DFF_P_/CLK, limit 0.8 ns
   window: 0 sinks outside 4.45 to 4.85 ns without derates
   desc_   67 registers, 4.826 to 4.928 ns with derates (0.172 to 0.274 ns before the neighbours), 4.596 to 4.693 ns without
   out_    42 registers, 4.818 to 4.856 ns with derates (0.244 to 0.282 ns before the neighbours), 4.589 to 4.625 ns without

The worst setup path is still the partition's own (+0.151 ns), and the worst hold paths, +0.114 ns at the fast
corner in both modes, now lie inside the partitions as well. The port registers sit 0.17 to 0.28 ns before the
neighbours' registers, near the 0.25 ns that the port budgets count.

Layout of route 8
-----------------

Route 8 is the top on the partition's run 34, which closes on the kit's later cell Liberty. Both checks ran on the
sign-off's copy of the cell Liberty and, with ``FLAT_CELL_LIB`` and ``FLAT_DIR=build/flat/kit``, on the kit's own.
Every rule of both passes on both:

========================  ==============  ==============
figure                    platform copy   kit's own
========================  ==============  ==============
func slow setup WNS       +0.375 ns       +0.293 ns
func fast hold WNS        +0.107 ns       +0.057 ns
shift slow setup WNS      +1.570 ns       +1.534 ns
shift fast hold WNS       +0.106 ns       +0.056 ns
setup across the edge     +2.262 ns       +2.086 ns
hold across the edge      +0.289 ns       +0.259 ns
latest sink, derated      5.008 ns        5.049 ns
spread                    0.342 ns        0.377 ns
sinks outside the window  0               0
========================  ==============  ==============

.. code-block:: text

   PASS latest: 5.008 ns at u_interp.g_beam[3].g_held.value[0]$_DFF_P_/CLK, limit 5.1 ns
   window: 0 sinks outside 4.45 to 4.85 ns without derates
   desc_   67 registers, 4.851 to 4.893 ns with derates (0.207 to 0.249 ns before the neighbours), 4.620 to 4.660 ns without
   out_    42 registers, 4.849 to 4.906 ns with derates (0.194 to 0.251 ns before the neighbours), 4.618 to 4.672 ns without

The sinks arrive from 4.583 to 4.769 ns without derates. The latest arrival with derates leaves 0.09 ns to the
limit on the platform copy and 0.05 ns on the kit's own.

Layout of route 9
-----------------

Route 9 is the top on the partition's run 39, in the die of 3,012 by 2,264.3 um. On the sign-off's copy of the cell
Liberty every rule of both checks passes. On the kit's own files the clock report passes and flat timing misses
setup in ``func`` at the slow corner:

========================  ==============  ==============
figure                    platform copy   kit's own
========================  ==============  ==============
func slow setup WNS       +0.164 ns       -0.135 ns (20)
func fast hold WNS        +0.089 ns       +0.047 ns
shift slow setup WNS      +1.477 ns       +1.426 ns
shift fast hold WNS       +0.087 ns       +0.044 ns
setup across the edge     +1.790 ns       +1.602 ns
hold across the edge      +0.299 ns       +0.271 ns
latest sink, derated      4.943 ns        4.983 ns
spread                    0.362 ns        0.400 ns
sinks outside the window  0               0
========================  ==============  ==============

The sinks arrive from 4.490 to 4.708 ns without derates. The 20 endpoints that miss on the later files lie inside
the partitions, whose layout closes on the platform's copy (``runs/kdbf_part-outline.rst``).

Not checked
-----------

The typical corner was not timed, and the sign-off's own extraction, which scales nominal capacitance by 1.12 and
0.88 where the flows scale by 1.11 and 0.89, was not read. The clock report ran in mode ``func`` only. The
sinks and macros rules have not been seen to fail.

Open
----

On the layout of route 9 both checks pass on the sign-off's copy of the cell Liberty. On the kit's later files,
setup inside the partitions misses by 0.135 ns at 20 endpoints. The clock report covers mode ``func`` only.

Route 13 on run 40
------------------

Route 13 is the top on the partition's run 40, whose routed sizing ECO answers the later revision's wider pin
capacitance ranges (``runs/kdbf_part-later-liberty.rst``), with the settings' 1.4 ns hold at the PHY, the
neighbours' offset on the port delays, the split reset net and the trunk aimed at 4.72 ns (``runs/kdbf-route.rst``).
``make check-flat check-clock`` and the same with ``CELL_LIB_REVISION=kit`` passed every rule:

============================  ================  ================
figure                        platform (0.1.3)  kit's own (0.1.4)
============================  ================  ================
func slow setup WNS           +0.301 ns         +0.052 ns
func fast hold WNS            +0.098 ns         +0.050 ns
shift slow setup WNS          +1.622 ns         +1.573 ns
shift fast hold WNS           +0.096 ns         +0.049 ns
setup across the edge         +1.840 ns         +1.647 ns
hold across the edge          +0.291 ns         +0.259 ns
latest sink, derated          4.959 ns          4.999 ns
spread                        0.421 ns          0.459 ns
sinks outside the window      0                 8
fast corner: latest, spread   2.466, 0.704 ns   2.478, 0.716 ns
============================  ================  ================

.. code-block:: text

   cell Liberty kit: Revision: 0.1.4
   PASS func slow setup: worst 0.052 ns, total 0.000 ns, 0 failing endpoints, across the partition edge 1.647 ns
   PASS latest: 4.999 ns at u_fft.g_element[0].value[9]$_DFF_P_/CLK, limit 5.1 ns
   PASS spread: 0.459 ns from u_part0/u_ct.u_a0.u_macro/A_CLK to u_fft.g_element[0].value[9]$_DFF_P_/CLK, limit 0.8 ns

The window of 4.45 to 4.85 ns is a target of the slow corner on the sign-off's copy, and on the later files eight
sinks fall outside it while the latest and the spread pass. At the fast corner the latest sink is the PHY's internal
flops, ``CCLK`` plus its 1.1 ns, which the view keeps at every corner. ``make report-interface`` on the same layouts
gives a mean arrival of 4.605 ns at the slow corner, 0.495 ns before the neighbours, within the 0.50 ns in the
constraints. The whole project's checks (``make -k checks``) passed with 345 rules.

Route 18 on run 41
------------------

Route 18 is the top on the partition's run 41, with both levels' extraction on the sign-off's corners (capacitance
1.12 and 0.88 times nominal, resistance nominal) and the test-port repeaters sized for their length
(``runs/kdbf-route.rst``). Flat timing now reads the same parasitics as the sign-off at each corner. ``make checks``
passed 345 rules with no FAIL line, and ``make check-flat check-clock CELL_LIB_REVISION=kit`` passed every rule:

============================  ================  ================
figure                        platform (0.1.3)  kit's own (0.1.4)
============================  ================  ================
func slow setup WNS           +0.286 ns         +0.052 ns
func fast hold WNS            +0.086 ns         +0.069 ns
shift slow setup WNS          +1.199 ns         +1.131 ns
shift fast hold WNS           +0.086 ns         +0.064 ns
setup across the edge         +1.060 ns         +0.852 ns
hold across the edge          +0.292 ns         +0.264 ns
latest sink, derated          5.007 ns          5.049 ns
spread                        0.386 ns          0.421 ns
sinks outside the window      0                 0
fast corner: latest, spread   2.494, 0.699 ns   2.507, 0.710 ns
============================  ================  ================

.. code-block:: text

   cell Liberty kit: Revision: 0.1.4
   PASS func slow setup: worst 0.052 ns, total 0.000 ns, 0 failing endpoints, across the partition edge 0.852 ns
   PASS latest: 5.049 ns at u_fft.g_element[4].value[20]$_DFF_P_/CLK, limit 5.1 ns

The latest sink moved from 4.959 to 5.007 ns on the sign-off's copy and from 4.999 to 5.049 ns on the later files,
51 ps inside the 5.1 ns, with the same trunk target. ``make report-interface`` gives a mean arrival of 4.666 ns at
the slow corner, 0.434 ns before the neighbours, within the 0.50 ns of the constraints. The worst path across the
partition edge in ``func`` at the slow corner fell from +1.840 to +1.060 ns on the sign-off's copy. It is now the
``cq_ready`` path from ``u_merge.merge_skid_valid`` into ``u_part3/u_fifo.stored[3]``, whose top share grew from
2.470 to 3.824 ns on this placement, within its 4.0 ns budget (``doc/budgets.rst``).

