Partition: the kit's later cell Liberty
=======================================

The partition's flow and the sign-off time the cells with the flow platform's copy of the kit's cell Liberty
(revision 0.1.3). The kit's own files are revision 0.1.4. On the top's route 9 with the partition's run 39, flat
timing passed on the platform copy and missed setup by 0.135 ns at 20 endpoints on the later files. Flat timing and
the clock report now take the revision from make, with the sign-off's copy as the default:

.. code-block:: text

   make check-flat check-clock                          platform copy, into build/flat
   make check-flat check-clock CELL_LIB_REVISION=kit    kit's own files, into build/flat/kit

Failing paths
-------------

The 20 endpoints are five paths, each in all four placements ``u_part0`` to ``u_part3`` with the same slack. All
five lie in the lanes' complex multipliers and accumulators, and none touches an SRAM.

=========================================  ===============================================  =====  ==========  ==========
start                                      end                                              cells  0.1.3       0.1.4
=========================================  ===============================================  =====  ==========  ==========
``g_lane[3].u_lane.tap_difference_q[0]``   ``g_lane[3].u_lane.u_mult.im_term[31]``          31     +0.164 ns   -0.135 ns
``g_lane[2].u_lane.tap_re_q[2]``           ``g_lane[2].u_lane.u_mult.common[32]``           35     +0.211 ns   -0.113 ns
``u_seq.first_tap``                        ``g_lane[1].u_lane.accumulator_im[30]``          40     +0.357 ns   -0.040 ns
``g_lane[2].u_lane.tap_re_q[2]``           ``g_lane[2].u_lane.u_mult.common[31]``           34     +0.294 ns   -0.028 ns
``g_lane[1].u_lane.u_mult.common[1]``      ``g_lane[1].u_lane.u_mult.product_im[32]``       40     +0.354 ns   -0.013 ns
=========================================  ===============================================  =====  ==========  ==========

The cells are the launching flop and the gates of the data path. Most are inverting gates of the smallest drive
(``sg13g2_a21oi_1``, ``sg13g2_nand2_1``, ``sg13g2_o21ai_1``), followed by ``sg13g2_a21o_1`` and
``sg13g2_a21oi_2``, with a few ``sg13g2_nor2``, ``sg13g2_xnor2_1``, inverters and buffers. The flops are
``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2``. The worst path runs through these cells, without the ``sg13g2_``
prefix, from the launching flop to the gate before the capturing one:

.. code-block:: text

   sdfrbpq_1 buf_1 buf_1 and2_1 nor2b_1 nand3_1 nand2_1 nand2_1 a21oi_1 nor2_1 nor2b_1 a21oi_1 nor2_1 o21ai_1
   nand2_1 and2_1 a21oi_1 nor2_1 a21o_1 nand2_1 nand2_1 nand3_1 nand3_1 a21oi_1 a21o_1 a21oi_1 nor2_2 a21oi_1
   a21o_2 o21ai_1 xnor2_1

Cause
-----

Each path loses 0.30 to 0.40 ns between the revisions. On the worst path, at the slow corner in mode ``func``:

==============================  ==========  ==========  ==========
part of the path                0.1.3       0.1.4       change
==============================  ==========  ==========  ==========
launch clock                    4.869 ns    4.907 ns    +0.037 ns
clock to Q                      0.628 ns    0.634 ns    +0.007 ns
data path, 30 cells             6.475 ns    6.738 ns    +0.263 ns
capture clock                   4.388 ns    4.348 ns    -0.040 ns
reconvergence credit            0.395 ns    0.443 ns    +0.049 ns
flop setup                      0.406 ns    0.408 ns    +0.002 ns
slack                           +0.164 ns   -0.135 ns   -0.299 ns
==============================  ==========  ==========  ==========

The data path carries almost all of the loss, and every gate on it is 2 to 10% slower, most by about 5%. Summed over the five paths
of ``u_part0``, ``sg13g2_a21oi_1`` lost 0.40 ns over 37 stages (+5.3%), ``sg13g2_nand2_1`` 0.22 ns over 29
(+5.9%) and ``sg13g2_o21ai_1`` 0.13 ns over 14 (+5.4%). The non-inverting gates lost less (``sg13g2_a21o_1``
+3.5%, buffers +2%), and the flops' clock to Q 1 to 1.5%.

The delay, transition and constraint tables of these cells, clock buffers and clock gates included, agree between
the revisions within 0.5% at every entry and within 0.003% on average, so no gate family, flop or SRAM got slower.
The SRAM views are the same in both runs. The revisions differ in the input pins' capacitance range. Both give a
range on the same 206 input pins. In 0.1.3 both ends equal the nominal value, and in 0.1.4 they span it:

=========================  ============================  ============================
input pins, slow corner    lower end over nominal        upper end over nominal
=========================  ============================  ============================
library, mean              0.90                          1.12 (median 1.09)
``sg13g2_a21oi_1``         0.82 to 0.92                  1.07 to 1.13
``sg13g2_nand2_1``         0.86 to 0.93                  1.08 to 1.13
``sg13g2_o21ai_1``         0.82 to 0.91                  1.05 to 1.14
``sg13g2_xnor2_1``         0.86 to 0.89                  1.12 to 1.21
``sg13g2_sdfrbpq_1``       0.88 to 1.00                  1.04 to 1.11
``sg13g2_slgcp_1``         0.87 to 1.00                  1.05 to 1.65
=========================  ============================  ============================

The timer takes the upper end for late arrivals and the lower end for early ones. Every net on a setup path
therefore drives about 10% more pin load, and the single-stage inverting gates, whose delay follows their load most
closely, slow most. The launch clock arrives later and the capture clock earlier for the same reason, and the
larger reconvergence credit takes back most of that. At the fast corner the lower end speeds the early paths, and
flat hold in ``func`` fell from +0.089 to +0.047 ns.

A copy of the kit's files with the two range attributes deleted, read from a scratch folder outside the
repository, gave flat figures equal to the platform copy's to the picosecond (``func`` slow setup +0.164 ns,
fast hold +0.089 ns), so the ranges are the whole difference.

Fix
---

Because the change reaches every cell, no setting on one cell family answers it. Closing every stage on the later
files (runs 36 to 38, in the record "Partition: outline, utilization and lane-column density") took 0.005 mm2 more
cells and put the densest lane-column window at 66.6 to 67.2%. The miss here is five paths a placement, 0.14 ns at
most, so the partition gets a routed ECO stage instead, ``5_2_eco`` between detailed routing and the final stage
(``flow/kdbf_part/eco.tcl``):

#. The routed database is extracted and timed at four corners, the platform's slow and fast views and the kit's
   slow and fast views, with the same SRAM views and wire scaling.
#. Setup repair runs against all four to a margin of 0.05 ns (``ECO_SETUP_MARGIN``), by sizing cells up only. It
   adds and removes no buffer, swaps no pins, copies no gate, sizes nothing down and leaves the clock tree alone.
#. The resized cells are legalized with every other cell locked in place, the fill is placed again, and the changed
   nets are routed incrementally. The database is then extracted again for the report.

The stage takes about 30 s on 8 threads. In run 40 it found 10 endpoints under the margin on the later files and
sized 27 cells up, 19 of them on the five paths above and 8 on other paths under the margin, for 98 um2
of cell area. Eleven of them moved, by 4.8 um at most along a row or to the next row. The router cleared the 10
violations of its first pass and ended with none, and the antenna check found none.

The stage writes the worst slack of each corner before and after, and the list of resized cells, into
``build/kdbf_part/reports/5_2_eco``:

.. code-block:: text

   slack_before.txt  kit_slow  max  -0.135 ns  g_lane[3].u_lane.u_mult.im_term[31]$_DFF_P_/D
   slack_after.txt   kit_slow  max   0.052 ns  g_lane[3].u_lane.u_mult.im_term[31]$_DFF_P_/D
   slack_after.txt   slow      max   0.301 ns  g_lane[3].u_lane.sample_sum_q[16]$_DFF_P_/D
   resized.txt       _26717_ sg13g2_a21oi_1 sg13g2_a21oi_2

Results
-------

Run 39 is the partition before the stage and run 40 after it, both on the same routed placement. The partition's
rows are timed alone with the sign-off modes' constraints, and the flat rows on the top's route 9 (below).

==========================================  ==================  ==================  ==================  ==================
figure                                      run 39, 0.1.3       run 40, 0.1.3       run 39, 0.1.4       run 40, 0.1.4
==========================================  ==================  ==================  ==================  ==================
partition, ``func`` slow setup WNS          +0.164 ns           +0.301 ns           -0.135 ns (5)       +0.052 ns
partition, ``func`` fast hold WNS           +0.098 ns           +0.098 ns           +0.083 ns           +0.083 ns
partition, ``shift`` slow setup WNS         +32.164 ns          +32.301 ns          +31.865 ns          +32.052 ns
partition, ``shift`` fast hold WNS          +0.098 ns           +0.098 ns           +0.083 ns           +0.083 ns
flat, ``func`` slow setup WNS               +0.164 ns           +0.301 ns           -0.135 ns (20)      +0.052 ns
flat, ``func`` fast hold WNS                +0.089 ns           +0.089 ns           +0.047 ns           +0.046 ns
flat, ``shift`` slow setup WNS              +1.477 ns           +1.477 ns           +1.426 ns           +1.426 ns
flat, ``shift`` fast hold WNS               +0.087 ns           +0.087 ns           +0.044 ns           +0.044 ns
flat, setup across the partition edge       +1.790 ns           +1.790 ns           +1.602 ns           +1.602 ns
clock report, latest sink with derates      4.943 ns            4.943 ns            4.983 ns            4.983 ns
clock report, spread                        0.362 ns            0.362 ns            0.400 ns            0.400 ns
clock report, sinks outside the window      0                   0                   0                   0
==========================================  ==================  ==================  ==================  ==================

The counts in brackets are failing endpoints. Every rule of flat timing and of the clock report passes on run 40
with both revisions. The layout figures are the same on both revisions:

=========================================  ==================  ==================
figure                                     run 39              run 40
=========================================  ==================  ==================
outline                                    1,255 x 1,090 um    1,255 x 1,090 um
utilization                                63.1%               63.2%
cell area                                  0.4047 mm2          0.4048 mm2
densest lane-column window                 64.6%               64.6%
lane column average                        60.0%               60.0%
router violations                          0                   0
sign-off setup WNS                         +0.230 ns           +0.278 ns
sign-off hold WNS                          +0.097 ns           +0.097 ns
=========================================  ==================  ==================

Utilization and the windows are ``make check-floorplan-kdbf_part``'s, which passes every rule. The sign-off
figures of run 39 are its whole run, and those of run 40 come from its timing group alone:

.. code-block:: text

   signoff run signoff/kdbf_part.toml --only timing -j 8 --out build/signoff-part-timing
   PASS  slack        30 of 30 items passed, 74 s
   PASS  clocks       10 of 10 items passed, 136 s
   figures: period_ns=8 setup_slack_ns=0.27792 hold_slack_ns=0.097477 timed_endpoints=12141 exceptions=3 excepted_endpoints=0

Its parasitics, corners, electrical, constrained, exceptions and sdc checks passed too. A second run of the
placement, structure, equivalence, antenna, routing and goals checks passed, with die area 1.368 mm2 and cell area
404,780 um2. The flow's own gate, the equivalence proof of the final netlist against the RTL and the scan shift
through all four chains pass on run 40.

The top
-------

The abstract rebuilt from run 40 has the same LEF as run 39's. Its Liberty views differ only in the area
attribute (1,283,540 to 1,283,548 um2) and in the fifth decimal of some port arcs. The top's synthesis reads those
views, so the top's flow started again from synthesis and gave a slightly different netlist. Its detailed
placement in stage ``3_place`` then failed on one register, ``u_interp.g_shadow[45].value[9]``, for which no free
piece of row was wide enough (64 um2 of cells left over, at 92.8% of the core taken by fixed and movable cells).

The same flow with run 39's abstract, rebuilt from the previous commit in a scratch folder, placed without error,
and the top's synthesis gave the same netlist twice from the same inputs. The top's placement is therefore
sensitive to rounding in the partition's views, and the top was not laid out again. The flat timing and clock
figures above read route 9's top with run 40's partition. The partition's pins and outline are unchanged, so route
9's wiring still meets them.

Not run
-------

The whole sign-off of either level was not run. The partition's function, power, IR drop, DRC and LVS checks were
not run on run 40, and its GDS was built but not checked. The top's flow did not get past placement, so no top
layout or GDS holds run 40, and the top's sign-off was not run. The typical corner was not timed.

Open
----

On route 9 with run 40 flat timing passes on both cell Liberty revisions. The top must be laid out again on run
40's abstract once its placement tolerates the new netlist, and flat timing and the clock report then run again on
that layout.
