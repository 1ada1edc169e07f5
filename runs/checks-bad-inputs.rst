Project checks: bad inputs for the chain length, sinks, macros and views rules
==============================================================================

Three rules of the project's own checks had passed on every layout without ever being seen to fail: the scan rule
that a chain holds at most 1,000 flops, and the clock report's sinks and macros rules. Each was fed a bad input, and
each failed with its own FAIL line and a nonzero exit status. The clock inputs were derived from the final netlists in
the build folder, whose check figures are those of the top's route 9 on the partition's run 39
(``runs/kdbf-flat-timing.rst``).

Chain length
------------

``tests/cases/scan_long.v`` is the scan sample with a chain 0 of 1,001 flops. A thousand of them sit in blocks of ten
flops nested three deep, so the file stays short, and one more flop follows the blocks. The trace fails on the
length alone:

.. code-block:: text

   $ make check-scan-sample SCAN_SAMPLE=tests/cases/scan_long.v
   PASS chain count: 2, 2 expected
   PASS chain 0 ends: scan_in[0] to scan_out[0]
   FAIL chain 0 length: 1001 flops of at most 1000
   PASS chain 0 last flop: u_tail.word$_DFF_P_
   PASS chain 1 ends: scan_in[1] to scan_out[1]
   PASS chain 1 length: 3 flops of at most 1000
   PASS chain 1 last flop: u_dec.state[0]$_DFF_P_
   make: *** [checks/checks.mk:96: check-scan-sample] Error 1

A copy without the last flop, which was not kept, traced 1,000 flops on chain 0 and passed every rule. The shift
simulation runs only after the trace passes, so it did not run on either netlist. The floorplan check judges its
chains with the same function and was not fed the long chain.

Sinks and macros
----------------

``tests/cases/clock_faults.py`` writes three pairs of faulty netlists from both levels' final netlists. It finds each
instance by name and fails when an edit does not apply:

=================  ==============================================================================================
input              change
=================  ==============================================================================================
``sram_open``      in the partition, ``A_CLK`` of the coefficient SRAM ``u_coef.u_c.u_macro`` is tied low
``phy_open``       at the top, ``CCLK`` of ``u_phy`` is tied low
``clock_out``      the partition gets an output ``clk_copy`` tied to its ``clk`` input, and at the top the register
                   ``u_interp.g_active[0].value[35]$_DFF_PP0_`` is clocked from ``u_part0/clk_copy``
=================  ==============================================================================================

.. code-block:: text

   python3 tests/cases/clock_faults.py build/kdbf/6_final.v build/kdbf_part/6_final.v build/flat/bad/clock
   make check-clock FLAT_PART_NETLIST=build/flat/bad/clock/sram_open_part.v FLAT_DIR=build/flat/bad/sram_open
   make check-clock FLAT_TOP_NETLIST=build/flat/bad/clock/phy_open_top.v FLAT_DIR=build/flat/bad/phy_open
   make check-clock FLAT_TOP_NETLIST=build/flat/bad/clock/clock_out_top.v \
     FLAT_PART_NETLIST=build/flat/bad/clock/clock_out_part.v FLAT_DIR=build/flat/bad/clock_out

Each session ended with exit status 1 and make with status 2. The failing lines were:

.. code-block:: text

   sram_open  FAIL macros: 16 of 20 SRAM clock pins and 1 PHY clock pin reached
   phy_open   FAIL macros: 20 of 20 SRAM clock pins and 0 PHY clock pin reached
   clock_out  FAIL sinks: 6619 top flop, 8984 partition flop, 20 SRAM, 1 PHY, 1 registers of clk not reached

In ``clock_out`` the file ``missing.txt`` holds ``u_interp.g_active[0].value[35]$_DFF_PP0_/CLK``. The walk follows
``clk`` into a partition through its input pins, but never out through an output, while the timer does, so that
register is timed on ``clk`` and is not a sink. Every other rule passed on the three inputs, with the figures of the
real layouts (latest 4.943 ns, spread 0.362 ns, no sink outside the window). The partition netlist serves all four
instances, so ``sram_open`` removes four SRAMs.

The SPEF still names each moved pin on its old net, and the timer warns about it (STA-1647 and STA-1654). The
parasitics rule passed on all three inputs. In ``clock_out`` that is a gap of its own, because the register's clock
pin is now a load of the net into ``u_part0``, and neither SPEF holds a wire to it on that net. The rule does not see a load that a
net reaches through a partition's output pin.

A first attempt at the sinks rule gave ``clk`` a second source on ``u_phy/WCLK`` in a copy of
``constraints/kdbf.func.sdc`` (with ``-add`` on ``wclk``). The timer then carried ``clk`` to the word-clock flops,
but the walk reached them as well, through the PHY, whose output now carried ``clk``. The sinks rule passed with
7,302 top flops in place of 6,620, the macros rule failed with ``0 PHY clock pin reached``, because the PHY had
become a tree cell, and the spread failed at 3.858 ns. That input was not kept.

Results
-------

=====================  ==================================  ===================================================
rule                   real layouts                        bad input
=====================  ==================================  ===================================================
chain length           PASS, longest chain 682 flops       ``scan_long.v``: FAIL, 1,001 flops
sinks                  PASS, 15,625 sinks, 0 not reached   ``clock_out``: FAIL, 1 register not reached
macros, SRAM           PASS, 20 of 20                      ``sram_open``: FAIL, 16 of 20
macros, PHY            PASS, 1 PHY clock pin               ``phy_open``: FAIL, 0 PHY clock pins
=====================  ==================================  ===================================================

After the bad inputs, ``make -k checks check-scan-sample`` ran on the real layouts and exited with status 0 in
1 min 21 s, with 344 PASS lines and no FAIL or OPEN line. No check script was changed.

Views against flat timing, one arc class written the other way
--------------------------------------------------------------

The comparison of the block's Liberty views with flat timing (``make handoff-views``, ``checks/view_compare.py``)
holds each arc class at each corner to the derate convention of ``doc/integration.rst`` (Timing views and derates):
check arcs hold the block's derates, clock-to-output arcs do not, and the reader derates cell delays only. It was fed
copies of the views of route 18 whose clock-to-output arcs hold the late derate as well, every ``cell_rise`` and
``cell_fall`` value of each ``rising_edge`` arc multiplied by 1.05 and every other arc left as it was:

.. code-block:: text

   $ python3 tests/cases/view_arc_class.py build/kdbf build/flat/bad/view
   view_arc_class: kdbf_fast.lib: 1960 clock-to-output table lines times 1.05
   view_arc_class: kdbf_slow.lib: 1680 clock-to-output table lines times 1.05
   view_arc_class: kdbf_typ.lib: 1786 clock-to-output table lines times 1.05
   $ make handoff-views VIEW_LIB_DIR=build/flat/bad/view VIEW_WORK=build/flat/bad/view_work \
       VIEW_REPORT=build/flat/bad/views_against_flat.txt
   corner  arc class              figures most above most below  verdict
   slow    setup                        3      0.000      0.000  PASS
   slow    hold                         3      0.000      0.000  PASS
   slow    clock_to_output_late         4      0.000      0.415  FAIL
   slow    clock_to_output_early        4      0.349      0.000  FAIL
   typ     setup                        3      0.000      0.000  PASS
   typ     hold                         3      0.000      0.000  PASS
   typ     clock_to_output_late         4      0.000      0.251  FAIL
   typ     clock_to_output_early        4      0.212      0.000  FAIL
   fast    setup                        3      0.000      0.001  PASS
   fast    hold                         3      0.000      0.000  PASS
   fast    clock_to_output_late         4      0.000      0.160  FAIL
   fast    clock_to_output_early        4      0.136      0.000  FAIL

   FAIL views: 6 of 12 arc classes and corners within the limits, over 42 figures at most 0.349 ns above flat
   (limit 0.010) and 0.415 ns below (limit 0.025)
   make: *** [Makefile:92: handoff-views] Error 1

The changed class fails at every corner, early and late, and the classes left as they were pass with the figures of
the real views. A view written so would have read the outputs' hold 0.349 ns better than the layout at the slow
corner. On the real views of route 18 the same command passed all 12 classes, at most 0.014 ns below flat
(``clock_to_output_late``, slow) and never above it.

The ECO against its plan and its start
--------------------------------------

The two scripts of this section, ``flow/kdbf/eco_compare.py`` and ``checks/eco_points.py``, belong to release 1.1's
ECO and stand in its commit 020b8fc, from which ``make release-1.1`` rebuilds that release.

``flow/kdbf/eco_compare.py`` holds the ECO's DEF to the list of ``eco/plan.rst``. The first ECO run
(``runs/kdbf-eco.rst``) gave it a layout that moved a net outside the plan and wrote the supplies as signal nets:

.. code-block:: text

   cells added      12 (6 logic, 6 fill)
   cells removed    9
   cells moved      0
   cells resized    0
   nets added       8
   nets reconnected 11
   nets rerouted    12 of the start's nets, 8 new
   FAIL net VDD added but not planned
   FAIL net VSS added but not planned
   FAIL net u_dec.head_word[18] rerouted but not planned
   FAIL the ECO differs from its plan

Given the start's DEF in place of the ECO's, it fails on each of the six planned cells and seventeen planned nets.

``checks/eco_points.py`` holds the differences between the ECO's netlist and the synthesized netlist of release
1.0.1 to the parameter check's register. Given another register on the reports of the ECO's run 3:

.. code-block:: text

   $ python3 checks/eco_points.py build/equiv/kdbf_eco_difference --register 'u_dec.word_pulse$_DFF_P_' --out ...
   FAIL the proof's differences are ['u_dec.word_gates_ok$_DFF_P_:data'], not ['u_dec.word_pulse$_DFF_P_:data']
   FAIL the sweep's differing points are ['u_dec.word_gates_ok$_DFF_P_:data'], not ['u_dec.word_pulse$_DFF_P_:data']
   FAIL the ECO changes more than its register

Spare cells
-----------

The floorplan check holds each level's spare clusters (``checks/spares.py``). ``tests/cases/spare_faults.py`` writes
five faulty copies of the partition's final DEF of release 1.2 (d6a6ab1f69d9), each with one fault planted in the
first cluster, and fails if a fault does not apply:

=====================  ===========================================================================================
input                  change
=====================  ===========================================================================================
``tied_logic``         input A of ``spare_c00_xor2_1_0`` taken off its tie net and put on ``scan_out[0]``
``output_used``        output Y of ``spare_c00_inv_1_0`` joins ``scan_out[1]``
``moved``              ``spare_c00_nand2_1_0`` two sites east of where the spare stage placed it
``cluster_removed``    every cell of ``spare_c00`` taken out
``chained``            the first flop of chain 0 renamed ``spare_c99_chain_0``
=====================  ===========================================================================================

.. code-block:: text

   python3 tests/cases/spare_faults.py build/kdbf_part/6_final.def build/kdbf_part/scan_chains.txt build/floorplan_bad/spares
   make check-floorplan-kdbf_part CHECK_DEF_kdbf_part=build/floorplan_bad/spares/NAME.def

Each run ended with make's status 2. The failing lines were:

.. code-block:: text

   tied_logic       FAIL spares tied: ...; 1 faults: spare_c00_xor2_1_0/A on scan_out[0], not at a sg13g2_tielo of spare_c00
   output_used      FAIL spares tied: ...; 1 faults: spare_c00_inv_1_0/Y drives scan_out[1]
   moved            FAIL spares held: 914 of 915 spare and tie cells where the spare stage placed them; moved or new:
                    spare_c00_nand2_1_0
   cluster_removed  FAIL spares where planned: 61 planned clusters, each centre within 40 um of its place; spare_c00 missing
                    FAIL spare reach: every standard cell within 172.6 um of a cluster's centre (farthest
                    clkbuf_leaf_67_clk), at most 100 um
   chained          FAIL chain 0 against the chain report: 562 traced, 562 planned, order or members differ
                    FAIL spare contents: 61 of 62 clusters hold 11 cells (...) and their tie cells; not spare_c99
                    FAIL spares tied: ...; 6 faults: spare_c99_chain_0/Q drives g_lane[3].u_lane.tap_difference_q[12]; ...
                    FAIL spares out of the chains: 1 spare flip-flops in the 4 chains (spare_c99_chain_0)
                    FAIL spares where planned: 61 planned clusters, ...; unplanned spare_c99
                    FAIL spares held: 915 of 916 spare and tie cells where the spare stage placed them; moved or new:
                    spare_c99_chain_0

The rules for spares that a fix has taken were run on the final DEF with ``SPARE_USED`` set on make's command line.
With ``SPARE_USED=spare_c00_sdfrbp_1_0`` the check fails, since that flip-flop stands in no chain:

.. code-block:: text

   FAIL used spares in the chains: 0 of 1 used spare flip-flops in a chain; not spare_c00_sdfrbp_1_0

With ``SPARE_USED=spare_c00_xor2_1_0`` it passes on the final DEF and on ``tied_logic``, whose xor2 input then counts
as used. The same faults were not planted at the top, whose spares the same function judges.

Abstracts against release 1.1
-----------------------------

``scripts/lef_compare.py`` reports each rule as SAME or DIFF and fails only on an input it cannot read, since
obstructions and antenna values may differ. Given a copy of the partition's 1.2 LEF with its first two pins swapped
and one rectangle of ``bw_data[19]`` moved up by 0.42 um, it reported both:

.. code-block:: text

   DIFF pin order: changed
   DIFF signal pin shapes: 130 of 131 signal pins with equal layers and rectangles (Metal3); changed bw_data[19]
   lef: kdbf_part differs in 2 of 10 rules

Given an empty file in place of the new LEF, it and ``scripts/lib_compare.py`` each stopped with status 1:

.. code-block:: text

   FAIL input: no MACRO kdbf_part with a SIZE in /tmp/empty.lib
   FAIL input: no timing table in /tmp/empty.lib

ECO of release 1.3
------------------

Each of the ECO's own scripts was run once on an input that it must refuse:

=====================================  =====================================================  ==========================
script                                 bad input                                              result
=====================================  =====================================================  ==========================
``flow/kdbf/eco_compare.py``           the 1.2 top's DEF as its own ECO                       ``FAIL the ECO differs from
                                                                                              its plan`` (planned nets
                                                                                              not added or changed)
``flow/common/register_map.py``        a map that names ``spare_c99_sdfrbp_1_0``              exit 1, ``is not one
                                                                                              instance``
``flow/common/hold_register.py``       the same instance                                      exit 1, ``is not one
                                                                                              instance``
``checks/eco_points.py``               the proof's reports with ``--register``                ``FAIL the ECO changes more
                                       ``spare_c00_sdfrbp_1_0``                               than its register``
``flow/kdbf/eco_compare.py``           the patched layout before the route, written after     ``FAIL planned net
                                       a ``read_def -incremental`` of the route's wiring      u_dec.pulse_offer is not
                                       that added none                                        routed`` and 19 more
=====================================  =====================================================  ==========================

The stage refuses a net that the fix loads beyond the level's fanout limit. Run on the first plan's reset branch
(``make -f flow/kdbf/stages.mk ECO=1 ECO_BUILD=build/kdbf_eco_bad ECO_RESET_FROM='u_dec.in_pulse$$_DFFE_PP0P_'
route``), it stopped before the route:

.. code-block:: text

   FAIL eco: net5498 drives 9 loads, over 8

The flat timing check's parasitics rule counts a driver whose net has no load as an open output, as the tie-high cell
of the used flip-flop now is. Given the 1.2 top's SPEF with the ECO's netlist (``make check-flat FLAT_MODES=func
FLAT_CORNERS=slow FLAT_SPEF_slow=../kdbf/6_final_slow.spef``), it still fails on the new nets, which that SPEF lacks
(the line below). The tie-high net, which has no load, counts among the 3,472 open outputs:

.. code-block:: text

   FAIL parasitics: 8 drivers without and 0 with incomplete parasitics, 3472 open outputs, 4 partitions read by path, such as spare_c36_a21oi_2_0/Y, spare_c36_inv_2_0/Y, spare_c36_inv_2_1/Y

SRAM capture clocks (release 1.4)
---------------------------------

From release 1.4 the layout's clock report (``flow/common/clock_report.tcl``) fails when a flip-flop that an SRAM
output reaches is clocked before that SRAM at the slow corner, or when it finds no such flip-flop. On the
partition's final layout f1f184b7a038 every SRAM's capture flops come 0.05 to 0.21 ns after it, and the report
passes. ``tests/cases/early_capture.tcl`` moves ``u_ct.captured_a0[0]`` onto the net ahead of its SRAM's leaf
buffer and runs the report again, which stops (``make kdbf_part-capture-fault``):

.. code-block:: text

   early capture: u_ct.captured_a0\[0\]$_DFF_P_ moved onto clknet_4_5__f_clk
   Error: early_capture.tcl, 28 clock report: capture flops clocked before their SRAM, or none found, at u_ct.u_a0.u_macro
   PASS capture fault: the clock report fails the moved flop

The target passes only when the report stops with that message, so a layout change that leaves the report
passing, or stops it for another reason, fails it.
