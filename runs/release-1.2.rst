Release 1.2: new layouts with spare cells, the abstracts of release 1.1
=======================================================================

Release 1.2 synthesizes the RTL of release 1.1 into new layouts of both levels, which hold clusters of spare cells
for fixes in the metal layers alone (``doc/plan.rst``, Spare cells; ``runs/spares.rst``). The function, ``LANES`` = 4
and the latency of 59 to 62 cycles are those of release 1.1. The ECO stage of release 1.1 and its reversed patch left
the flow, and release 1.1 builds from its own commit 020b8fc (``make release-1.1``).

==============================  ==========================================================================
item                            change, and where it is recorded
==============================  ==========================================================================
spare plan and its review       ``doc/plan.rst`` (Spare cells), ``doc/design_review.rst`` (Release 1.2,
                                P1 to P6)
spare stage and check           ``flow/common/spares.tcl``, ``flow/common/spare_clocks.tcl``,
                                ``checks/spares.py``; planted faults in ``runs/checks-bad-inputs.rst``
partition                       run 20 of ``runs/spares.rst``, final database f39f2cc5c842
top                             run 5 of ``runs/spares.rst``, final database 35c2720d5252
abstracts against release 1.1   ``doc/integration.rst`` (Release 1.2), ``make compare-1.1``
==============================  ==========================================================================

Whole sign-off runs
-------------------

``signoff run signoff/NAME.toml --record`` ran on both layouts in the working tree of commits a3750ae (partition,
``-j 7``) and 991da2b (top, ``-j 8``), the top after the partition so that its ``levels`` check reads that run:

.. code-block:: text

   SIGNOFF PASS kdbf_part: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kdbf: 33 passed; not applicable: record

Both frozen tables start from release 1.1's final layouts as ``make release-1.1`` rebuilds them, the partition from
run 41 (7fa026bec60d) and the top from the ECO layout (e71a72baff43):

.. code-block:: text

   PASS  frozen       4 of 4 items passed          ports, pins, pin_order, outline: 0 changes each

Release 1.2 beside release 1.1, sign-off figures unless a project check is named:

==================================================  ====================  ====================
figure                                              release 1.1           release 1.2
==================================================  ====================  ====================
partition setup, slow                               +0.281 ns             +0.336 ns
partition hold, fast                                +0.097 ns             +0.114 ns
partition cell area                                 404,833 um2           400,050 um2
partition power, ``workload``                       35.77 mW              36.14 mW
partition VDD drop                                  0.119%                0.135%
top setup, slow                                     +0.567 ns             +0.578 ns
top hold, fast                                      +0.072 ns             +0.075 ns
top power with partitions and PHY                   199.4 mW              202.5 mW
top VDD drop                                        0.095%                0.133%
flat setup, slow (``make check-flat``)              +0.286 ns             +0.257 ns
flat hold, fast                                     +0.085 ns             +0.105 ns
flat setup on the later Liberty (0.1.4)             +0.052 ns             +0.019 ns
latest core-clock sink on the later Liberty         5.049 ns              5.065 ns
neighbours' offset, room left of 0.50 ns            66 ps                 73 ps
largest port share of 4.0 ns                        3.824 ns              3.815 ns
                                                    (``cq_ready``,        (``scan_en``,
                                                    ``u_part3``)          ``u_part1``)
``cq_ready`` share, largest of the four             3.824 ns              3.257 ns
core-clock sinks                                    15,625                15,915
lane column's densest window                        64.6%                 64.0%
==================================================  ====================  ====================

Release 1.1 listed four margins as thin. Two grew: the neighbours' offset keeps 73 ps and the largest port share
0.185 ns. Two shrank and were not recovered. On the later cell Liberty the worst setup path, in the lane's
multiplier, keeps 0.019 ns where release 1.1 kept 0.052 ns. The lane column's density cap went from 62% to 59% to
hold the window with the spares, which spreads the multiplier. Mapping the logic on the later revision recovered
+0.049 to +0.053 ns on five layouts, but the layout that also met the density gave +0.019 ns (``runs/spares.rst``).
The latest sink on the later Liberty is 16 ps later, because the trunk aims at 4.90 ns to keep the neighbours' offset,
and the spread from the mean to the latest sink is 9 ps wider than in release 1.1. The 290 extra core-clock sinks
are the spare flip-flops alone: 58 at the top and 58 in each of the four placements.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/release/NAME-1.2`` then ran on the same layouts, the partition
with ``-j 6`` and the top with ``-j 8``, each comparing its figures with the record just written:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdbf_part: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 227 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 52 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdbf: 34 passed

Both levels therefore pass the release bars on the layouts of release 1.2, with the frozen tables passing against
release 1.1's final layouts.

Own checks
----------

``make checks`` passed on both layouts: the reset check (16 control outputs known from cycle 5), scan shift through
the partition's 4 chains (690 shifts) and the top's 28 (810 shifts), the floorplan and scan targets of both levels
with the spare rules, flat timing in both modes at both corners, the clock report, the interface report and the
per-placement budgets. ``make check-flat check-clock CELL_LIB_REVISION=kit`` passed on the kit's later cell Liberty
(setup +0.019 ns, hold +0.066 ns, latest sink 5.065 ns). The flow gate and the equivalence proof of each level passed
on its final stage. The figures are those of the targets table in the README.

The top's DRC with the kit's extra rules ran once in its own ``--out``
(``signoff run signoff/kdbf-extra.toml --only drc --out build/signoff/kdbf-extra``, 17 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1006 s
         deck | ran 862 KLayout rules
         note: black boxes, not checked inside: kdbf_part (passed in build/signoff/kdbf_part/report.json)
         note: density was not checked

``make compare-1.1`` compared the abstracts and views with release 1.1's (``doc/integration.rst``, Release 1.2), and
``make handoff`` wrote the 1.2 set of 34 files with both spare maps.

Clean build
-----------

``make signoff`` ran from a fresh clone of fff9f15 on an empty build folder, in 35 minutes, and exited 0. It built the
PHY views, laid out the partition and the top, rebuilt release 1.1's layouts from commit 020b8fc with the digests of
its record, ran the project's checks and signed off both levels, and ended with the supply check:

.. code-block:: text

   PASS release-1.1 kdbf_part/6_final.odb: 7fa026bec60d
   PASS release-1.1 kdbf/6_final.odb: 081d58b8ab34
   PASS release-1.1 kdbf_eco/6_final.odb: e71a72baff43
   PASS release-1.1 kdbf_eco/6_final.def: 2f7e490898cc
   SIGNOFF PASS kdbf_part: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kdbf: 34 passed
   PASS AVDD: only the AVDD pin of u_phy
   PASS AVSS: only the AVSS pin of u_phy

The clone's final databases equal those of the record runs byte for byte (f39f2cc5c842 and 35c2720d5252, the top's
DEF b3ba1f85bded), and no line of its log reads FAIL. ``make handoff`` then wrote the 1.2 set of 34 files in the same
clone, and ``scripts/handoff_diff.py`` against the set of the working tree found every file equal but the two GDS
files, by their time stamps, and the manifest.

CI trial
--------

``.ci/run`` on a fresh clone with an empty ``HOME`` first failed one rule: the partition's early sign-off on its placed
DEF found the 58 spare flip-flops unclocked, since their clock pins join a leaf only at the tree stage. The early check
of the partition now reads the tree stage's DEF (commit 2aa7cfd). On a fresh clone of that commit ``.ci/run`` passed:

.. code-block:: text

   make ci: exit status 0 after 7 minutes, 0 items open in signoff/pending
   399 passed, 0 failed

Not run
-------

The density rules of the kit's DRC deck were not run at the top. No fix has been made with the spares yet, so the
spare map has not been read by an ECO.
