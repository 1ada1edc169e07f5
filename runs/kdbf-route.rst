Top level, routed
=================

The top was synthesized from the RTL with the smaller beam distribution, placed, given its clock tree, routed
globally and in detail, extracted and merged into one GDS. The partition's abstract still has the outline of
1,330 by 1,060 um, so the die is 2 x 1,330 + 502 = 3,162 um wide and 59.64 + 2 x 1,060 + 24.86 = 2,204.5 um high
(6.97 mm2, aspect 1.43 instead of the specification's 1.3). The spine keeps its 502 um. Timing through a partition
rests on the views of the routed partition.

Synthesis gave 26,729 logic cells at the top, 7,302 of them flip-flops and 164 clock gates, against 29,463 and
8,443 at the end of the first round. The spine then stands at 71% after placement and 80% after the tree and
repair, against 99% before.

Corridor congestion
-------------------

The first global route of the new RTL overflowed in the two 61 um corridors beside the PHY:

.. code-block:: text

   Metal2          149972         53660           35.78%             0 /  8 / 914
   Metal4          303306        132872           43.81%             0 /  3 / 449
   TopMetal1          24689          2856           11.57%             0 /  1 / 135
   Total          1038991        359662           34.62%             1 / 12 / 1500

Of the 512 overflowing gcell edges, 399 lay in the corridors and their keep-out, 67 over the PHY, 23 in the spine
and 20 over the partitions. The placer had filled the corridors' 41 um of rows with spine logic, whose own nets took
the vertical tracks that the strips' signals need, and some of it served the far partition, so that its nets crossed
under the PHY. The corridor rows now carry a soft blockage, which leaves them to repeaters, and the overflow fell to
339, on 256 edges, 242 of them still in the corridors. Those are the strips' signals and the output streams of the
lower partitions, whose ``cq_`` pins lie 73 to 141 um above the die's edge, level with the corridors. Lighter layer
adjustments (Metal2 0.5 to 0.3, Metal3 0.3 to 0.15, Metal4 0.15 to 0.1, Metal5 0.15 to 0.1) give the router that
room back, and took the overflow to 4, at gcells that straddle a partition's edge. Metal2 at 0.25 and Metal4 at 0
later cleared a crowded gcell among the FFT's element registers.

The last overflowing edge came from the far stage of the beam distribution, whose registers the placer spread along the
partitions' edges, up to the plain channel. Each partition's far stage (74 registers and its clock gate) is now
fenced into a box 50 um wide beside its ``bw_`` pins, 20 um past them at each end, as the specification places it.
The port registers of each strip are fenced into the 300 um next to its corridor, and the rest of the strip is left
to repeaters, so the tree reaches them from the spine's corner wherever the placer would have put them. The global
route then has no overflow, and the tightest gcell sits at 105% of what detailed routing can fill, in the spine at
(1771, 907) um.

Clock tree
----------

The placement's estimate prices the tree's wires 0.11 to 0.18 ns slower than the extracted layout, so the trunk aims
at a mean of 4.72 ns on the estimate. Its delay cells move the mean 0.27 ns each, so it now ends with a plain buffer,
and it stopped at 4.688 ns. The word-clock flops take ``clk`` through the mux in test, about 1.2 ns behind its input,
and without a tap of their own their latest stood at 4.89 to 4.96 ns. The mux's clock input now has a buffer of its
own at the tap of the core tree that brings their mean to the core flops' target.

Arrivals at the slow corner without derates, on extracted parasitics (``reports/6_final/clock_arrivals.txt``):

======================================  =====  ========  =====  ======
sinks                                   count  earliest  mean   latest
======================================  =====  ========  =====  ======
top flops and clock gates on ``clk``    6,620  4.505     4.581  4.670
descriptor port registers, west strip   67     4.524     4.571  4.622
output port registers, east strip       42     4.505     4.518  4.534
partition clock pins                    4      3.337     3.355  3.373
PHY ``CCLK``                            1      3.508     3.508  3.508
capture flops, from ``WCLK``            72     0.831     0.847  0.860
word-clock flops, from ``WCLK``         682    0.831     1.233  1.309
word-clock flops on ``clk``, in test    682    4.092     4.495  4.571
======================================  =====  ========  =====  ======

With the partition's 1.37 to 1.40 ns inside and the PHY's 1.1 ns, their flops land at 4.72 to 4.77 and 4.61 ns.
Every core-clock sink in operation is inside the window of 4.45 to 4.85 ns. In test the capture flops, which hang on
their short branch 0.4 ns ahead of the other word-clock flops, arrive at 4.09 ns, below the window.

Routing and repair
------------------

A diode now stands beside each of the 344 signal inputs of the partitions. The first whole sign-off found a Metal4
wire to ``u_part3/scan_in[1]`` at an antenna ratio of 301 against 200, which the router's own check had passed (the
abstract gives that pin's gate area on Metal5 only). After detailed routing the layout is extracted,
scaled to the sign-off's slow and fast wires, repaired once more and rerouted. That repair added 603 hold buffers and
took hold from -0.020 ns (``desc_data[2]`` into ``u_dec.skid_word[2]`` at the fast corner) to +0.090 ns. Each link pad
now stands one PHY pin step (3.36 um) beside its receiver pin, since a pad laid on the pin joined it with no wire, and
the sign-off found nothing to extract on those eight nets.

==================================  ====================  ====================
figure                              first routed layout   last routed layout
==================================  ====================  ====================
setup WNS after placement (ns)      +0.432                +0.662
global route overflow               1,500, then 4         0
router violations, antenna nets     0, 0                  0, 0
setup WNS, extracted (ns)           +0.293                +0.204
hold WNS, extracted (ns)            -0.020                +0.090
latest core-clock sink (ns)         4.692                 4.670
latest word-clock flop in test      4.958                 4.571
==================================  ====================  ====================

Clock window
------------

The project's clock report on the last routed layout put 2,226 of the 15,625 core-clock sinks below the window of
4.45 to 4.85 ns, all of them partition flops and two SRAM clock pins, up to 0.053 ns early. The trunk had aimed the
top's flops at a mean of 4.72 ns on the placement's estimate, which the routed layout brings to 4.58 ns, and the
partitions' flops arrive up to 0.07 ns before the top's. The same report failed its parasitics rule on
``clkbuf_leaf_4_clk``, a tree buffer whose only load, the word-clock mux's ``clk`` input, had been moved onto a tap of
its own.

The trunk now aims at 4.82 ns. Its first attempt (route 5) added a twelfth delay cell and then a ``sg13g2_buf_1``
that overshot to 4.88 ns, and the routed sinks came to 4.63 to 4.85 ns with a derated latest of 5.089 ns, 11 ps
under the limit. The trunk now keeps a finer cell only where it brings the mean nearer the target, and a tree buffer
left without a load is removed (route 6):

.. code-block:: text

   clock: 12 trunk cells take the mean arrival from 2.019 to 4.795 ns
   clock: clkbuf_leaf_4_clk drives no load and is removed

==================================  ==================  ==================  ==================
figure                              route 4             route 5             route 6
==================================  ==================  ==================  ==================
trunk mean at the tree stage (ns)   4.688               4.881               4.795
top flops, routed, flow (ns)        4.505 to 4.670      4.723 to 4.888      4.619 to 4.783
sinks outside 4.45 to 4.85 ns       2,226               0                   0
latest sink, derated (ns)           4.860               5.089               4.979
setup WNS, extracted (ns)           +0.204              +0.150              +0.358
hold WNS, extracted (ns)            +0.090              +0.088              +0.078
router violations, antenna nets     0, 0                0, 0                0, 0
==================================  ==================  ==================  ==================

The sink figures are the clock report's, without derates unless marked (``runs/kdbf-flat-timing.rst``). The top's
flow reports the last global route with one track of overflow on one edge, which detailed routing resolved.

The partition's run 34 (``runs/kdbf_part-outline.rst``) closes on the kit's later cell Liberty, and the top
was laid out again on its abstract (route 7). The flat clock report then failed its parasitics rule on
``clkbuf_leaf_6__00431_``, a leaf of the word clock's tree whose only loads, the capture branch's first buffers, the
reroot had moved back onto the root. Every tree buffer without a load is now removed after the reroot and the tap,
a parent that drove only such buffers in the next round (route 8):

.. code-block:: text

   clock: 12 trunk cells take the mean arrival from 2.070 to 4.824 ns
   clock: u_wclk_mux.u_cell/A1 taps clkbuf_2_1__f_clk/X, mean arrival behind it 4.677 ns, was 4.993
   clock: clkbuf_leaf_6__00431_ drives no load and is removed

==================================  ==================  ==================
figure                              route 7             route 8
==================================  ==================  ==================
setup, hold WNS at the tree (ns)    +0.166, +0.050      +0.170, +0.050
setup WNS at global route (ns)      -0.347              -0.161
global route overflow, last pass    not read            9 tracks on 9 edges
setup WNS, extracted (ns)           +0.361              +0.351
hold WNS, extracted (ns)            +0.051              +0.061
router violations, antenna nets     0, 0                0, 0
tree buffers without a load         1                   0
==================================  ==================  ==================

Setup at global route reads worse than at the tree and after extraction, as the estimate prices the long
partition-edge nets heavily. The last global route's overflow was resolved by detailed routing.

Outline of 1,255 by 1,090 um
----------------------------

Route 9 lays the top out on the partition's run 39 (``runs/kdbf_part-outline.rst``), whose outline of 1,255 by
1,090 um gives a die of 3,012 by 2,264.3 um (6.82 mm2, aspect 1.33). The spine keeps its 502 um, the plain channel
its 25 um and the south strips their 60 um. The flow ran unchanged from synthesis:

.. code-block:: text

   clock: 11 trunk cells take the mean arrival from 2.031 to 4.860 ns
   clock: clkbuf_leaf_6__00431_ drives no load and is removed
   clock: clkbuf_leaf_7__00431_ drives no load and is removed
   clock: clkbuf_leaf_8__00431_ drives no load and is removed

==================================  ==================
figure                              route 9
==================================  ==================
setup, hold WNS after placement     +0.368, -0.211 ns
setup, hold WNS at the tree         +0.604, +0.050 ns
global route overflow, last pass    4 tracks on 2 edges
setup WNS, extracted (ns)           +0.363
hold WNS, extracted (ns)            +0.056
router violations, antenna nets     0, 0
==================================  ==================

Detailed routing resolved the last global route's overflow. The flow gate passed on the routed database, with the
two LOCK rows of ``signoff/pending`` open, and ``make check-floorplan-kdbf`` passed every rule.

Worst paths
-----------

After placement every path meets the flow's constraints, the worst by +0.66 ns. The worst stay the same after
routing:

* ``kdbf_interp_cmac``: ``u_interp.g_unit[1].u_cmac.sample_re[1]`` to ``sum_re[25]``, +0.20 ns extracted. The
  three-product complex multiply does its pre-add (``sample_re + sample_im``), a 16 by 17 bit product and the
  three-operand accumulate ``sum_re + common - real_term`` in one cycle, about 35 cells deep.
* ``kdbf_fft16`` into ``kdbf_fft_butterfly``: ``u_fft.count[3]`` to ``u_fft.g_unit[0].u_butterfly.twiddled_re[18]``,
  +0.37 ns. The slot decoded from ``count`` selects the operand among the 16 element registers and the twiddle, and the
  shift-and-add product follows in the same cycle.
* ``scan_en`` into the partitions' ``scan_en`` pins, -0.13 ns at global route in an earlier run. The flow leaves
  ``scan_en`` free at 8 ns, and the partition's view asks 1.68 ns of setup at the pin, which is early by its own tree.
  Neither sign-off mode has the path (``scan_en`` is 0 in ``func``, and ``shift`` runs at 40 ns).

Not run
-------

Flat timing across both levels is recorded in ``runs/kdbf-flat-timing.rst``. The outline of route 9 follows the
partition's run 39.

Routes 10 to 16
---------------

Route 10 changed only what the top is timed against (the PHY's ``LOCK`` arc and 1.4 ns settings hold, the
neighbours' offset on the port delays) and is recorded in ``runs/kdbf-phy-interface.rst``. The routes after it lay
the top out on the partition's run 40, whose routed sizing ECO closes it on both cell Liberty revisions
(``runs/kdbf_part-later-liberty.rst``).

Route 11 gave the partitions' reset pins one buffer of their own, inserted after placement's first pass. Placement's
own repair took it out again, and the second try put it ahead of placement with a ``set_dont_touch``. The branch
then ran from a buffer in the middle of the spine, itself at the far end of the reset chain, and the shares of
``rst_n`` moved from 4.92 and 4.07 ns (``u_part2``, ``u_part3``, route 9) to 4.99, 4.98, 4.16 and 4.15 ns. The new
synthesis also moved the tree: the mean arrival rose from 4.631 to 4.749 ns, and on the kit's later Liberty the
latest sink read 5.127 ns against the 5.1 ns cap:

.. code-block:: text

   cell Liberty kit: Revision: 0.1.4
   FAIL latest: 5.127 ns at u_fft.g_element[2].value[19]$_DFF_P_/CLK, limit 5.1 ns

Route 13 splits the reset net's driver ahead of placement into two kept buffers, one for the four partition pins and
one for the top's 3,536 reset pins, and the trunk aims at 4.72 ns instead of 4.82 ns. Route 12 was the trunk change
alone and was stopped at the tree for route 13.

=====================================  ==================  ==================  ==================
figure                                 route 10            route 11            route 13
=====================================  ==================  ==================  ==================
flow: setup, hold WNS after placement  +0.855, -1.309 ns   +0.778, -1.311 ns   +0.556, -1.310 ns
flow: setup, hold WNS at the tree      +0.043, +0.050 ns   +0.301, +0.050 ns   +0.364, +0.051 ns
flow: setup, hold WNS at global route  +0.168, +0.063 ns   +0.179, +0.060 ns   -0.282, +0.068 ns
flow: setup, hold WNS extracted        +0.344, +0.052 ns   +0.336, +0.058 ns   +0.288, +0.069 ns
router violations, antenna nets        0, 0                0, 0                0, 0
mean clock arrival, slow               4.631 ns            4.749 ns            4.605 ns
latest sink, platform and kit Liberty  4.957 ns, not run   5.085, 5.127 ns     4.959, 4.999 ns
``rst_n`` shares into the partitions   not run             4.15 to 4.99 ns     1.69 to 2.36 ns
=====================================  ==================  ==================  ==================

The miss at global route on route 13 was ``out_data[12]`` (-0.28 ns), an output that carries hold delay for the
neighbours' offset. The extracted layout meets it.

Route 14 added a bound of 4.0 ns from ``scan_in`` to the partitions' scan inputs in the flow's constraints, for the
share of 4.40 ns into ``u_part2`` in mode ``shift``. Repair drove those nets with ``sg13g2_inv_16`` and took the route
to 0.37 ns, but the ports' input delay counts from the reference register's clock (4.87 ns), so the bound read
-2.89 ns at the end. Route 15 added the mean arrival to the bound, and placement's repair, meeting it early, added 34
cells to the fenced far-stage strip of ``u_part0``, whose legalization failed:

.. code-block:: text

   [INFO DPL-0035]  u_dist.g_partition\[0\].far_data\[33\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Route 16 is route 13 built again without either bound, and the share stays listed as open (``doc/budgets.rst``).

Routes 17 and 18
----------------

Both lay the top out on the partition's run 41, whose views were written on the sign-off's extraction corners
(``runs/kdbf_part-signoff.rst``), so the top ran again from synthesis. The top's own routed repair, written SPEF and
views moved to the same corners (commit fbe18b3).

Both also size the repeaters between the north test ports and the partitions' pins for the wire that each drives
(``flow/kdbf/port_repeaters.tcl``), the third attempt at the ``scan_in`` share of 4.40 ns into ``u_part2`` that
routes 14 and 15 had tried with bounds. On route 13 that path ran from the port through ``sg13g2_buf_1``,
``sg13g2_inv_1`` and ``sg13g2_inv_2``, each driving 600 to 900 um, and spent 2.11 ns on the top's route:

.. code-block:: text

                            2.000    6.832 v input external delay
     1    0.093    0.479    0.457    7.324 v input63/X (sg13g2_buf_1)
     1    0.136    0.874    0.908    8.249 ^ rebuffer6498/Y (sg13g2_inv_1)
     2    0.100    0.445    0.636    8.922 v rebuffer6499/Y (sg13g2_inv_2)
     1    0.008    0.063    0.538    9.482 v u_part2/input82/X (sg13g2_dlygate4sd2_1)

At placement each repeater on these routes is given at least drive 2, 4, 8 or 16 for a net of up to 100, 300 or
1,000 um or longer (half-perimeter), and none is made smaller. Route 17 sized 72 of 92 repeaters, but the tree
stage's repair sizes every cell for area where paths meet (2,621 cells down) and took the chain from ``scan_in[12]``
back to ``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_inv_2``: ``scan_in`` into ``u_part3`` rose to 4.606 ns, and
into ``u_part2`` fell to 3.933 ns. Route 18 also keeps the 92 repeaters from later repair, as the reset branch
buffers are kept, and every share of the 64 is within its budget (``doc/budgets.rst``, Per-placement budgets):

=====================================  ==================  ==================  ==================
figure                                 route 13            route 17            route 18
=====================================  ==================  ==================  ==================
flow: setup, hold WNS after placement  +0.556, -1.310 ns   not kept            +0.579, -1.309 ns
flow: setup, hold WNS at the tree      +0.364, +0.051 ns   not kept            +0.418, +0.053 ns
flow: setup, hold WNS at global route  -0.282, +0.068 ns   not kept            +0.208, +0.073 ns
flow: setup, hold WNS extracted        +0.288, +0.069 ns   +0.341, +0.072 ns   +0.224, +0.073 ns
router violations, antenna nets        0, 0                0, 0                0, 0
mean clock arrival, slow               4.605 ns            not run             4.666 ns
latest sink, platform and kit Liberty  4.959, 4.999 ns     not run             5.007, 5.049 ns
``scan_in`` shares, slow, ``shift``    2.885 to 4.400 ns   2.827 to 4.606 ns   2.646 to 2.881 ns
``scan_en`` shares, slow, ``shift``    3.486 to 3.735 ns   3.646 to 3.795 ns   3.047 to 3.721 ns
``scan_out`` shares, slow, ``shift``   3.238 to 3.367 ns   2.752 to 3.776 ns   2.379 to 2.738 ns
=====================================  ==================  ==================  ==================

Route 18's final database is ``081d58b8ab34`` by the first digits of its sha256. Its whole sign-off is in
``runs/kdbf-signoff.rst`` and its flat timing in ``runs/kdbf-flat-timing.rst``.

