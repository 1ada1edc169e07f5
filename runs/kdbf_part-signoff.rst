Partition: whole sign-off run
=============================

Run 39
------

``signoff run signoff/kdbf_part.toml -j 8 --record`` ran on the partition's routed layout of run 39
(``runs/kdbf_part-outline.rst``), 1,255 by 1,090 um, with the RTL, bench and configuration at 4a65294. It gave
SIGNOFF PASS with 28 checks passed and six not applicable (no frozen start, no rebuilt view, no hardened block
inside, no goal with a bound at this level, no listed fault, and the figures written rather than compared), in
25 minutes, and it wrote the run's figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 157 s
   PASS  bench        15 of 15 items passed, 214 s
   PASS  rtl          7 of 7 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 597 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  lvs          11 of 11 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1518 s
   SIGNOFF PASS kdbf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================  ==============  ==============  ==========================================
figure                 run 12          run 39          limit
=====================  ==============  ==============  ==========================================
outline                1,330 x 1,060   1,255 x 1,090
setup slack            +0.223 ns       +0.230 ns       0
hold slack             +0.115 ns       +0.097 ns       0
clock latency          1.22 ns         1.29 ns         2.2 ns (the partition's own tree)
clock skew             0.167 ns        0.128 ns        0.3 ns
cell area              0.397 mm2       0.405 mm2
power                  34.3 mW         35.8 mW         none
static IR drop         0.095%          0.119%          1.0% (the partition's share)
DRC markers            0               0               0 (main rules, density not run)
lines, branches        not read        100%, 100%      90%
mutants, all, control  27, 18          27, 19          of 30 and 20; 85% and 70%
=====================  ==============  ==============  ==========================================

An earlier whole run on the same layout read the ``pause`` case file while a new record was being added to it and to
the testbench that reads it, and failed gate simulation for that reason alone. Before the outline changed, the whole
run passed again on run 12 with the assertion change of cdae67e, and on run 34 (``runs/kdbf_part-outline.rst``).

Run 12
------

``signoff run signoff/kdbf_part.toml -j 8 --record`` ran on the partition's routed layout of run 12
(``runs/kdbf_part-routed-signoff.rst``) with the RTL and configuration at 8a916bd. It gave SIGNOFF PASS, with 28
checks passed and five not applicable (no frozen start, no rebuilt view, no hardened block inside, no goal with a
bound at this level, no listed fault), and it wrote the run's figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 28 s
   PASS  slack        30 of 30 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  rtl          7 of 7 items passed, 403 s
   PASS  lvs          11 of 11 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  ir           2 of 2 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 847 s
   PASS  drc          3 of 3 items passed, 1457 s
   SIGNOFF PASS kdbf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The first whole run on the same layout, a few minutes earlier at 1e21ce5, failed three checks. ``structure`` found
the partition's ``scan_mode`` input unread, which is now listed under ``[[allow]]`` with its reason. ``gatesim``
failed every run from a random start on an assertion of ``kdbf_deskew`` that fired before reset had acted; every
assertion is now qualified by the reset (8a916bd). ``record`` had no row to compare with until this run wrote one.

=====================  ============  ==========================================
figure                 value         limit
=====================  ============  ==========================================
setup slack            +0.223 ns     0
hold slack             +0.115 ns     0
clock latency          1.22 ns       2.2 ns (the partition's own tree)
clock skew             0.167 ns      0.3 ns
power                  34.3 mW       none
static IR drop         0.095%        1.0% (the partition's share)
DRC markers            0             0 (main and extra rules, density not run)
=====================  ============  ==========================================

The sign-off reports a utilisation of 75.3% counting macros over the core. The project's own measure, cells over
the rows left after the macros and their halos, reads 58.0% against the 62% target, which stays open.
