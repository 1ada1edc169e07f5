Top level, whole sign-off
=========================

Release 1.1: the ECO on route 18
--------------------------------

``signoff run signoff/kdbf.toml -j 8 --record`` ran on the ECO layout of release 1.1 (``runs/kdbf-eco.rst``, final
database e71a72baff43) with the partition's run 41, after the partition's own whole run on the 1.1 RTL and bench had
passed (``runs/kdbf_part-signoff.rst``). The configuration of commit bff526e adds the ``[frozen]`` table against the
rebuilt 1.0.1 layout, its four goals and four faults (the new term dropped or made strict at 512, a rejected dwell
flag given away, the parameter check loaded every cycle). It gave SIGNOFF PASS with 33 checks in 23 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 225 s
   PASS  slack        45 of 45 items passed, 258 s
   PASS  frozen       6 of 6 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  lvs          11 of 11 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1276 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 118 s
   SIGNOFF PASS kdbf: 33 passed; not applicable: record

``equiv`` proved the ECO's netlist against the synthesized 1.1 RTL, and ``rtl`` against the 1.1 RTL. The frozen
figures are cells added 6, removed 0, resized 0, moved 0 and nets rerouted 17, against goals of 6, 0, 0 and 17, with
ports, pins, pin order, outline, clock tree and placement unchanged.

=========================  ==================  ==================  ==========================
figure                     route 18            1.1 ECO             limit
=========================  ==================  ==================  ==========================
setup slack                +0.567 ns           +0.567 ns           0
hold slack                 +0.072 ns           +0.072 ns           0
clock latency              4.75 ns             4.75 ns             5.1 ns
clock skew                 0.695 ns            0.695 ns            0.8 ns
cell area                  789,026 um2         789,079 um2
power                      199.4 mW            199.4 mW            none
IR drop VDD, VSS           0.095%, 0.097%      0.095%, 0.097%      2%
IR drop AVDD, AVSS         0.220%, 0.252%      0.220%, 0.252%      2%
bench latency figure       62 cycles           62 cycles           100 cycles
lines, branches            99.6%, 98.9%        99.6%, 98.9%        90%
mutants, all, control      26, 18              26, 18              of 30 and 20; 85% and 70%
=========================  ==================  ==================  ==========================

``make check-supplies`` on this run's LVS extraction passed (VDD 92 of 106 pin shapes on one net, VSS 94 of 110).
The variant with the kit's extra DRC rules (``signoff run signoff/kdbf-extra.toml --only drc -j 4 --out
build/signoff/kdbf-extra``) passed on the ECO's GDS in 29 minutes beside the partition's and the top's runs, with no
marker. The density rules were not run.

Route 18
--------

``signoff run signoff/kdbf.toml -j 8 --record`` ran on the top's route 18 (``runs/kdbf-route.rst``) with the
partition's run 41. The layout, RTL, bench and configuration were those of 3173139.

A first run started while the partition's own whole run on run 41 was still going, and failed only ``levels``
(``kdbf_part: no run of its own has judged this GDS``); without that run's result it also counted the partitions
with no power of their own (56.3 mW in all). ``--only levels`` passed as soon as the partition's run had ended. The
run was repeated whole once the partition's run stood, and gave SIGNOFF PASS with 31 checks passed, in 28 minutes, with
the kit's extra DRC rules left out as before (below):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        15 of 15 items passed, 142 s
   PASS  crossings    11 of 11 items passed, 248 s
   PASS  slack        45 of 45 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  ir           4 of 4 items passed, 1166 s
   PASS  lvs          11 of 11 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kdbf: 31 passed; not applicable: frozen, faults, record

=========================  ==================  ==================  ==========================
figure                     route 13            route 18            limit
=========================  ==================  ==================  ==========================
setup slack                +0.623 ns           +0.567 ns           0
hold slack                 +0.096 ns           +0.072 ns           0
clock latency              4.69 ns             4.75 ns             5.1 ns
clock skew                 0.618 ns            0.695 ns            0.8 ns
port skew, ``func`` slow   0.090 ns            0.106 ns            0.5 ns
cell area                  0.787 mm2           0.789 mm2
power                      199.8 mW            199.4 mW            none
bench latency figure       62 cycles           62 cycles           100 cycles
lines, branches            99.6%, 98.9%        99.6%, 98.9%        90%
mutants, all, control      26, 18              26, 18              of 30 and 20; 85% and 70%
=========================  ==================  ==================  ==========================

Static drop of each supply, from the ``ir`` items (each net fed at its TopMetal2 pins):

=======  ====================  ==================================  =======
net      drop                  worst place                         limit
=======  ====================  ==================================  =======
VDD      0.0952% (1.14 mV)     ``_40115_`` (1733.13, 653.66)       2%
VSS      0.0967% (1.16 mV)     ``clkbuf_leaf_2_clk`` (1738.32,     2%
                               657.33)
AVDD     0.2196% (2.63 mV)     ``u_phy`` (1507.12, 9)              2%
AVSS     0.2524% (3.03 mV)     ``u_phy`` (1507.12, 25)             2%
=======  ====================  ==================================  =======

With the partition's 0.119% on run 41, VDD drops 0.21% across both levels against the specification's 3%.
``make check-supplies`` on this run's LVS extraction:

.. code-block:: text

   AVDD: 4 of 4 pin shapes are ports, on 1 extracted net, joined to AVDD of 1
   PASS AVDD: only the AVDD pin of u_phy
   AVSS: 4 of 4 pin shapes are ports, on 1 extracted net, joined to AVSS of 1
   PASS AVSS: only the AVSS pin of u_phy
   VDD: 92 of 106 pin shapes are ports, on 1 extracted net, joined to VDD of 75680
   VSS: 94 of 110 pin shapes are ports, on 1 extracted net, joined to VSS of 75680, sub! of 5
   supply nets: PASS

DRC with the extra rules
~~~~~~~~~~~~~~~~~~~~~~~~

The whole run leaves the kit's extra rules out, as the sign-off does for a top of over 10,000 cells, and runs 590 of
the deck's rules. ``signoff/kdbf-extra.toml`` is a variant of the top's configuration with the same files, macros and
limits and ``extra_rules = true``. It ran alone in a worktree of its own, with copies of the layout files:

.. code-block:: text

   signoff run signoff/kdbf-extra.toml --only drc -j 4 --out build/signoff/kdbf-extra

===========  ===================  ===================  ======================================================
layout       GDS (sha256)         time                 result
===========  ===================  ===================  ======================================================
route 13     ``1c8855eccadd``     2,240 s (37 min)     PASS, 862 rules, no marker; the partition judged by its
                                                       own run 40
route 18     ``dcc7cfa7dfb3``     3,217 s (54 min)     PASS, 862 rules, no marker; the partition judged by its
                                                       own run 41; beside other runs
===========  ===================  ===================  ======================================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2240 s
           note: black boxes, not checked inside: kdbf_part (passed in .../signoff/kdbf_part/report.json)
           note: density was not checked

The partition's own whole runs include the extra rules, since the partition is judged with the whole deck. The
density rules, which need fill, have not been run at the top.

The lock crossing with signoff 1.6d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing search was tried again on route 18 with an entry for the PHY's ``LOCK`` in a scratch copy of the
configuration (``--only crossings``), once by the PHY's instance and once by the net that ``LOCK`` drives. Both failed
the same way, so the interface report's trace of the lock synchronizer still stands in (``doc/checks.rst``):

.. code-block:: text

   fail synchroniser/u_phy: u_phy: matches no crossing that an earlier entry has not taken
   fail synchroniser/_00206_: _00206_: matches no crossing that an earlier entry has not taken

Route 13
--------

``signoff run signoff/kdbf.toml -j 8 --record`` ran on the top's route 13 (``runs/kdbf-route.rst``) with the
partition's run 40, whose own whole run passed on the same GDS and RTL (``runs/kdbf_part-signoff.rst``). The RTL,
bench and configuration were those of a7f1dc9. It gave SIGNOFF PASS with 31 checks passed, in 26 minutes, with the
kit's extra DRC rules left out as before. The new check is ``rebuilt``, which compares the committed PHY views with
the ones that ``scripts/phy_views.py`` has just written.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  crossings    11 of 11 items passed, 320 s
   PASS  slack        45 of 45 items passed, 325 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  ir           4 of 4 items passed, 1191 s
   PASS  lvs          11 of 11 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 1519 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kdbf: 31 passed; not applicable: frozen, faults, record

=========================  ==================  ==================  ==========================
figure                     route 9             route 13            limit
=========================  ==================  ==================  ==========================
setup slack                +0.747 ns           +0.623 ns           0
hold slack                 +0.076 ns           +0.096 ns           0
clock latency              4.70 ns             4.69 ns             5.1 ns
clock skew                 0.653 ns            0.618 ns            0.8 ns
port skew                  0.55 ns             0.53 ns
cell area                  0.784 mm2           0.787 mm2
power                      199.1 mW            199.8 mW            none
bench latency figure       59 cycles           62 cycles           100 cycles
lines, branches            99.6%, 98.9%        99.6%, 98.9%        90%
mutants, all, control      26, 18              26, 18              of 30 and 20; 85% and 70%
=========================  ==================  ==================  ==========================

Static drop of each supply, from the ``ir`` items (each net fed at its TopMetal2 pins):

=======  ====================  ==================================  =======
net      drop                  worst place                         limit
=======  ====================  ==================================  =======
VDD      0.0725% (0.87 mV)     ``u_phy`` (1488.12, 239.4)          2%
VSS      0.0838% (1.01 mV)     ``_26578_`` (1741.33, 619.672)      2%
AVDD     0.2196% (2.63 mV)     ``u_phy`` (1507.12, 9)              2%
AVSS     0.2524% (3.03 mV)     ``u_phy`` (1507.12, 25)             2%
=======  ====================  ==================================  =======

The partition's own drop on run 40 is 0.119% on VDD and 0.106% on VSS, so VDD drops 0.19% across both levels against
the specification's 3%.

AVDD and AVSS in LVS
~~~~~~~~~~~~~~~~~~~~

LVS compared 75,507 instances, 36,825 nets and 148 ports of the top. In the top's extraction from the same run
(``build/signoff/kdbf/lvs/kdbf.ext``) the PHY is instance ``i75113``, placed at x = 263424 units (1,317.12 um, its
place in the DEF). Its AVDD pin is merged with the four AVDD pins of the south edge (``probe0x`` to ``probe2x`` and
``label149x``, at x = 1,336.74 to 1,620.24 um, each 5 um left of a pin centre of the DEF), and its AVSS pin with the
four AVSS pins, and with nothing else:

.. code-block:: text

   9550:use master57x i75113 1 0 263424 0 1 0
   75514:port "label149x" 285 324048 0 326048 2000 m7
   75517:port "probe0x" 250 267348 0 269348 2000 m7
   75518:port "probe7x" 292 333498 0 335498 2000 m7
   75521:port "probe4x" 252 276798 0 278798 2000 m7
   287302:merge "i75113/AVDD" "label149x" 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
   287303:merge "label149x" "probe2x"
   287304:merge "probe2x" "probe1x"
   287305:merge "probe1x" "probe0x"
   396376:merge "i75113/AVSS" "probe7x" 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
   396377:merge "probe7x" "probe6x"
   396378:merge "probe6x" "probe5x"
   396379:merge "probe5x" "probe4x"

``make check-supplies`` joins every merge of the extraction into nets, finds each supply's pins among the ports by
position, and lists what each net joins:

.. code-block:: text

   AVDD: 4 of 4 pin shapes are ports, on 1 extracted net, joined to AVDD of 1
   PASS AVDD: only the AVDD pin of u_phy
   AVSS: 4 of 4 pin shapes are ports, on 1 extracted net, joined to AVSS of 1
   PASS AVSS: only the AVSS pin of u_phy
   VDD: 92 of 106 pin shapes are ports, on 1 extracted net, joined to VDD of 75507
   VSS: 94 of 110 pin shapes are ports, on 1 extracted net, joined to VSS of 75507, sub! of 5
   supply nets: PASS

Route 9
-------

``signoff run signoff/kdbf.toml -j 8 --record`` ran on the top's route 9 (``runs/kdbf-route.rst``), a die of 3,012
by 2,264.3 um with the partition's run 39, whose own whole run passed on the same GDS and RTL
(``runs/kdbf_part-signoff.rst``). The RTL, bench and configuration were those of e6a20e9. It gave SIGNOFF PASS with
30 checks passed, in 24 minutes, with the kit's extra DRC rules left out (``[decks] extra_rules = false``):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 425 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  ir           4 of 4 items passed, 1135 s
   PASS  lvs          11 of 11 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1442 s
   PASS  rtl          7 of 7 items passed, 1454 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS kdbf: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ==================  ==================
figure                         route 4 (9b319b3)   route 9
=============================  ==================  ==================
verdict                        28 passed, 2 fail   SIGNOFF PASS
die                            3,162 x 2,204.5 um  3,012 x 2,264.3 um
setup slack (ns)               +0.625              +0.747
hold slack (ns)                +0.098              +0.076
clock latency, skew (ns)       4.590, 0.598        4.701, 0.653
port skew (ns)                 0.488               0.550
static IR drop                 0.25% (3.0 mV)      0.25% (3.0 mV)
power (mW)                     193.4               199.1
DRC markers, LVS               0, passed           0, passed
lines, branches                                    99.6%, 98.9%
mutants, all and control                           86.7%, 90%
=============================  ==================  ==================

The latency and skew are the sign-off's own figures, on its extraction. The project's clock report on the flow's
extraction gives every core-clock sink within 4.49 to 4.71 ns without derates (``runs/kdbf-flat-timing.rst``).

Between route 4 and route 9 one whole run did not count. On route 6 the top's GDS had not been rebuilt after the
layout, so DRC and LVS compared the new database with the old GDS and failed on 522,696 missing shapes. All 28
other checks passed, and LVS passed on the rebuilt GDS alone (``--only lvs``). The gate simulation failure of route 4
was first mended for the sequencer's assertions alone, and a rerun of that check then stopped on the output FIFO's
assertion for the same reason; both are qualified by the port reset now (``doc/plan.rst``, RTL freeze).

Route 4
-------

The runs below were made on the die of 3,162 by 2,204.5 um. Both failures that they left are mended.

The whole sign-off ran three times on the routed top of ``runs/kdbf-route.rst``, each time with
``signoff run signoff/kdbf.toml -j 8`` and the kit's extra DRC rules left out (``[decks] extra_rules = false``).
The last run took 25 minutes and was recorded with ``--record`` into ``runs/signoff.csv``. The partition in all
three is its routed layout of 1,330 by 1,060 um, with the sign-off run that passed on that same GDS. The early run on
the placed DEF (``--early build/kdbf/3_place.def``) gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passed.

First run
~~~~~~~~~

On the layout of the third route, five checks failed and DRC was stopped once LVS had shown the GDS to be wrong:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 246 s
         fail nets: 1 nets break an antenna rule: net871 on Metal4 at u_part3/scan_in[1] (ratio 301.33, at most 200.00)
   FAIL  parasitics   0 of 3 items passed, 346 s
         fail slow_1p08V_125C: 8 of 35919 loaded nets have no or partial parasitics (unrouted or open?): phy_rx_n[0], ...
   FAIL  lvs          1 of 3 items passed, 416 s
         fail gds/cells: 4 cells differ between the GDS and the database: u_part1 (kdbf_part) is not at (2497.00, 1674.50)

The GDS merge had given the partition's and the PHY's LEF by relative paths, which the reader takes from the DEF's
folder. It missed them and mirrored the eastern partitions about an empty outline, 1,330 um west of their place. The
merge now gets full paths. The antenna and parasitics faults were mended in the flow, as the routing record says
(a diode at every partition input, the link pads one pin step beside the PHY's pins).

The second run passed DRC, LVS, antenna and parasitics on the link pads, but every check that reads the routed
netlist stopped, because the buffer that feeds the word-clock mux in test had the same name as its net:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 17 s
         error run: yosys exited with 1: .../layout/final.v:171713: ERROR: Cannot add cell `\u_wclk_mux.u_cell_tap'
         because a signal with the same name was already created

Last run
~~~~~~~~

.. code-block:: text

   PASS  slack        45 of 45 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 461 s
   PASS  ir           4 of 4 items passed, 1072 s
   PASS  lvs          11 of 11 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL kdbf (not signed off): 28 passed; failed: gatesim, crossings; not applicable: frozen, rebuilt, faults, record

=============================  =================  ================  ================
figure                         first run          second run        last run
=============================  =================  ================  ================
checks passed                  22 (DRC stopped)   22                28
setup slack (ns)               passed             passed            +0.625 (func, slow)
hold slack (ns)                passed             passed            +0.098 (fast)
clock latency, skew (ns)       passed             passed            4.590, 0.598
port skew (ns)                                                      0.488
antenna nets                   1                  0                 0
nets without parasitics        8                  1                 0
LVS                            cells misplaced    passed            passed
DRC markers                    not run            0                 0
static IR drop                 passed                               0.25% (3.0 mV)
power (mW)                                                          193.4
=============================  =================  ================  ================

The die is 6.97 mm2, with 788,614 um2 of cells at the top and 118,849 cells over both levels.

Open on route 4
~~~~~~~~~~~~~~~

``gatesim`` fails all 24 runs, on the synthesized and the routed netlist alike, at the first clock edge:

.. code-block:: text

   [4000] %Error: kdbf_pc_seq.sv:314: Assertion failed in kdbf_tb.dut.u_u_part1.u_seq: 'assert' failed.

The assertion (a line opens only in a free half) is qualified by the partition's ``rst_n``, which at the top is the
core reset synchronizer's output. From a random start that output most likely reads high until the first edge has
cleared the synchronizer. The partition's own gate runs pass, since its bench drives ``rst_n`` directly. The RTL is
not changed here.

``crossings`` fails on the word-clock chain's last flip-flop, a lane FIFO entry that drives ``scan_out[27]``:

.. code-block:: text

   fail qualified/g_lane*.u_lane_rx.g_entry*.value: scan_out[27] takes g_lane[*].u_lane_rx.g_entry[*].value with
   no select, enable or clock gate that follows from a listed synchroniser out of wclk

Any word-clock flip-flop at the end of that chain makes such a crossing into the port, so the port needs a crossing
entry of its own. The crossing list was left as it is.

The project's own checks on the routed DEF: ``make check-floorplan-kdbf`` passed 111 rules with none failed and one
open (the aspect of 1.43, listed in ``signoff/pending``), and ``make check-scan-kdbf`` shifted through all 28 chains
(810 shifts). Flat timing across the levels and the kit's extra DRC rules were not run here.
