Release 1.2: spare cells at both levels
=======================================

Release 1.2 lays both levels out afresh from the 1.1 RTL with clusters of spare cells for metal-only fixes
(``doc/plan.rst``, Spare cells). The spare stage (``flow/common/spares.tcl``) runs between the first and the
timing-driven global placement. The runs below were made on eight threads and judged by the floorplan check
(``make check-floorplan-LEVEL``), the flow's stage reports and, in the partition, the routed ECO's slack on the kit's
later cell Liberty (``reports/5_2_eco/slack_after.txt``).

Partition: the lane column's density
------------------------------------

The lane column's densest 100 um window stood at 64.6% in release 1.1 against the specification's 65%. The first
layout with spares, eleven gates of drive 2 and a flip-flop in each of 61 clusters, put it at 68.1% at
(1104, 854) um, with a utilization of 65.1% and a reach of 101.6 um. A cluster holds about 200 um2 with its tie
cells, 2 points of a window, and the column had no 2 points to give.

=====  ======================================================================  ========  =========  ==============
run    change                                                                  window    reach      later Liberty
=====  ======================================================================  ========  =========  ==============
1      spares, 61 clusters, gates at drive 2                                   68.1%     101.6 um   not run
2      flip-flops' reset ties shared within 15 um                              66.3%     not run    not run
3      ties shared within 25 um, lane column cap 61%, clump padding 6 sites,   65.2%     not run    not run
       starts only outside fences
4      cap 60%                                                                 65.4%     not run    not run
5      gates at drive 1, ties shared within 40 um                              64.7%     not run    not run
6      starts only within the plan's reach of the farthest cell                66.2%     not run    not run
7      global placement ends at 5% overflow                                    64.1%     90.3 um    -0.073 ns
8      scan-twin spare flip-flops, clock off the channel drivers               65.8%     88.7 um    -0.004 ns
9      spare flip-flops on the nearest ungated leaves                          66.0%     88.9 um    +0.014 ns
10     cap 59%                                                                 64.3%     91.4 um    -0.183 ns
11     cap 59%, repairs aim for 0.3 ns                                         64.8%     91.6 um    -0.033 ns
12     cap 59%, the routed repair also on the later Liberty                    64.3%     91.4 um    -0.179 ns
13     run 11 with the logic mapped on the later Liberty                       64.8%     88.8 um    +0.050 ns
14     run 13 with spare flip-flops on true leaves only                        67.3%     88.8 um    +0.053 ns
15     run 14, plan reach 95 um                                                65.8%     96.0 um    +0.049 ns
16     run 14, spare flip-flops on the root as at the top                      65.3%     89.4 um    +0.049 ns
17     run 16, plan reach 95 um                                                65.6%     97.1 um    +0.050 ns
18     cap 58%                                                                 placement failed
19     run 14, a reach cluster that shares a window is dropped                 64.0%     93.5 um    -0.025 ns
20     run 19, no spare flip-flop on a leaf that clocks an SRAM                64.0%     93.5 um    +0.019 ns
=====  ======================================================================  ========  =========  ==============

Tie sharing gave back most: the fanout repair gives each flip-flop's tied-high reset its own tie cell, 2,246 of
them, and letting neighbours within 40 um share one (up to eight) leaves about 330. Run 6 shows how little margin
was left, since a change of where clusters start moved the densest window by 2 points. Run 7 passed the check, but
its routed ECO left the kit's later cell Liberty 0.073 ns short at ``g_lane[2].u_lane.u_mult.im_term[30]``, where
release 1.1 had 0.052 ns to spare. A 310 um net from a sample register in the channel to the multiplier had no
buffer, and the ECO only sizes.

In run 9 the tree builder no longer gives each spare flip-flop a ``buf_8`` leaf of its own (36 of 65 such leaves in
run 8). Each flip-flop joins the nearest ungated leaf of ``clk`` with room under the fanout of eight, at most
384.5 um away, after the tree is built. That run met the later Liberty, but the window read 66.0% at (854, 304) um,
whose cells are lane 2's multiplier with a cluster (1.98 points) and seven clock buffers (1.56 points).

A cap of 59% (run 10) kept the window but spread the multiplier, and three well-founded attempts to recover the later
Liberty's margin followed. The ECO with buffering allowed and a higher price on area inserted and sized nothing.
Repair to 0.3 ns on the platform's Liberty (run 11) left -0.033 ns at six multiplier endpoints, each with launch and
capture within 0.06 ns of each other, so the paths themselves were slow on the later files. The routed repair on the
later Liberty as well (run 12) changed nothing on run 10's worst path, whose capture clock came 0.17 ns before its
launch. Run 13 maps the logic on the later Liberty, which gives the partition 23,135 logic cells against 23,030 and
540 buffers against 630. Its routed ECO starts at -0.017 ns and ends at +0.050 ns after sizing:

.. code-block:: text

   slow      max   0.334 ns  g_lane[0].u_lane.u_mult.common[27]$_DFF_P_/D
   fast      min   0.123 ns  g_lane[2].u_lane.sample_re_q[7]$_DFF_P_/SCD
   kit_slow  max   0.050 ns  g_lane[0].u_lane.u_mult.product_re[32]$_DFF_P_/D
   kit_fast  min   0.104 ns  u_fifo.g_slot[1].stored_data[112]$_DFF_P_/SCD

Run 13 passed the floorplan check at 64.8% and 88.8 um, but the flat clock check then failed on it: a partition's
spare flip-flop arrived 1.2 ns before the latest sink, against 0.8 ns. The leaves that run 9 lent the spares were
every net of the tree that drives a register, and a clock gate counts as one, so several spares hung on nets next to
the root (``clknet_leaf_0_clk`` drove a ``buf_16``, two ``buf_8`` and a clock gate). Run 14 takes only nets that drive
registers and no buffer or clock gate. Its window read 67.3% at the column's south-east corner (1152, 4) um, where two
clusters (3.67 points), 29 hold buffers (4.10 points) and the output port buffers met. Without the spare cells the
same window read 63.5%.

Runs 15 to 17 moved the densest window about without bringing it under 65%, and the cap cannot go lower: at 58% the
rest of the core would have to take 100.6% (GPL-0301). Two clusters in one window, as in runs 14 and 17, come from the
plan's greedy cover, whose last clusters pick up a few cells at an edge beside an earlier one. The spare stage now
drops such a cluster where the others still hold every cell within 95 um, the plan's reach and half its margin. In
run 19 that took out 3 of 61 clusters and held the window at 64.0%, but a spare flip-flop on the leaf of SRAM B1 left
its input ``A_DIN[20]`` at -0.001 ns of hold. Run 20 leaves the leaves of macros alone and is the released partition,
final database f39f2cc5c842:

.. code-block:: text

   PASS lane column density: 64.0% in the densest 100 um window at (1004, 304), 58.7% over the column 447.4 um wide, at most 65%
   NOTE spare count: 638 spare cells in 58 clusters, 2.27% of the level's 28146 standard cells, fill aside
   PASS spare reach: every standard cell within 93.5 um of a cluster's centre (farthest g_lane[2].u_lane.u_mult.im_term[3]$_DFF_P_), at most 100 um

Its routed ECO (``reports/5_2_eco/slack_after.txt``):

.. code-block:: text

   slow      max   0.256 ns  g_lane[2].u_lane.u_mult.common[31]$_DFF_P_/D
   fast      min   0.117 ns  g_lane[0].u_lane.sample_im_q[11]$_DFF_P_/SCD
   kit_slow  max   0.019 ns  g_lane[2].u_lane.u_mult.common[31]$_DFF_P_/D
   kit_fast  min   0.100 ns  g_lane[0].u_lane.sample_im_q[11]$_DFF_P_/SCD

The flow's own report of the final stage reads +0.256 ns of setup and +0.117 ns of hold. The later Liberty's
margin, +0.019 ns, is 0.033 ns under release 1.1's. Runs 13 to 17, all with the logic mapped on
the later revision, gave +0.049 to +0.053 ns, so the 0.033 ns went with the placement of run 20 and not with a
setting. The densest window varied by 3.3 points over runs 13 to 20 without a change that aimed at it, mostly through
the hold and clock buffers added after placement; the limit leaves 1.0 point.

Run 8 also tried to hold the plan's rule that no SRAM capture flop is clocked before its SRAM (``doc/plan.rst``,
Memories). Taking the clock off the channel drivers put the SRAM pins on the tree's own leaves, and moving each SRAM
onto the leaf of its earliest capture flops made the spread worse (138 ps early at the coefficient SRAM), so that step
was not kept. Run 20 clocks capture flops up to 39 ps before their SRAM (``reports/6_final/sram_clock.txt``):

.. code-block:: text

   u_coef.u_c.u_macro           clock 1.283 ns, 64 capture flops 1.285 to 1.312 ns
   u_ct.u_a0.u_macro            clock 1.234 ns, 64 capture flops 1.195 to 1.296 ns
   u_ct.u_b0.u_macro            clock 1.226 ns, 64 capture flops 1.227 to 1.318 ns

Top: reach and the spine
------------------------

The top's first layouts with spares left the far ends of the south strips and the ports beyond the reach, since the
first placement leaves the strips' middle empty. Ports whose nets the flow buffers now count as cells to reach, a port
wired only to the PHY's pins does not (its cluster was pushed 162 um by the legalizer), and points every 50 um along
the south strips count as well, because the repair strings repeaters along their port nets there
(``rebuffer6969`` stood 218.7 um from every cluster before).

=====  ====================================================================  =========  ========  ================
run    change                                                                setup      hold      found
=====  ====================================================================  =========  ========  ================
1      58 clusters, strips covered                                           +0.050 ns  +0.069    FFT paths
2      repair on the routes aims for 0.2 ns                                  +0.211 ns  not read
3      scan-twin spares, on the partition's new views                        placement failed
4      global placement ends at 5% overflow                                  +0.243 ns  +0.064    neighbours
5      trunk aims at 4.90 ns, loaded repeaters sized, test routes held       +0.286 ns  +0.073    released
=====  ====================================================================  =========  ========  ================

Run 1 met setup by only 0.050 ns, against 0.224 ns for release 1.1's route 18, on the FFT's butterfly paths from
``u_fft.count[1]``. Their launch clock came through seven leaf-level buffers and 0.54 ns after the capture flops'
gated branch. The repair at global route had stopped at zero (+0.021 ns), and detailed routing kept that. Repair on the
routes now aims for 0.2 ns (``ROUTE_SETUP_MARGIN``).

In run 3 the detailed placement failed on one register, ``u_interp.g_shadow[43].value[8]``, which the global placer
had left at the edge of the far-stage fence at the spine's north-west, where the spine is densest (DPL-0036). The
global placement now ends at 5% overflow, as the partition's does.

Run 4's project checks found two misses. The mean core-clock arrival came 0.537 ns before the neighbours' 5.1 ns,
against the offset of 0.50 ns, and the trunk's target was raised from 4.72 to 4.78 ns and then to 4.90 ns, since the
routed mean moved about half as far as the target. The share of ``u_part1``'s ``scan_en`` port budget was 4.052 ns
against 4.0 ns. Its route ended in two ``buf_2`` cells driving seven loads each (0.32 and 0.22 ns), which the sizing of
the port repeaters by wire length had not touched, and the hold repair had put a ``buf_1`` at the route's root,
ahead of every branch. Sizing the drivers alone gave 4.030 ns, since the hold repair then added a second buffer there.
In run 5 repeaters on these routes that drive four loads or more get strength 8 after the routes' repairs, and the
``scan_en`` and ``scan_mode`` routes are held while hold is repaired, so that the hold buffers go on the branches to
the top's registers (``flow/kdbf/port_loads.tcl``). Holding the ``scan_in`` routes as well left their partitions'
earliest arrival at -0.008 ns, since only those routes can carry that delay, so they are left to the hold repair.

Run 5 is the released top, final database 35c2720d5252:

.. code-block:: text

   NOTE spare count: 638 spare cells in 58 clusters, 1.66% of the level's 38491 standard cells, fill aside
   PASS spare reach: every standard cell within 136.6 um of a cluster's centre (farthest output89), at most 150 um
   PASS latest: 5.023 ns at u_fft.g_element[0].value[0]$_DFF_P_/CLK, limit 5.1 ns
   PASS neighbours: 0.427 ns from the mean arrival to 5.1 ns, within the offset
   0 of 64 entries over their budget

The flow's setup slack is +0.286 ns and hold +0.073 ns at the final stage (route 18: +0.224 and +0.073 ns). The
largest share is ``u_part1``'s ``scan_en``, 3.815 ns.

Not run
-------

Runs 2 to 6 were judged on the density alone, and their reach and slack were not recorded. No fix was made with the spares; the floorplan check's
rules for used spares were seen on planted inputs only (``runs/checks-bad-inputs.rst``).
