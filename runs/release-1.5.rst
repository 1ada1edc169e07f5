Release 1.5: a 133 MHz grade on a new base of both levels
==========================================================

Release 1.5 lays out both levels afresh with the core clock ``clk`` at 7.5 ns, so that the same layouts sign off at
grade 133 (7.5 ns) and at the specification's 8.0 ns, grade 125. Everything else is as specified and as released, and
the RTL, the testbench and the workload case are release 1.4's. Both sign-offs keep release 1.4's ports, pins, pin
order and outline against layouts that ``make release-1.4`` rebuilds from commit 9b9e7c3 with its recorded digests
(f1f184b7a038 for the partition, c314a0954786 for the top).

==============================  ==========================================================================
item                            where it is recorded
==============================  ==========================================================================
breakdown of release 1.4        ``runs/speed-1.4.rst``, ``make speed-1.4``, ``scripts/timing_breakdown.*``
plan and review                 ``doc/plan.rst`` (Speed grade), ``doc/design_review.rst`` (Release 1.5)
budgets at both grades          ``doc/budgets.rst``
partition                       final database 8a245a38371f
top                             final database 9f7df6209094
views against release 1.4       ``make compare-1.4``, ``doc/integration.rst`` (Release 1.5)
==============================  ==========================================================================

Before and after
----------------

Slack by path class, worst path of each, on the layouts' own extraction (``make speed-1.4`` and ``make speed-1.5``,
summaries in ``build/speed-1.4`` and ``build/speed-1.5``). The partition and the top are timed alone, the top with the
partitions' views; flat is both levels together. Times in ns.

==============================================  ==============  ==============  ==============  ==============
class (flat, platform Liberty unless named)     1.4 at 7.5 ns   1.5 at 7.5 ns   1.5 at 8.0 ns   1.5 at 8.0 ns,
                                                                                                later Liberty
==============================================  ==============  ==============  ==============  ==============
partition: lane multiplier, products            -0.171          +0.133          +0.633          +0.312
partition: lane multiplier, complex combine     -0.120          +0.322          +0.822          +0.518
partition: sequencer control to lane input      -0.190          +0.259          +0.759          +0.487
partition: lane 40-bit accumulate loop          -0.027          +0.484          +0.984          +0.721
partition: SRAM read to capture register        -0.008          +0.134          +0.634          +0.612
partition: capture register to lane input       +0.696          +1.040          +1.540
partition: coefficient store (tap terms)        +0.608          +1.073          > 1.5           +1.356
top: merger and output ports                    -0.076          +0.088          +0.588          +0.567
top: interpolator MACs                          +0.260          +0.403          +0.903          +0.609
top: FFT butterflies                            +0.205          +0.561          +1.061          +0.796
top: PHY CFG                                    +0.594          +0.584          +1.084          +1.063
top: descriptor ports                           +1.101          +1.204          > 1.5           > 1.5
across the partition pins                       > 1.5           +1.415          > 1.5           > 1.5
worst of all                                    -0.190          +0.088          +0.588          +0.312
==============================================  ==============  ==============  ==============  ==============

The partition alone reads +0.132 ns at 7.5 ns and +0.632 ns at 8.0 ns in its sign-off, and the top alone +0.124 ns
and +0.624 ns on its own extraction. On the later Liberty at 7.5 ns the flat lanes read -0.188 ns, as the routed ECO
was asked to leave them (-0.2 ns), which is +0.312 ns at 8.0 ns.

Figures of both releases:

==================================================  ====================  ====================  ====================
figure                                              1.4 at 8.0 ns         1.5 at 8.0 ns         1.5 at 7.5 ns
==================================================  ====================  ====================  ====================
partition setup, slow / hold, fast (sign-off)       +0.325 / +0.108 ns    +0.632 / +0.106 ns    +0.132 / +0.106 ns
top setup, slow / hold, fast (sign-off)             +0.647 / +0.115 ns    +0.674 / +0.083 ns    +0.174 / +0.083 ns
flat setup, slow / hold, fast (check-flat)          +0.310 / +0.113 ns    +0.588 / +0.083 ns    +0.088 / +0.083 ns
flat setup on the later Liberty (0.1.4)             +0.051 ns             +0.312 ns             -0.188 ns
latest core-clock sink / on the later Liberty       5.001 / 5.045 ns      5.002 / 5.040 ns      the same
mean arrival, offset to 5.1 ns (0.45 ns wanted)     4.623 ns, 0.477 ns    4.655 ns, 0.445 ns    the same
spread of the sinks, slow / fast corner             0.464 / 0.699 ns      0.411 / 0.742 ns      the same
SRAM capture flops after their SRAM                 0.05 to 0.21 ns       0.14 to 0.17 ns       the same
largest port share / least earliest arrival         3.463 / 0.086 ns      3.645 / 0.072 ns      the same, 3.75 ns
power, partition / top (workload, typical)          31.547 / 183.95 mW    31.443 / 183.84 mW    33.5 / 193.3 mW,
                                                                                                estimated
partition cell area / synthesized cells             0.401 mm2 / 23,677    0.402 mm2 / 23,936    the same
top cell area / synthesized cells                   0.817 mm2 / 28,951    0.824 mm2 / 28,572    the same
partition utilization / lane column's densest       62.6% / 64.4%         62.8% / 64.2%         the same
window
partition's own tree, latest after its mean         0.167 ns              0.114 ns              the same
bench: compress cycles, latency                     32,854, 62            32,854, 62            fails, 63 (window)
==================================================  ====================  ====================  ====================

The power at 7.5 ns is estimated: grade 125's internal and switching power of each level times 8/7.5, and its leakage
(the PHY's 42.0 mW among it) as it is. The goals are 34.6 mW and 198.0 mW.

Runs that decided
-----------------

Partition. Synthesis at 7.5 ns took 0.4% more cell area than at 8.0 ns, and global placement stopped at 100.6% of
the rows that the density caps leave (``kdbf_part-15-1``). Two ways to make room were tried. One capture register a
pair of corner-turn SRAMs, with the half select ahead of it, saved 128 flip-flops and took the sequencer's select off
the lanes' inputs, and with the pin channels filled to 63% it closed at +0.310 ns, but its cells came to 61.7% of the
frozen outline's rows, under the specification's 62%, and it left a spare cluster 181 um from its place
(``kdbf_part-15-2``). The release keeps release 1.4's RTL and fills the pin channels to 63%.

The SRAM read then set the partition's slack. Taking each SRAM's clock buffer two buffers up the tree gave the read
+0.26 ns (``kdbf_part-15-4``), but at the top the SRAMs became the die's earliest sinks and the fast corner's spread
from them to the PHY reached 0.857 to 0.896 ns against 0.8 ns (``kdbf-15-2``, ``kdbf-15-3``). Without it, capture
gates delayed to 0.15 ns after their SRAM put the capture registers 0.19 ns after the partition's mean sink, its
latest, which moves the die's latest sink with it (``kdbf_part-15-5``). The 512x64 SRAMs' capture gates now take
``sg13g2_buf_1`` steps to 0.12 ns, and the 64x64's only follow its SRAM, since its read keeps 1.4 ns: the tail came to
0.133 ns (``kdbf_part-15-6``). Leaves more than 0.08 ns after the mean then get their size back or are made
``sg13g2_buf_16``.

With repair keeping 0.3 ns in hand at 7.5 ns, as release 1.4 kept at 8.0 ns, the lane column's densest window came to
65.1%, over its cap (``kdbf_part-15-7``). Repair now keeps 0.15 ns, and the routed ECO asks the later Liberty for
-0.2 ns at 7.5 ns in place of +0.05 ns: the platform Liberty reads +0.133 ns, the later one -0.188 ns (+0.31 ns at
8.0 ns), the window 64.2%, and the ECO sized no cell (``kdbf_part-15-8``, the final layout). A late-leaf margin of
0.05 ns brought the tail from 0.108 to 0.100 ns but the window to 65.9% (``kdbf_part-15-9``), so the margin stays at
0.08 ns.

Top. Its first layout at 7.5 ns met timing but put the latest sink at 5.125 ns, a spare flip-flop of the partition
(``kdbf-15-1``). With the partitions' tails cut, the tree builder still left the partitions' flops 0.14 ns before the
top's own and the die's mean 0.21 ns before its latest sink: mean 4.508 ns, latest 4.954 ns (``kdbf-15-4``). The top
had also been laid out against stale partition views, since the stages name copies of the views that make did not
trace back to the partition's flow; the top now refreshes them on every call. The partitions' clock pins are now
aligned against the top's flops by the partition's own mean sink, which its final stage writes, and the PHY's clock
pin moved one buffer up the tree for the fast corner's spread. Aligning each partition on its own put two of them a
delay cell later than the others and the latest sink at 5.070 ns on the later Liberty (``kdbf-15-5``). All four
taking the same cells found none small enough, and the mean stayed at 4.645 ns, 5 ps short (``kdbf-15-6``). The pins'
own drivers are then sized to the nearest: mean 4.655 ns, latest 5.002 ns and 5.040 ns on the later Liberty, spread
0.742 ns at the fast corner (``kdbf-15-7``, the final layout).

The runs in ``runs/runs.csv``:

=================  ==========================================================================================
run                layout
=================  ==========================================================================================
kdbf_part-15-1     synthesis at 7.5 ns, global placement at 100.6% of the capped rows (GPL-0301)
kdbf_part-15-2     one capture register a pair, channels at 63% (+0.310 ns, utilization 61.7%)
kdbf_part-15-3     release 1.4's RTL, SRAM clocks two buffers up, capture margin 0.4 ns (+0.309 ns)
kdbf_part-15-4     SRAM clocks two buffers up, capture margin 0.15 ns (+0.259 ns)
kdbf_part-15-5     SRAM clocks as built, capture margin 0.15 ns (+0.123 ns, tail 0.189 ns)
kdbf_part-15-6     capture margins 0.12 and 0 ns in buf_1 steps (+0.097 ns, tail 0.133 ns)
kdbf_part-15-7     late-leaf margin 0.08 ns, repair margin 0.3 ns (+0.110 ns, window 65.1%)
kdbf_part-15-8     final: repair margin 0.15 ns, ECO at -0.2 ns on the later Liberty (8a245a38371f, sign-off)
kdbf_part-15-9     late-leaf margin 0.05 ns (window 65.9%)
kdbf-15-1          first top at 7.5 ns (latest sink 5.125 ns)
kdbf-15-2          skew bound 0.1 ns, late leaves, SRAM clocks up (fast spread 0.896 ns, mean 4.562 ns)
kdbf-15-3          stale partition views (mean 4.508 ns, latest 4.954 ns)
kdbf-15-4          views refreshed (mean 4.651 ns, latest 5.057 ns on the later Liberty, fast spread 0.808 ns)
kdbf-15-5          each partition aligned on its own, PHY pin up (latest 5.070 ns on the later Liberty)
kdbf-15-6          partitions aligned together, no cell fitted (mean 4.645 ns)
kdbf-15-7          final: the partitions' pin drivers sized (9f7df6209094, sign-off)
=================  ==========================================================================================


Grade 133 and the testbench
---------------------------

The locked testbench judges the write latency of every snapshot, counted in core-clock edges from the PHY's last
word, against 59 to 60 cycles (61 to 62 for a window's gate 0), its count at 8.0 ns. The lane FIFO takes a word on the
word clock's second edge after the PHY puts it out, about 40 ns later, which takes four or five core-clock edges at
8.0 ns and five or six at 7.5 ns, so at grade 133 every count is one cycle more. ``signoff run
signoff/kdbf_part.toml -D grade=133 --only bench`` (``build/signoff/p133.bench``) ran all twelve runs of the RTL at
7.5 ns. Each run checks its samples and status words as they leave and the writes at its end, and prints its first 20
errors. In every run the first error is the write-latency judgement at the run's last cycle, so every sample, status
word and pulse was checked without error before it:

==============  ======  ===========  ====================  ==================  ======================
run             errors  first error  gate 0 latency        later gates         checked
==============  ======  ===========  ====================  ==================  ======================
workload        1,236   127,001      62 (12 writes)        60 to 61 (6,132)    24,576 samples, 3 status
pulse_mix       1,724   183,111      62 (32)               60 to 61 (8,148)    32,720 samples, 10 status
pause           108     18,499       62 (4)                60 to 61 (508)      2,048 samples, 15 status
coef_dwell      156     24,264       62 (8)                60 to 61 (760)      3,072 samples, 2 status
weights_dwell   100     12,987       62 to 63 (8)          60 to 61 (504)      2,048 samples, 2 status
overrun         836     241,600      62 to 63 (40)         60 to 61 (4,224)    17,056 samples, 18 status
reset_core      136     21,416       62 to 63 (16)         60 to 61 (684)      2,560 samples, 3 status
link_reset      52      13,513       62 to 63 (16)         60 to 61 (396)      1,280 samples, 16 status
lock_loss       108     43,929       62 to 63 (12)         60 to 61 (504)      2,048 samples, 3 status
malformed       636     71,407       62 to 63 (184)        60 to 61 (2,660)    11,136 samples, 134 status
unarmed         120     144,490      62 (8)                60 to 61 (440)      1,792 samples, 5 status
skew            76      16,001       62 (4)                60 to 61 (252)      2,048 samples, 67 status
==============  ======  ===========  ====================  ==================  ======================

The latency stays within the specification's 100 cycles, and the controller tags range gates by the count of its grade
(``doc/interface.rst``, Latency). The testbench is locked, so the window cannot follow the grade: bench, gate-level
runs, coverage, mutants, power and IR drop of grade 133 are open in ``signoff/pending`` at both levels, and grade 125
runs them on the same netlists. The errors beyond the first 20 of a run are not printed, so their kinds are not seen;
the latencies that the testbench reports for all writes lie within 60 to 61 and 62 to 63.

Power at 7.5 ns is estimated from grade 125's run, since the workload is the same number of cycles: the internal and
switching power scale by 8/7.5 and leakage stays.
A partition then draws 33.5 mW and the top 193.3 mW, under the goals of 34.6 mW and 198.0 mW
(``doc/integration.rst``, Currents). These figures are estimates, not sign-off results.


Abstracts and views
-------------------

``make compare-1.4`` compares this release's abstracts and timing views with release 1.4's as ``make release-1.4``
rebuilt them. Both LEFs are equal but for antenna values (130 of 133 partition pins, 134 of 148 top pins): size,
class, pin names and order, directions, uses, signal and supply pin shapes and obstructions. The timing views hold
the same arcs at every corner. ``make handoff`` writes the 1.5 set, with the SDC of each level, mode and grade and the
per-placement budgets of each grade.

Whole sign-off runs
-------------------

Both levels ran ``signoff run signoff/NAME.toml -D grade=GRADE --release`` from the checkout on the final layouts,
each into a folder of its own under ``build/release``, after runs of each name had written their figures into
``runs/signoff.csv`` (``--record``). The top's ``levels`` check read the partition's run of the same grade in
``build/signoff/kdbf_part-GRADE``, which passed at grade 125 and is open at grade 133 on the same layout. Under
``--release`` nothing may be open, so at grade 133 the items that ``signoff/pending`` lists fail; without it both runs
of grade 133 end ``SIGNOFF OPEN``.

.. code-block:: text

   SIGNOFF PASS kdbf_part-125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kdbf-125: 34 passed
   SIGNOFF FAIL kdbf_part-133 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals
   SIGNOFF FAIL kdbf-133 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, power, ir, levels, goals,
     faults

At grade 125 each level's frozen table starts from release 1.4's layout as ``make release-1.4`` rebuilt it, and its
goals are this release's:

.. code-block:: text

   kdbf_part-125  PASS frozen  ports, pins, pin_order, outline: 0 changes each
   kdbf_part-125  PASS goals   die_area_um2 1.368e+06 (at most 1.368e+06), power_mw 31.443 (at most 32.5),
                               workload_ns 1.0023e+06 (at most 1.0023e+06)
   kdbf-125       PASS frozen  ports, pins, pin_order, outline: 0 changes each
   kdbf-125       PASS goals   die_area_um2 6.8201e+06 (at most 7e+06), bench_compress_cycles 32854 (at most 33500),
                               bench_latency_cycles 62 (at most 100), power_mw 183.84 (at most 188.2),
                               workload_ns 1.0023e+06 (at most 1.0023e+06)
   kdbf-125       PASS faults  all six patches caught by the bench (malformed, pulse_mix)
   kdbf-125       PASS levels  build/signoff/kdbf_part-125/report.json says PASS

At grade 133 every check that does not need the testbench passes at both levels: slack (partition +0.132 ns, top
+0.174 ns), clocks, electrical, sdc, constrained, exceptions, frozen, routing, drc, lvs, equivalence, rtl,
placement, macros, grid, antenna and parasitics, and the ``period_ns`` goal of 7.5 ns. The open items are those of
Grade 133 and the testbench.

Clean build
-----------

``make signoff`` ran in a fresh clone of commit b9dbf63 on an empty build folder and exited 0 in 59 minutes. It
rebuilt release 1.4 from 9b9e7c3 with the recorded digests, built both levels of this release, ran the project's
checks (no FAIL line), the whole sign-off of both levels at both grades, and the supply check on the top's LVS
extraction:

.. code-block:: text

   PASS release-1.4 kdbf_part/6_final.odb: f1f184b7a038
   PASS release-1.4 kdbf/6_final.odb: c314a0954786
   SIGNOFF PASS kdbf_part-125: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kdbf-125: 33 passed; not applicable: lock
   SIGNOFF OPEN kdbf_part-133 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
     not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN kdbf-133 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, levels,
     goals, faults; not applicable: lock
   supply nets: PASS

Its final databases equal this release's (partition 8a245a38371f, top 9f7df6209094). The clone has no locked folder
beside it, so the ``lock`` check is not applicable there; in the checkout it passed in every run. The commits after
b9dbf63 change documents, run records, the top's make rule for the partition's copied mean sink and CI's top flow. The
CI command ran in a fresh clone of 0d1f2e4 with an empty home folder: 413 items passed and 0 failed in 6 minutes, and
its layouts have the same digests. It ran again in a fresh clone of 21c026c, the commit that names the release in
the README: 413 passed and 0 failed in 6 minutes, with the same digests.

Not run
-------

Grade 133's bench, gate-level runs, coverage, mutants, power, IR drop, fault patches and the goals that take their
figures from the workload did not pass, since the locked testbench's latency window fails every run at 7.5 ns (Grade
133 and the testbench); they are open in ``signoff/pending``, and grade 125 runs them on the same netlists. Grade
133's power is an estimate. The kit's extra DRC rules and the deck's density rules were not run at the top in this
release. Glitch power is not counted. The deskew's cycle counts for word-clock time were not simulated at 7.5 ns
beyond the testbench's twelve runs, whose samples and status words all checked before the latency judgement.
