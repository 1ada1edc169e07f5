Partition: outline, utilization and lane-column density
========================================================

Run 12 routed the partition in a 1,330 x 1,060 um outline and passed the sign-off checks that were run on it, but
it missed three floorplan targets. Its cells filled 58.0% of the rows left beside the SRAMs against 62%, the
densest 100 um window of the lane column read 71.4% against 65%, and the die of 3,162 x 2,204.5 um had an aspect
of 1.43 against about 1.3. Runs 13 to 33 placed the same netlist (23,030 logic cells, ``LANES`` = 4) in other
outlines and settings on four threads. Each was judged after global routing, and runs 21, 30 and 31 were routed in
detail.

Outline
-------

The die is 2 x W + 502 by 2 x H + 85 um. The SRAM column is 784.48 um wide and, with its halos, blocks about
0.71 mm2 whatever the outline, and the routed cells take about 0.40 mm2. At 62% they need at most 0.65 mm2 of
rows, so the core may hold at most 1.36 mm2. At H = 1,090 um that allows a width of about 1,265 um, while an
aspect that rounds to 1.3 would allow about 1,275 um. The plan's estimate of 1,254 x 1,117.5 um gives 0.679 mm2
of rows (59.4%), because the SRAM column and its halos stay. The outline chosen is 1,255 x 1,090 um, which gives
0.641 mm2 of rows and a die of 3,012 x 2,265 um (6.82 mm2, aspect 1.33). The 50 um of column height that 1,090 um leaves widen the pin
channels from 70, 70 and 60 um to 85, 85 and 80 um, in the plan's order and orientations.

Cause
-----

At 62% overall, the narrower lane column keeps every window under 65% only if the channels are filled to about
60% as well. Three things stood in the way.

The density caps leave the placer less free area than ``PLACE_DENSITY`` asks for, so it raises the target to a
uniform density of the free area, and the setting had no effect in any run:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    83.133 %
   [WARNING GPL-0302] Target density 0.6300 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.8400

The channel and lane-column caps alone share the cells. A channel cap of 60% (runs 13 and 14) let lane logic and
repair buffers into the west end of the channels, and the nets between two channels went round the west end of
the macros through the 2.88 um beside the core. Most of the overflow of run 14 was vertical there:

.. code-block:: text

   Metal2          129089         27605           21.38%             0 /  2 / 152
   Metal4          192255         58291           30.32%             0 /  1 /  89
   comment: capacity:8 usage:11 congestion:3
   bbox = (0.0000, 302.4000) - (7.2000, 309.6000) on Layer -

A lower channel cap (40%, run 17) or a lower lane-column cap (58%, run 15) moved the load the other way and made
both the overflow and the densest window worse. Fixing the channel drivers at the channel mouths (run 16) kept
their branches in their own channel, but the scan enable then missed by 0.63 ns at the bottom channel's capture
flops and the west-end detour stayed, so that change was dropped.

The densest windows were clumps of registers. The tree and the hold repair add about a tenth of a register's area
next to it, so a window that placement left at 62% read 70% after the tree. In run 14 the floorplan check gave:

.. code-block:: text

   OPEN lane column density: 70.5% in the densest 100 um window at (1147, 404), 60.7% over the column

Of those 70.5 points, 56 were output FIFO cells, 6 clock buffers, 5 tie cells and 2 hold buffers.

Fix
---

The SRAM column now stands 10 um (one halo) from the west edge, which gives the nets between two channels a real
vertical path and took the global route overflow from 280 to 16 (run 18). Registers are padded by one site on
each side before placement, and the output FIFO and the lanes' accumulators, the two clumps, by five. The write-bus
port registers are fenced into a 120 um strip at their pins, because the placer drew them to the channel drivers
at the west side of the lane column, where they crowded a multiplier. A 60 um fence (run 24) packed them to 70%.
The route adjustments are 0.2, 0.05, 0.1 and 0.05 on Metal2 to Metal5. The lane-column cap is 62% and the channel
cap 60%.

In run 30 the densest windows (65.8%) lay along the column's west edge, at the channel mouths, where lane
multipliers and input registers gathered with the logic that feeds the channels. Run 31 holds the first 50 um of
the column to 55% at placement, and its densest window fell to 64.7%, away from the mouths:

.. code-block:: text

   PASS utilization: 62.9% (0.4033 mm2 of cells over 0.6409 mm2), target 62%
   PASS lane column density: 64.7% in the densest 100 um window at (954, 4), 59.9% over the column 447.4 um wide, at most 65%

=================================  ============  ============  ============
figure                             run 12        run 30        run 31
=================================  ============  ============  ============
outline (um)                       1,330x1,060   1,255x1,090   1,255x1,090
die (um), aspect                   3,162x2,205   3,012x2,265   3,012x2,265
                                   1.43          1.33          1.33
pin channels (um)                  70, 70, 60    85, 85, 80    85, 85, 80
utilization                        58.0%         63.2%         62.9%
densest window, lane column        71.4%         65.8%         64.7%
lane column average                62.2%         60.0%         59.9%
global route overflow, first       8             3             5
setup WNS, flow final              +0.150 ns     +0.104 ns     +0.085 ns
hold WNS, flow final               +0.114 ns     +0.061 ns     +0.125 ns
router DRC markers                 0             0             0
antenna violations                 0             0             0
flow's final clock latencies       not kept      1.088-1.522   0.999-1.273
=================================  ============  ============  ============

Run 21, the first routed at the new outline, read 63.3%, 65.9%, +0.143 ns and +0.124 ns.

Run 31 is the layout of this branch. Its utilization, lane-column density and aspect meet their targets, and
``make check-floorplan-kdbf_part`` passes every rule. The global route stage leaves 4 gcell edges over the adjusted
capacity, at the west end of the bottom channel and its mouth, and the detailed-route stage's own global route 20,
each with free tracks, so the flow's global route is not yet free of overflow. The detailed route ends with no
violation. A channel cap of 57% (run 32) left 3 edges but pushed the densest window back to 65.9%. Setting the
Metal2 and Metal4 adjustment to 0 over the 10 um west of the SRAMs (run 33, ``set_global_routing_region_adjustment``)
took 4,361 tracks from the router's resource in place of adding them, and the overflow rose to 579, so it was
dropped.

Attempts
--------

Every run below was judged at global routing. Overflow is the first global route's total and then the count left
after the repair's incremental route, in tracks over the adjusted capacity. Setup and hold are the flow's WNS
after the tree and after global routing.

====  ===========  ==================================================  ======  ======  =========  ==============  ==============
run   outline      change                                              util.   window  overflow   tree            global route
====  ===========  ==================================================  ======  ======  =========  ==============  ==============
13    1,250x1,080  channels 80, 80, 80 um, channel cap 60%             63.8%   70.0%   359, 441   +0.360/+0.150   +0.397/+0.147
14    1,250x1,090  channels 85, 85, 80 um, place density 0.63          62.6%   70.5%   280, 177   +0.423/+0.150   +0.319/+0.150
15    1,250x1,090  lane-column cap 58%                                 62.5%   69.4%   550, 438   +0.420/+0.150   +0.124/+0.117
16    1,250x1,090  run 14, channel drivers fixed at the mouths         62.4%   69.7%   175, 202   -0.661/+0.149   -0.633/+0.143
17    1,250x1,090  run 14, channel cap 40%                             62.6%   74.6%   502, 496   +0.441/+0.150   +0.304/+0.147
18    1,250x1,090  run 14, column 10 um from the edge, FIFO padding 3  63.5%   67.1%   16, 17     +0.402/+0.150   +0.356/+0.125
19    1,250x1,090  register padding 1, Metal3 0.1, Metal5 0.05         63.0%   66.5%   7, 8       +0.381/+0.150   +0.379/+0.126
20    1,250x1,090  write-bus registers padded 3, Metal2 0.2            63.2%   65.8%   15, 12     +0.525/+0.150   +0.386/+0.064
21    1,250x1,090  Metal3 0.05 (routed)                                63.2%   65.6%   8, 6       +0.525/+0.150   +0.457/+0.149
22    1,250x1,090  Metal2 0.1, Metal4 0.05                             63.2%   65.7%   6, 7       +0.525/+0.150   +0.532/+0.146
23    1,250x1,090  run 21, register padding 2                          63.4%   68.2%   3, 5       +0.451/+0.150   +0.374/+0.147
24    1,250x1,090  run 21, write-bus fence 60 um                       63.3%   70.3%   3, 3       +0.438/+0.150   +0.466/+0.113
25    1,250x1,090  write-bus fence 120 um                              63.3%   66.8%   5, 2       -0.650/+0.150   -0.515/+0.131
26    1,250x1,090  lane-column cap 62%                                 63.3%   66.1%   8, 5       +0.434/+0.150   +0.457/+0.067
27    1,250x1,090  FIFO padding 5                                      63.5%   66.1%   4, 2       +0.502/+0.150   +0.463/+0.149
28    1,260x1,090  wider                                               62.4%   65.8%   3, 4       +0.408/+0.150   +0.403/+0.148
29    1,260x1,090  accumulators padded 5 with the FIFO                 61.9%   65.1%   40, 10     +0.529/+0.150   +0.512/+0.148
30    1,255x1,090  narrower (routed)                                   63.2%   65.8%   3, 5       +0.400/+0.150   +0.306/+0.041
31    1,255x1,090  channel mouths held to 55% (routed)                 62.9%   64.7%   5, 4       +0.399/+0.150   +0.271/+0.026
32    1,255x1,090  run 31, channel cap 57%                             62.8%   65.9%   3, 3       +0.481/+0.150   +0.423/+0.150
33    1,255x1,090  run 31, no Metal2 and Metal4 reserve west of SRAMs  62.8%   64.6%   579, 181   as run 31       +0.087/+0.086
====  ===========  ==================================================  ======  ======  =========  ==============  ==============

Runs 16 and 25 missed setup only on paths from ``scan_en`` through a chain of a dozen repair buffers, and the
next runs met it at the same stages. Run 29 came closest on the window, but its cells came out
3,000 um2 smaller and its utilization fell under 62%. The densest window moved between the FIFO, the
accumulators, the write-bus registers and the channel mouths from run to run, and in runs 20 to 22 and 25 to 30
it stayed 0.1 to 1.8 points above the limit.

Sign-off checks
---------------

The sign-off's placement, routing, antenna, parasitics, slack, electrical and clock checks all passed on run 31
(``signoff run signoff/kdbf_part.toml --only placement,routing,antenna,parasitics,slack,electrical,clocks -j 4``,
344 s):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 214 s
   PASS  clocks       10 of 10 items passed, 344 s
   figures: ... cell_area_um2=4.0333e+05 ... setup_slack_ns=0.13429 hold_slack_ns=0.1344
   SIGNOFF PARTIAL kdbf_part (not signed off): 7 passed

Its tree spreads 0.207 ns over the register and macro clock pins (``clock_skew_ns``) with an insertion of
1.127 ns (``clock_latency_ns``), within the 0.3 ns that the plan gives the partition's own tree. The same checks also passed on run 30
(setup +0.095 ns, hold +0.089 ns), whose tree spread 0.309 ns, with the fenced write-bus registers earliest and the
C macro's capture flops at the far end of the bottom channel latest.

Not run on run 31: the function, RTL, structure, equivalence, grid, IR drop, DRC and LVS checks, and the top.

Cell Liberty and the scan enable
--------------------------------

The sign-off times cells with the flow platform's copy of their Liberty (revision 0.1.3), and the kit's own files
(0.1.4) are slower. Flat timing of the top on run 12 missed setup inside the partition by 0.070 ns on the later
files. Run 34 placed the 1,330 x 1,060 um outline on them and met setup by +0.292 ns and hold by +0.117 ns in the
flow (+0.375 and +0.129 ns in the sign-off's slack check), and its whole sign-off run passed.

On the outline of run 31, the later files gave two new faults. In run 35 the slew repair strung the scan enable's
2,269 loads on chains of ``load_slew`` buffers, 0.11 ns each, and the flow's timing, which holds ``scan_en`` to the
8 ns period, missed setup by 1.54 ns (TNS -88 ns) at every stage. Neither sign-off mode has that path, but the
flow's gate fails on it. The scan enable now gets a buffer tree of its own after global placement
(``flow/common/fanout_tree.tcl``): its loads are halved across the longer side of their box until eight or fewer
remain in a group, a ``sg13g2_buf_8`` stands at each group's centre, and the same is done for the buffers.

.. code-block:: text

   fanout tree: net81 level 0, 2269 loads in 477 groups
   fanout tree: net81 level 1, 477 loads in 64 groups
   fanout tree: net81 level 2, 64 loads in 8 groups

With the tree (run 36) setup was met, but the later files' larger cells pushed the densest lane-column window to
67.2%. A lane-column cap of 60% (run 37) and a 100 um strip along the channel mouths (run 38) moved the window
without bringing it under 65%. Run 39 keeps the tree and returns to the platform's copy, on which the window stays
at 64.6%, and is the partition's layout from here on.

=========================  ==========  ==========  ==========  ==========  ==========
figure                     run 35      run 36      run 37      run 38      run 39
=========================  ==========  ==========  ==========  ==========  ==========
cell Liberty               kit         kit         kit         kit         platform
scan enable tree           no          yes         yes         yes         yes
setup WNS, placement       -1.437 ns   +0.541 ns   +0.542 ns   +0.535 ns   +0.541 ns
setup WNS, final           -1.542 ns   +0.129 ns   +0.179 ns   +0.146 ns   +0.164 ns
hold WNS, final            +0.110 ns   +0.097 ns   +0.120 ns   +0.109 ns   +0.098 ns
utilization                not read    63.8%       64.1%       64.1%       63.1%
densest lane window        not read    67.2%       66.6%       67.2%       64.6%
global route overflow      not read    4           3           2           7
router violations          0           0           0           0           0
=========================  ==========  ==========  ==========  ==========  ==========

The utilization and windows are ``make check-floorplan-kdbf_part``'s, and the overflow is the last global route's,
in tracks; detailed routing resolved it in every run. On the later files the top laid out on run 39 misses setup
by 0.135 ns at 20 endpoints inside the partitions (``runs/kdbf-flat-timing.rst``).
