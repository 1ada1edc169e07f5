Partition: whole sign-off run
=============================

Run 41 on the RTL of release 1.1
--------------------------------

Release 1.1 changes the top's descriptor decoder and the bench's cases, not the partition: its RTL, layout and views
are those of run 41. The sign-off's ``levels`` check at the top needs the partition's own run on the same GDS and
RTL, and the partition is tested through the top's bench, so its whole run was made again on run 41 with the RTL,
bench and cases of release 1.1 (``signoff run signoff/kdbf_part.toml -j 8 --record``). It gave SIGNOFF PASS with 29
checks in 21 minutes, and every recorded figure equal to run 41's: setup +0.281 ns, hold +0.097 ns, power 35.8 mW,
cell area 404,833 um2, compress 32,854 cycles, latency 62 cycles. Run 41's sign-off therefore stands.

Run 41
------

Run 41 is run 40's flow from detailed routing on, with the extraction on the sign-off's corners: capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one, and resistance nominal, where run 40 had scaled both by 1.11 and
0.89 (``flow/common/scale_spef.py``, commit fbe18b3). Detailed routing, its repair, the routed sizing ECO (34 cells
resized, against 27 on run 40), the written SPEF and the three timing views were made again. The outline, placement
and tree are those of run 40. Final database ``7fa026bec60d`` by the first digits of its sha256.

``signoff run signoff/kdbf_part.toml -j 6 --record`` gave SIGNOFF PASS with 29 checks passed and five not applicable,
in 25 minutes, and wrote the run's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 125 s
   PASS  slack        30 of 30 items passed, 204 s
   PASS  rtl          7 of 7 items passed, 390 s
   PASS  lvs          11 of 11 items passed, 705 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  gatesim      24 of 24 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS kdbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==============  ==============  ==========================================
figure                 run 40          run 41          limit
=====================  ==============  ==============  ==========================================
setup slack            +0.278 ns       +0.281 ns       0
hold slack             +0.097 ns       +0.097 ns       0
clock latency          1.29 ns         1.29 ns         2.2 ns (the partition's own tree)
clock skew             0.128 ns        0.129 ns        0.3 ns
cell area              0.405 mm2       0.405 mm2
die area               1,367,950 um2   1,367,950 um2   1,368,000 um2 (goal)
power                  35.8 mW         35.8 mW         none
static IR drop, VDD    0.119%          0.119%          1.0% (the partition's share)
static IR drop, VSS    0.106%          0.106%          1.0%
bench latency figure   62 cycles       62 cycles       100 cycles
lines, branches        100%, 100%      100%, 100%      90%
mutants, all, control  27, 19          27, 19          of 30 and 20; 85% and 70%
=====================  ==============  ==============  ==========================================

The flow's own extracted timing now reads the slow setup slack 5 ps above the sign-off's (+0.286 against +0.281 ns),
where run 40's read it 23 ps above (+0.301 against +0.278 ns).

Run 40
------

``signoff run signoff/kdbf_part.toml -j 8 --record`` ran on run 40, the layout of run 39 with its routed sizing ECO
(``runs/kdbf_part-later-liberty.rst``), with the RTL, bench and configuration at 0b1d535. It gave SIGNOFF PASS with 29
checks passed and five not applicable, in 26 minutes, and it wrote the run's figures into ``runs/signoff.csv``. The
``goals`` check now judges the locked outline goal (die area at most 1,368,000 um2).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 66 s
   PASS  slack        30 of 30 items passed, 131 s
   PASS  rtl          7 of 7 items passed, 368 s
   PASS  lvs          11 of 11 items passed, 535 s
   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS kdbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==============  ==============  ==========================================
figure                 run 39          run 40          limit
=====================  ==============  ==============  ==========================================
setup slack            +0.230 ns       +0.278 ns       0
hold slack             +0.097 ns       +0.097 ns       0
clock latency          1.29 ns         1.29 ns         2.2 ns (the partition's own tree)
clock skew             0.128 ns        0.128 ns        0.3 ns
cell area              0.405 mm2       0.405 mm2
die area               1,367,950 um2   1,367,950 um2   1,368,000 um2 (goal)
power                  35.8 mW         35.8 mW         none
static IR drop         0.119%          0.119%          1.0% (the partition's share)
bench latency figure   59 cycles       62 cycles       100 cycles
lines, branches        100%, 100%      100%, 100%      90%
mutants, all, control  27, 19          27, 19          of 30 and 20; 85% and 70%
=====================  ==============  ==============  ==========================================

The latency figure is now the bench's own measurement at the buffer SRAMs, whose largest value is that of a window's
gate 0 (``runs/bench-latency.rst``). A first whole run on run 40 failed gate simulation in all 24 items on the new
measurement: from a random start state a partition wrote one buffer word in cycle 1, before the reset had reached its
write enables, and the bench took it for a write ahead of its snapshot. The bench now takes writes only outside
reset, and that run was stopped before its DRC.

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
