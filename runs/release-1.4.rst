Release 1.4: power recovered on a new base of both levels
==========================================================

Release 1.4 lays out both levels afresh from RTL that carries release 1.3's run rule of BAD_PARAM and three power
changes chosen from the measured breakdown of release 1.3 (``runs/power-1.3.rst``, ``doc/plan.rst``, Power budget).
The testbench and the workload case are release 1.3's, unchanged, and both sign-offs keep release 1.3's ports, pins,
pin order and outline against layouts that ``make release-1.3`` rebuilds from commit 898cf6f with its recorded
digests (f39f2cc5c842 for the partition, 0801f812901e for the ECO'd top).

==============================  ==========================================================================
item                            where it is recorded
==============================  ==========================================================================
breakdown of release 1.3        ``runs/power-1.3.rst``, ``scripts/power_breakdown.py``
plan and review                 ``doc/plan.rst`` (Power budget), ``doc/design_review.rst`` (Release 1.4)
partition                       final database f1f184b7a038
top                             final database c314a0954786
views against release 1.3       ``make compare-1.3``, ``doc/integration.rst`` (Release 1.4)
==============================  ==========================================================================

Whole sign-off runs
-------------------

Both levels ran ``signoff run signoff/NAME.toml --release`` from the checkout on the final layouts, the partition with
``-j 6`` into ``build/release/kdbf_part-1.4`` and the top with ``-j 8`` into ``build/release/kdbf-1.4``, after runs
of their own had written the figures into ``runs/signoff.csv`` (``--record``). The top's ``levels`` check read the
partition's whole run in ``build/signoff/kdbf_part``, which passed on the same layout.

.. code-block:: text

   SIGNOFF PASS kdbf_part: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kdbf: 34 passed

Each level's frozen table starts from release 1.3's layout as ``make release-1.3`` rebuilt it, and its goals are this
release's:

.. code-block:: text

   kdbf_part  PASS frozen  ports, pins, pin_order, outline: 0 changes each
   kdbf_part  PASS goals   die_area_um2 1.368e+06 (at most 1.368e+06), power_mw 31.547 (at most 32.5),
                           workload_ns 1.0023e+06 (at most 1.0023e+06)
   kdbf       PASS frozen  ports, pins, pin_order, outline: 0 changes each
   kdbf       PASS goals   die_area_um2 6.8201e+06 (at most 7e+06), bench_compress_cycles 32854 (at most 33500),
                           bench_latency_cycles 62 (at most 100), power_mw 183.95 (at most 186.5),
                           workload_ns 1.0023e+06 (at most 1.0023e+06)
   kdbf       PASS faults  6 of 6 (release 1.1's four and release 1.3's two, each failing the bench)

The project's own checks passed on the same layouts (``make -k checks``, 0 FAIL lines), and so did flat timing and
the clock report on the kit's later cell Liberty (``make check-flat check-clock CELL_LIB_REVISION=kit``),
``make check-supplies`` on the top's LVS extraction and ``make kdbf_part-capture-fault``.

Power
-----

The goals are the sign-off's own figures on the workload at the typical corner, with each partition counted at its own
run's figure and the PHY at the 42.0 mW of the specification. The tables below come from
``scripts/power_breakdown.py`` on release 1.3's runs and on release 1.4's whole runs.

============================  ==============  ==============  ============
partition, by class (mW)      release 1.3     release 1.4     change
============================  ==============  ==============  ============
clock (buffers and gates)     7.367           5.333           -2.034
sequential                    13.090          12.479          -0.611
combinational                 7.165           7.466           +0.301
macro (five SRAMs)            8.520           6.269           -2.251
total                         36.142          31.547          -4.595
============================  ==============  ==============  ============

================================  ===========  ===========  ===========  ========================================
partition, by unit (mW)           1.3          1.4          planned      change behind it
================================  ===========  ===========  ===========  ========================================
clock tree                        7.367        5.333        -2.1         C3, and C2's gated leaves
coefficient SRAM                  3.049        0.798        -1.5         C1, reads on even taps only
coefficient store logic           1.041        1.164        -0.2         C1, gated capture and the write state
corner-turn capture registers     1.637        0.960        -0.9         C2
corner-turn SRAMs                 5.472        5.472        0            none
four lanes                        15.668       15.865       0            none
FIFO, sequencer, ports, spares    1.908        1.955        0            none
total                             36.142       31.547       -4.6
================================  ===========  ===========  ===========  ========================================

C1 saved 2.25 mW at the coefficient SRAM against the 1.5 mW planned, because the sign-off's SRAM figure falls faster
than the read count once the enable is low most of the time. Its capture gate and the half-word write added 0.12 mW
of logic, where the plan expected the capture gate to save 0.2 mW. C2 saved 0.68 mW against 0.9 mW: the capture
registers still toggle their data in the cycles they take. C3 with C2's gated leaves saved 2.03 mW of the clock tree
against 2.1 mW. The lanes moved by 0.2 mW with their placement.

==================================  ==============  ==============  ============
top, by class (mW)                  release 1.3     release 1.4     change
==================================  ==============  ==============  ============
clock (buffers and gates)           6.398           6.120           -0.278
sequential                          6.020           5.996           -0.024
combinational                       3.520           3.641           +0.121
four partitions                     144.570         126.188         -18.382
PHY (fixed by the specification)    42.011          42.012          0
total                               202.518         183.952         -18.566
==================================  ==============  ==============  ============

The top's own cells draw 15.75 mW against 15.94 mW. Their leaves keep their size (Runs that decided), so the top's
saving is the four partitions' 18.4 mW, 11.6% of release 1.3's 160.5 mW of controllable power.

Margins
-------

==================================================  ====================  ====================
figure                                              release 1.3           release 1.4
==================================================  ====================  ====================
partition setup, slow / hold, fast (sign-off)       +0.336 / +0.114 ns    +0.325 / +0.108 ns
top setup, slow / hold, fast (sign-off)             +0.578 / +0.075 ns    +0.647 / +0.115 ns
flat setup, slow / hold, fast (check-flat)          +0.257 / +0.105 ns    +0.310 / +0.113 ns
flat setup / hold on the later Liberty (0.1.4)      +0.019 / +0.066 ns    +0.051 / +0.096 ns
latest core-clock sink / on the later Liberty       5.023 / 5.065 ns      5.001 / 5.045 ns
spread of the core-clock sinks                      0.357 ns              0.464 ns
neighbours' offset, mean to 5.1 ns (0.50 allowed)   0.427 ns              0.477 ns
largest port share / least earliest arrival         3.815 / 0.007 ns      3.463 / 0.086 ns
SRAM capture flops after their SRAM                 up to 39 ps early     0.05 to 0.21 ns after
lane column's densest window (65% allowed)          64.0%                 64.4%
partition cell area / synthesized cells             0.400 mm2 / 23,677    0.401 mm2 / 23,583
partition's own tree, insertion and spread          1.22 ns, 0.149 ns     1.44 ns, 0.229 ns
==================================================  ====================  ====================

Runs that decided
-----------------

Partition. The first layout with all three changes drew 31.36 mW. Fuller leaf clusters (100 um in place of 60 um,
360 leaves in place of 511) took it to 30.94 mW, but left no leaf with room near some spare clusters, whose
flip-flops then took a leaf 350 um away and broke the clock slew limit (346 ps against 150 ps), so the clusters stay
at 60 um. With every leaf resized, the lanes' gated branches came later, since the leaves that feed the lanes' clock
gates were resized as well, and the multiplier path read -0.051 ns on the later Liberty, which the routed sizing ECO
could not mend. Leaves that drive a clock gate now keep their size, and the path reads +0.051 ns after the ECO. A
repair buffer 102.3 um from the nearest spare cluster failed the reach rule of 100 um, so the spare plan keeps 12 um
inside it (``SPARE_PLAN_REACH`` 88).

The release aimed to hold the lane column's densest window 2 points under its 65% cap. The window sits on lane 3's
multiplier at the column's south end. A column cap of 57% or 58% stopped global placement (GPL-0301), a placement
overflow of 0.03 gave 64.3%, and padding the lanes' multiplier registers like the accumulators stopped it again
(utilization 103%). A setup margin of 0.35 or 0.4 ns for repair gave +0.040 and +0.095 ns on the later Liberty
before the ECO, but 65.0% in the window, over the cap, and a tighter skew bound of 0.04 ns gave 65.2%. The release
keeps 64.4% and lists the margin as open.

Top. Resized leaves moved the top's routed mean 0.19 ns later than its trunk's target and put the latest sink at
5.296 ns, so the top keeps the tree builder's leaves. The trunk's target then had to move with the partitions' new
tree, whose sinks spread over 0.23 ns: at 4.80 ns the flat mean came out at 4.557 ns, 0.043 ns outside the
neighbours' offset, and at 4.85 ns the latest sink read 5.108 ns on the later Liberty. One more trunk cell moves the
mean by 0.1 to 0.25 ns, so the trunk now trims its last cell's size to the target, 4.82 ns. ``u_part0``'s
``scan_en`` share reached 4.070 ns behind the top's tree of 7,000 scan flops, and the partitions now take their scan
enable through a buffer of their own at the port (3.463 ns). The scan inputs of the upper partitions arrived up to
0.035 ns before their partitions' mean clock, and the scan inputs within 1,500 um of their ports take a delay cell
(least earliest arrival 0.086 ns).

The scan ports' reference was to be fixed, so that no unrelated register could move a share as in release 1.3. A
fixed register (the core reset synchronizer's) failed the sign-off's constraint check, which holds every port's
delays to the mean arrival at each corner, by 0.031 ns at the fast corner. Windows widened by 0.1 ns on both sides
passed that check's bounds but put ``scan_en`` of the lower partitions at 4.150 ns and a ``scan_in`` earliest arrival
at -0.017 ns. The constraints keep the mean-arrival reference, and the item is listed as open.

The runs in ``runs/runs.csv``:

=================  ==========================================================================================
run                layout
=================  ==========================================================================================
kdbf_part-14-1     the three changes, every leaf resized, clusters of 60 um (31.36 mW)
kdbf_part-14-2     clusters of 100 um (30.94 mW, spare flip-flop clock slew 346 ps)
kdbf_part-14-3     column cap 57% and 58%, global placement stopped
kdbf_part-14-4     placement overflow 0.03 (64.3%)
kdbf_part-14-5     multiplier registers padded, global placement stopped
kdbf_part-14-6     setup margin 0.35 ns for repair (65.0%)
kdbf_part-14-7     final: leaves at gates kept, spare plan reach 88 um (f1f184b7a038, sign-off)
kdbf-14-1          top with resized leaves (latest sink 5.296 ns)
kdbf-14-2          trunk target 4.80 ns (neighbours' offset 0.543 ns)
kdbf-14-3          trunk target 4.85 ns, last cell trimmed (latest sink 5.108 ns on the later Liberty)
kdbf-14-4          final: target 4.82 ns, scan enable branch and scan input delays (c314a0954786, sign-off)
=================  ==========================================================================================

Abstracts and views
-------------------

``make compare-1.3`` rebuilt release 1.3's views in its own folder and compared them with this release's:

.. code-block:: text

   SAME size: 1255 x 1090 um
   SAME pin names: 133 pins
   SAME pin order: as in the old abstract
   SAME signal pin shapes: 131 of 131 signal pins with equal layers and rectangles (Metal3)
   DIFF pin antenna values: 130 of 133 pins changed (bw_data[0], bw_data[10], bw_data[11], bw_data[12])
   lef: kdbf_part differs in 1 of 10 rules
   SAME size: 3012 x 2264.32 um
   SAME pin order: as in the old abstract
   SAME signal pin shapes: 144 of 144 signal pins with equal layers and rectangles (Metal2, Metal3)
   DIFF pin antenna values: 134 of 148 pins changed (clk, desc_data[0], desc_data[10], desc_data[11])
   lef: kdbf differs in 1 of 10 rules

The timing views hold the same arcs as release 1.3's. The partition's clock insertion reads up to 0.250 ns later at
the slow corner, and its setup and hold arcs differ by up to 0.99 ns, the most on ``cfg_coef_we``, whose register now
also feeds the coefficient write state.

Clean build
-----------

``make signoff`` ran in a fresh clone of commit b3fab0a on an empty build folder and exited 0 in 34 minutes. It
rebuilt release 1.3 from 898cf6f with the recorded digests, built both levels of this release, ran the project's
checks (0 FAIL lines) and both whole sign-offs, and passed the supply check on the top's LVS extraction:

.. code-block:: text

   PASS release-1.3 kdbf_part/6_final.odb: f39f2cc5c842
   PASS release-1.3 kdbf/6_final.odb: 35c2720d5252
   PASS release-1.3 kdbf_eco/6_final.odb: 0801f812901e
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdbf: 33 passed; not applicable: lock
   supply nets: PASS

Its final databases equal this release's (partition f1f184b7a038, top c314a0954786). The clone has no locked folder
beside it, so the ``lock`` check is not applicable there; in the checkout it passed in both release runs. The CI
command ran in another fresh clone of b3fab0a with an empty home folder: 395 items passed and 0 failed in 8 minutes.
The commits after b3fab0a change documents, run records and ``signoff/pending`` only. The CI command ran again in a fresh clone of
0ea21a7, the commit that names the release in the README: 395 passed and 0 failed in 6 minutes.

Not run
-------

The kit's extra DRC rules at the top ran in a run of their own (``signoff run signoff/kdbf-extra.toml --only drc -j 2
--out build/signoff/kdbf-extra``) and passed in 38 minutes, 862 rules with no marker; the deck's density rules were
not run at the top. Glitch power is not counted, since the
workload's activity comes from a simulation without cell delays, and the SRAMs' figures are the sign-off's, about half
of their cost at the Liberty energy per access (``runs/power-1.3.rst``). Only the ``workload`` run at the typical
corner gives power. The lane column's density margin and the fixed scan-port reference are open
(``signoff/pending``).
