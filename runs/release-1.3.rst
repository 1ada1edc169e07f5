Release 1.3: one BAD_PARAM for a run of rejected PULSEs, as a metal-only ECO
============================================================================

Release 1.3 changes one rule of the descriptor decoder (``doc/plan.rst``, Descriptors) by a metal-only ECO on the
routed top of release 1.2 (``eco/plan.rst``, ``runs/kdbf-eco-1.3.rst``). The partition is release 1.2's layout,
file for file. ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay at release 1.2, and the change to them is the patch
``eco/bad_param_run.patch``, which ``make eco-source`` applies to a copy in ``build/eco/src``.

==============================  ==========================================================================
item                            change, and where it is recorded
==============================  ==========================================================================
rule and its review             ``doc/plan.rst`` (Descriptors), ``doc/interface.rst`` (Where requests meet),
                                ``doc/design_review.rst`` (Release 1.3, E1 to E10)
ECO plan and stage              ``eco/plan.rst``, ``flow/kdbf/eco*.tcl``, ``eco/changes.txt``
partition                       release 1.2, final database f39f2cc5c842
top                             ECO run 8 of ``runs/kdbf-eco-1.3.rst``, final database 0801f812901e on
                                release 1.2's 35c2720d5252
views against release 1.2       ``doc/integration.rst`` (Release 1.3), ``make compare-1.2``
==============================  ==========================================================================

Whole sign-off runs
-------------------

Both levels ran ``signoff run signoff/NAME.toml --release -j 8`` from the patched copy, the ECO'd top first and the
partition after it, in the working tree of commit f9eb53c with the documents uncommitted. The copy has no locked
folder beside it, so the ``lock`` check ran from the repository's checkout (``make signoff-lock``) and passed for
both configurations.

.. code-block:: text

   SIGNOFF PASS kdbf-eco: 33 passed; not applicable: lock
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO'd top's frozen table starts from release 1.2's final layout, and its goals are the plan's:

.. code-block:: text

   PASS  frozen       14 of 14 items passed   ports, pins, pin_order, outline, base_layers, clock_tree,
                                              layer/Via3 to layer/TopMetal2: 0 changes each
   PASS  goals        8 of 8 items passed     cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
                                              (at most 0 each), nets_rerouted 20 (at most 20)
   PASS  faults       6 of 6 items passed     run_never_clears and run_ignored caught by malformed

The same configuration's whole run on ECO run 7, whose layout differs from run 8 only in the order of the top's
supply pins in the database, also gave SIGNOFF PASS (32 passed; not applicable: lock, record) and wrote the
configuration's figures into ``runs/signoff.csv``.

Release 1.3 beside release 1.2, sign-off figures unless a project check is named:

==================================================  ====================  ====================
figure                                              release 1.2           release 1.3
==================================================  ====================  ====================
top setup, slow                                     +0.578 ns             +0.578 ns
top hold, fast                                      +0.075 ns             +0.075 ns
top power with partitions and PHY                   202.5 mW              202.5 mW
top VDD drop                                        0.133%                0.133%
flat setup, slow (``make check-flat``)              +0.257 ns             +0.257 ns
flat hold, fast                                     +0.105 ns             +0.105 ns
flat setup on the later Liberty (0.1.4)             +0.019 ns             +0.019 ns
flat hold on the later Liberty                      +0.066 ns             +0.066 ns
latest core-clock sink / on the later Liberty       5.023 / 5.065 ns      5.023 / 5.065 ns
spread of the core-clock sinks                      0.357 ns              0.357 ns
neighbours' offset, room left of 0.50 ns            73 ps                 73 ps
largest port share of 4.0 ns                        3.815 ns              3.815 ns
``u_part0`` ``scan_out`` share, earliest            2.379 ns, 0.345 ns    2.414 ns, 0.278 ns
top coverage, lines and branches                    99.6%, 98.9%          99.6%, 98.9%
top mutants, all and control                        26 of 30, 18 of 20    26 of 30, 18 of 20
scan chains of the top                              600 to 602            600 to 603
==================================================  ====================  ====================

The one share that moved is ``u_part0``'s ``scan_out`` in mode ``shift``, whose wires and parasitics are those of
release 1.2. The output delays of the scan ports count from the register that the constraints' mean-arrival helper
picks, and with the new register among the clocked ones it picks ``u_dist.g_partition[1].near_data[27]`` in place of
``u_part0/g_lane[1].u_lane.accumulator_re[17]``. Both are clocked at 4.907 ns, but the new one's clock path shares
34 ps less with the partition's, so the clock reconvergence credit is smaller (0.334 against 0.368 ns at the slow
corner). The share stays 1.6 ns under its budget, and the earliest arrival 0.278 ns over 0.

Own checks
----------

``make checks`` on the ECO layout and the partition of release 1.2, and ``make check-flat check-clock
CELL_LIB_REVISION=kit``, passed, with the figures of the table above and these:

* scan shift through all 28 chains of the top (810 shifts, chain 25 of 603 flip-flops traced as the ECO's chain
  report plans it) and the four of the partition;
* the reset check on the patched RTL: 16 control outputs known from cycle 5 to 416;
* the floorplan and scan targets with the spare rules: ``7 used by fixes``, ``used spares in the chains: 1 of 1``,
  every cell within 136.6 um of a cluster;
* the interface report with 0 failures, its figures those of release 1.2 (PHY settings setup +1.114 ns, hold
  +0.105 ns, ``LOCK`` +6.106 ns, ``out_tag[2]`` +0.506 ns, descriptor inputs hold +0.116 ns);
* the clock report over 15,915 sinks. The new register ``spare_c36_sdfrbp_1_0`` is clocked at 4.450 to 4.918 ns at
  the slow corner (with and without derates) and 1.776 to 1.963 ns at the fast one, as in release 1.2;
* the flow gate of the ECO build (0 router violations, setup +0.286 ns, hold +0.073 ns), the proof of its final
  netlist against the patched RTL, and ``make eco-difference`` against the 1.2 netlist.

Hand-off set
------------

``make handoff`` wrote the 1.3 set, and ``scripts/handoff_diff.py`` compared it with release 1.2's:

.. code-block:: text

   kdbf.gds                     differs (cd3d2b10ebea to 493a1bbffb67)
   kdbf.lef                     equal (590630bf3a14)
   kdbf.v                       differs: 213213 lines against 213229
   kdbf.spef                    differs: 2082865 lines against 2084227
   kdbf_slow.lib                differs: 2261 lines, numbers only, at most 8e-05 apart
   kdbf.func.sdc                differs: equal but for stamps
   kdbf_spares.txt              differs: 7 lines
   kdbf_clock_sinks.txt         differs: 102 lines, numbers only, at most 0.001 apart
   kdbf_part_budgets.txt        differs: 2 lines, numbers only, at most 0.067 apart
   kdbf_part.*                  equal, every file of the partition's set

The top's Liberty views hold the same arcs, their tables at most 0.08 ps from release 1.2's, and ``make compare-1.2``
finds the LEF equal rule by rule. The spare map marks the seven cells of ``spare_c36`` used, with their new nets. The
set of release 1.3 also holds each level's traced scan chains (``kdbf_scan_chains.txt``, ``kdbf_part_scan_chains.txt``),
which release 1.2's did not; chain 25 lists ``spare_c36_sdfrbp_1_0`` between ``u_dec.in_phy`` and
``u_dec.free_hold[6]``.

Not run
-------

The kit's DRC deck with its extra rules and its density rules was not run on the ECO layout; the sign-off's deck ran
590 rules and found nothing.

Clean build
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit ba66312 on an empty build folder, and again,
followed by ``make handoff THREADS=8``, in a fresh clone of commit 898cf6f, which adds the scan chain files to the
hand-off set. The second run exited with status 0 after 33 minutes with the same lines as the first, and its
hand-off set equals the one of this record file for file, but for the time stamps in the two GDS streams, whose
layouts KLayout compares equal. The first run
rebuilt release 1.1's layouts with the digests of its record, the partition and the 1.2 top byte for byte, and the
ECO on them with the digest of this record, and exited with status 0 after 32 minutes:

.. code-block:: text

   PASS release-1.1 kdbf_part/6_final.odb: 7fa026bec60d
   PASS release-1.1 kdbf_eco/6_final.odb: e71a72baff43
   PASS the ECO holds to its plan
   PASS the ECO differs from its start only through spare_c36_sdfrbp_1_0
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdbf-eco: 33 passed; not applicable: lock
   PASS AVDD: only the AVDD pin of u_phy
   PASS AVSS: only the AVSS pin of u_phy
   PASS  lock         2 of 2 items passed        (kdbf_part, from the checkout)
   PASS  lock         1 of 1 items passed        (kdbf-eco, from the checkout)

   final databases: kdbf_part f39f2cc5c842, kdbf 35c2720d5252, kdbf_eco 0801f812901e

CI trial
--------

``.ci/run`` ran in a fresh clone of commit 207a4b7 with an empty HOME and an empty build folder: the model tests and
the bench of both levels, the ECO's model tests and bench on the patched copy, the partition, the 1.2 top and the ECO
to their final stages with each one's flow gate and proof, the early checks and the own checks on the ECO layout.
It rebuilt the three final databases with the digests above (f39f2cc5c842, 35c2720d5252, 0801f812901e).

.. code-block:: text

   make ci: exit status 0 after 6 minutes, 0 items open in signoff/pending
   414 passed, 0 failed

The same trial in a fresh clone of commit 9b80b06, which holds the release commit 898cf6f and records after it, gave
the same two lines.
