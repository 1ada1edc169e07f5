Release 1.0
===========

Release 1.0 is commit 491afeb: the partition's run 40 and the top's route 13, laid out at 0b1d535 and signed off at
both levels. The
release bars of the sign-off allow nothing open, and both levels passed them. ``make signoff`` then rebuilt every
level from a fresh clone on an empty build folder and signed it off again.

Release runs
------------

``signoff run signoff/NAME.toml -j 8 --release --out build/release/NAME`` ran in the working tree on the layouts of
the record runs, the top at a97ea98 and the partition at a2340ee. The two commits differ from 0b1d535 only in run
records, documents, the figures table and the hand-off's view comparison. Each run also compared its figures with the
record (``runs/signoff.csv``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1540 s
   PASS  rtl          7 of 7 items passed, 1558 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdbf: 32 passed; not applicable: frozen, faults

   PASS  drc          3 of 3 items passed, 751 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's run took 26 minutes and the partition's 13, partly side by side with the clean build below.

Clean build
-----------

The first ``make signoff`` ran from a clone of ff5191b, made before the top's record run had been committed. It
rebuilt both layouts byte for byte (the final databases ``078e02f153c4`` and ``94e5fbd775db`` and the top's DEF; the
GDS files differ only in their time stamps, and equal each other once those are cleared), passed all 345 rules of the
project's checks, and gave SIGNOFF PASS at the partition (30 checks). The top failed only its ``record`` check,
against the figures of route 9 that the clone's table still held:

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail bench_latency_cycles: 62, recorded as 59 (within 1.18)
           fail excepted_endpoints: 7722, recorded as 7724 (within 0.02)
           fail wire_length_um: 2.3947e+06, recorded as 2.3435e+06 (within 4.69e+04)
   SIGNOFF FAIL kdbf (not signed off): 31 passed; failed: record; not applicable: frozen, faults

It took 63 minutes. ``make signoff`` ran again from a clone of 491afeb, which holds the top's record.

The second ``make signoff``, from a clone of 491afeb on an empty build folder, took 64 minutes and exited 0. It
rebuilt the same layouts (final databases ``078e02f153c4`` and ``94e5fbd775db``, GDS equal once their time stamps
are cleared), passed all 347 rules of the project's checks and the supply check, and signed off both levels with
their figures compared with the record:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdbf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdbf: 32 passed; not applicable: frozen, faults
   PASS AVDD: only the AVDD pin of u_phy
   PASS AVSS: only the AVSS pin of u_phy
   supply nets: PASS

A trial of the landing's test command, ``.ci/run`` on a fresh clone of a2340ee with an empty ``HOME``, passed 385
rules with none failed and none open, in 12 minutes.

Figures
-------

The release runs and the clean build gave the same figures, which are those of the README:

=========================  ==============  ==============  ==============
figure                     partition       top             README
=========================  ==============  ==============  ==============
setup slack                +0.278 ns       +0.623 ns       the same
hold slack                 +0.097 ns       +0.096 ns       the same
clock latency              1.29 ns         4.69 ns         the same
clock skew                 0.128 ns        0.618 ns
static IR drop, worst net  0.119%          0.252% (AVSS)   per net
power                      35.8 mW         199.8 mW
bench latency figure       62 cycles       62 cycles       62 cycles
=========================  ==============  ==============  ==============

Not run for the release: the kit's extra DRC rules and the density rules at the top, and the typical corner in
flat timing (``doc/integration.rst``, Open).
