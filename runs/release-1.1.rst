Release 1.1
===========

Release 1.1 is commit 020b8fc: the top's route 18 with the functional ECO of ``eco/plan.rst``, on the partition's
run 41, signed off at both levels. It changes one rule of the specification: a PULSE whose short-gate count S is over
512 is treated like one whose gate count N is out of range (``doc/plan.rst``, Descriptors). A controller that never
sends S over 512 sees the block of release 1.0.1.

What changed
------------

=====================================  ==============================================================================
item                                   change, and where it is recorded
=====================================  ==============================================================================
specification, model, RTL, bench       the S check in ``doc/plan.rst`` and ``doc/interface.rst``, the model, the
                                       decoder's ``word_gates_ok`` (RTL freeze row of ``doc/plan.rst``) and the
                                       ``malformed`` case, which plays S of 0, 512, 513 and 1,023 with and without an
                                       armed pulse, and catches four planted decoder faults (``doc/model.rst``)
review                                 nine findings on the change and the ECO plan, two of which changed the
                                       project: the checks read the old layout, and the bench missed two faults
                                       (``doc/design_review.rst``, Release 1.1)
layout                                 six cells and 17 nets added to route 18 by ``flow/kdbf/eco.tcl``, with no
                                       cell, pin or clock-tree branch moved (``runs/kdbf-eco.rst``)
hand-off set                           new GDS, netlist, SPEF and Liberty views of the top; its LEF and every file of
                                       the partition and the PHY equal those of release 1.0.1
                                       (``doc/integration.rst``, ECO of release 1.1)
=====================================  ==============================================================================

The flow keeps the layout of release 1.0.1: it builds the 1.0.1 decoder from ``eco/pulse_short_check.patch``
reversed on a copy, and the ECO stage starts from that layout. The partition's layout and views are those of run 41.

Record runs
-----------

``signoff run signoff/NAME.toml --record`` gave SIGNOFF PASS on run 41 with the 1.1 RTL and bench (29 checks,
every figure equal to run 41's, ``runs/kdbf_part-signoff.rst``) and on the ECO layout (33 checks,
``runs/kdbf-signoff.rst``), and their figures are in ``runs/signoff.csv`` at ecb77e0.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/release/NAME-1.1`` ran in the working tree at ecb77e0 on the
layouts of the record runs, the top with ``-j 8`` in 27 minutes and then the partition with ``-j 6``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 218 s
   PASS  frozen       6 of 6 items passed, 428 s
   PASS  lvs          11 of 11 items passed, 1274 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  rtl          7 of 7 items passed, 1467 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 150 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdbf: 34 passed

   PASS  drc          3 of 3 items passed, 655 s
   PASS  lvs          11 of 11 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 786 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's run took 13 minutes. Both levels therefore pass the release bars on the layouts of release 1.1, and
the partition's on the same layout, views and figures as release 1.0.1: its sign-off of run 41 stands, made again
only because the RTL and bench that it is tested through changed. A release of over 10,000 cells leaves the kit's
extra DRC rules out; the top's GDS passed them in the variant run of ``runs/kdbf-signoff.rst`` (Release 1.1).

Clean build
-----------

``make signoff`` ran from a fresh clone of 020b8fc on an empty build folder, in 62 minutes, and exited 0. It rebuilt
the layouts of release 1.0.1 byte for byte, the final databases ``081d58b8ab34`` (top, with its DEF ``d3104127237d``)
and ``7fa026bec60d`` (partition) by the first digits of their sha256, and the ECO stage then wrote the same final
database as the working tree, ``e71a72baff43`` (DEF ``2f7e490898cc``). The 1.1 synthesis equals the working tree's
(``d768db0fedd3``). The GDS files differ only in their time stamps: with the time stamps of the library and structure
records cleared, the top's is ``12d31929ddae`` and the partition's ``7a720288f1ca`` in both, the latter as in release
1.0.1. The project's checks, ``check-eco`` among them, and the supply check gave 413 PASS lines and no FAIL line, and
both levels signed off with their figures compared with the record:

.. code-block:: text

   share_table: 32 rows, 0 entries over their budget
   PASS the ECO holds to its plan
   PASS only the next state of u_dec.word_gates_ok$_DFF_P_ differs
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kdbf: 34 passed
   supply nets: PASS

Hand-off set
------------

``make handoff`` then ran in the same clone in 2 minutes and wrote 32 files into ``build/handoff`` with a manifest
that names commit 020b8fc. Compared with the working tree's set by ``scripts/handoff_diff.py``, every file is equal
byte for byte except the two GDS files, by their time stamps, and the manifest. Against the set of release 1.0.1 the
comparison is that of ``doc/integration.rst`` (ECO of release 1.1): the top's LEF and every file of the partition and
the PHY are unchanged.

CI trial
--------

The landing's test command, ``.ci/run`` on a fresh clone of 043c6a7 with an empty ``HOME``, passed 387 rules with
none failed and none open, in 13 minutes of ``make ci``. It now takes the top through the flow's 1.0.1 layout and the
ECO, and runs the flow gate and equivalence proof of the ECO build and ``check-eco`` among the checks.
