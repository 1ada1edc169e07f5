Partition: whole sign-off run
=============================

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
