Release 1.0.1
=============

Release 1.0.1 is commit 52e54ac: the partition's run 41 and the top's route 18, laid out with the flow and
constraints of 60cf12f and signed off at both levels. It corrects the hand-off set of release 1.0 (491afeb) where an
SoC's integrator would stop. The RTL is that of release 1.0.

What changed
------------

=====================================  ==============================================================================
item                                   change, and where it is recorded
=====================================  ==============================================================================
scan inputs of the lower placements    the repeaters between the north test ports and the partition pins are sized
                                       for the wire that each drives and kept from later repair. ``scan_in`` into
                                       ``u_part2`` went from 4.400 to 2.881 ns against its 4.0 ns budget, and all 64
                                       shares are within budget; ``make checks`` now fails on a share over its budget
                                       (``doc/budgets.rst``, Scan inputs of the lower placements;
                                       ``runs/kdbf-route.rst``, Routes 17 and 18)
parasitics by corner                   both levels extract on the sign-off's corners, capacitance 1.12 and 0.88 times
                                       nominal and resistance nominal, where they had scaled both by 1.11 and 0.89;
                                       the set's SPEF, the views of both levels and flat timing use them
                                       (``doc/integration.rst``, Parasitics by corner)
derate convention of the views         stated with the SoC's commands, and held by ``make handoff-views`` for every
                                       arc class at the slow, typical and fast corners; a copy of the views with
                                       derated clock-to-output arcs fails it (``doc/integration.rst``, Timing views
                                       and derates; ``runs/checks-bad-inputs.rst``)
DRC with the kit's whole deck          ``signoff/kdbf-extra.toml`` runs the extra rules on the top's GDS; no marker on
                                       route 13 or route 18 (``runs/kdbf-signoff.rst``, DRC with the extra rules)
=====================================  ==============================================================================

Both layouts changed, so no run of release 1.0 stands for this one: the partition from detailed routing on, since
its repair and views follow the extraction corners, and the top from synthesis on, since it reads the partition's
views. Run 41's outline, placement and tree are run 40's.

Record runs
-----------

``signoff run signoff/NAME.toml --record`` gave SIGNOFF PASS on run 41 (29 checks, ``runs/kdbf_part-signoff.rst``)
and on route 18 (31 checks, ``runs/kdbf-signoff.rst``), and their figures are in ``runs/signoff.csv`` at 8cc8789.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran in the working tree at 8cc8789 on the
layouts of the record runs, side by side (the partition with ``-j 6``, the top with ``-j 8``), each comparing its
figures with the record in ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 932 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lvs          11 of 11 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 1653 s
   PASS  rtl          7 of 7 items passed, 1699 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdbf: 32 passed; not applicable: frozen, faults

The partition's run took 18 minutes and the top's 29. A release of over 10,000 cells leaves the kit's extra DRC rules
out at both levels; the top's GDS passed them in the variant run of ``runs/kdbf-signoff.rst`` (DRC with the extra
rules), and the partition's in its record run. On the same layouts the flow gate and the equivalence proof of each
level passed (``make gate-kdbf_part gate-kdbf equiv-kdbf_part equiv-kdbf``).

Clean build
-----------

``make signoff`` ran from a fresh clone of 52e54ac on an empty build folder, in 64 minutes, and exited 0. It rebuilt
both layouts byte for byte: the final databases ``081d58b8ab34`` and ``7fa026bec60d`` and the top's DEF
``d3104127237d`` by the first digits of their sha256. The GDS files differ only in their time stamps, and equal those
of the working tree once the time stamps of the library and structure records are cleared (``87c20a9af6d2`` at the
top, ``7a720288f1ca`` in the partition). The project's checks, the per-placement budgets among them, and the supply
check gave 347 PASS lines and no FAIL line, and both levels signed off with their figures compared with the record:

.. code-block:: text

   share_table: 32 rows, 0 entries over their budget
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdbf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lvs          11 of 11 items passed, 1358 s
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdbf: 31 passed; not applicable: lock, frozen, faults
   PASS AVDD: only the AVDD pin of u_phy
   PASS AVSS: only the AVSS pin of u_phy
   supply nets: PASS

``lock`` had nothing to judge in the clone, which had no copy of the locked specification beside it. In the working
tree the record and release runs passed it (``signoff/*.limits.toml`` equal to the locked files).

Hand-off set
------------

``make handoff`` then ran in the same clone, on its own build, in 2 minutes, and wrote 32 files into
``build/handoff`` with a manifest that names commit 52e54ac and, for each file, its size, SHA-256, source, stage and
log. Among them:

.. code-block:: text

   kdbf.gds                        78541910  6c87a672...  build/kdbf/6_final.gds            6_final_gds
   kdbf_slow.spef                  57576037  47cc4ca9...  build/kdbf/6_final_slow.spef      6_final
   kdbf_slow.lib                     431712  bdc5c94c...  build/kdbf/kdbf_slow.lib          abstract
   kdbf_part_budgets.txt               3424  d5fc3391...  build/handoff_work/kdbf_part_budgets.txt  handoff-budgets
   kdbf_views_against_flat.txt         6570  5a80b316...  build/handoff_work/kdbf_views_against_flat.txt  handoff-views

Compared net by net with the nominal file, the slow and fast SPEF carry 1.12 and 0.88 times its total capacitance
on all 37,047 nets of the top and all 29,813 of the partition, and the same resistance (equal sums of every
resistor). The view comparison passed every arc class at every corner:

.. code-block:: text

   PASS views: 12 of 12 arc classes and corners within the limits, over 42 figures at most 0.000 ns above flat
   (limit 0.010) and 0.014 ns below (limit 0.025)

Each self-contained SDC timed its layout as the original did, for example
``kdbf.func: SLACK max 0.550 min 0.086 with the original and the written SDC``.

CI trial
--------

The landing's test command, ``.ci/run`` on a fresh clone of 7dbc594 with an empty ``HOME``, passed 381 rules with
none failed and none open, in 11 minutes of ``make ci``. ``lock`` had nothing to compare in that clone, as in CI.

Figures
-------

=========================  ==============  ==============
figure                     partition       top
=========================  ==============  ==============
setup slack                +0.281 ns       +0.567 ns
hold slack                 +0.097 ns       +0.072 ns
clock latency              1.29 ns         4.75 ns
clock skew                 0.129 ns        0.695 ns
static IR drop, worst net  0.119% (VDD)    0.252% (AVSS)
power                      35.8 mW         199.4 mW
bench latency figure       62 cycles       62 cycles
=========================  ==============  ==============

Across both levels (``runs/kdbf-flat-timing.rst``, Route 18 on run 41; ``doc/budgets.rst``):

=========================  ==============  ==============
figure                     cells 0.1.3     cells 0.1.4
=========================  ==============  ==============
flat setup slack           +0.286 ns       +0.052 ns
flat hold slack            +0.086 ns       +0.064 ns
latest core-clock sink     5.007 ns        5.049 ns
largest port share         3.824 ns        not run
=========================  ==============  ==============

Not run for the release: the density rules of the DRC deck at the top, and the clock report in mode ``shift``
(``doc/integration.rst``, Open).
