Release 1.3: one BAD_PARAM for a run of rejected PULSEs, as a metal-only ECO
============================================================================

Release 1.3 holds back BAD_PARAM after the first rejected PULSE of a run (:doc:`../doc/plan`, Descriptors). It is
made on the routed top of release 1.2 (final database 35c2720d5252) with spare cells of cluster ``spare_c36`` and
changes on Metal1 to Metal3 and Via1 and Via2 alone, as ``eco/plan.rst`` plans it. The partition is not touched.

Stage
-----

``make kdbf-eco-final`` applies ``eco/bad_param_run.patch`` to a copy of the repository (``make eco-source``),
synthesizes the patched RTL for the proofs, and runs the ECO stage in ``build/kdbf_eco``:

1. ``flow/kdbf/eco.tcl`` reads the 1.2 top, finds the cluster's cells in the spare map of that layout, checks the
   structure of the five nets that the fix reads, times the touched paths, lifts the used pins off their ties, adds
   the eight new nets, stitches the spare flip-flop into chain 25, writes the ECO's chain report and removes the
   wires of the twelve changed nets;
2. ``flow/kdbf/eco_route.tcl`` routes the twenty nets in a session of their own, in which every other net's wires
   within 30 um of their cells are obstructions and the other nets are gone;
3. ``flow/kdbf/eco_finish.tcl`` encodes their wiring from the route's DEF into the patched database, checks
   antennas and times the touched paths again;
4. ``flow/kdbf/eco_compare.py`` holds the result to ``eco/changes.txt``.

The final stage, the GDS merge and the abstract then run on it as in the flow.

Runs
----

=====  ======================================================================  ========================================
run    found                                                                   fix
=====  ======================================================================  ========================================
1      The spares are dont_touch from their placement on (ODB-0370), and so    The stage frees the used spares, the
       are their tie nets and tie cells (ODB-0372).                            nets it rewires and the tie cell for
                                                                               the edit and holds them again after it.
2      With ``-top_routing_layer Metal3`` the router rerouted 8,107 nets that  The router keeps the level's top layer,
       had wire above Metal3, and extraction stopped on 23,384 faults.         and the changed nets get Metal2 and
                                                                               Metal3 through their global routes.
3      The review found that the first plan gated the or4 ``_40400_``, which   The fix gates ``_05283_`` at its two
       sets one code bit, while the queue's push comes from ``_05283_``        loads (``doc/design_review.rst``, E1).
       (``doc/design_review.rst``, E1).
4      The route held every other net by dont_touch, and the router still      The route runs in a session of its own
       moved 11 nets outside the plan, among them ``u_dec.armed`` and          with the other wires as obstructions.
       ``g_lane[3].u_lane_rx.g_entry[5].value[7]``.
5      One short was left at the output pin of ``spare_c36_and2_2_0``: a       The fix uses no and2 (seven cells:
       Metal2 wire of ``g_lane[3].u_lane_rx.g_entry[5].value[7]`` lies on the  an inverter and the a21oi gate the
       only track that reaches the pin.                                        offer, a nor2, an or2 and the second
                                                                               inverter make the keep term).
6      Holds to its plan. The sign-off failed the fanout limit at              The register takes the reset branch of
       ``rebuffer5510`` (9 of 8: ``net5498`` already drove 8 pins), counted    ``u_dec.armed`` (``net7517``, 3 loads),
       the tie cell left without a connection as a removed cell, and its       the stage fails a net that the fix
       frozen table held Metal1 to Metal3 (``layers`` names the layers that    takes over 8 loads, the tie-high net
       are held).                                                              stays on its tie cell, and the frozen
                                                                               table holds Via3 to TopMetal2.
7      Holds to its plan (final database d74db4c5d322), and the whole          The stage encodes the route's wiring
       sign-off passed. But the top's LEF put the four supply pins first:      into the patched database, which keeps
       the stage read the spliced DEF into a new database, which ordered the   its own order of ports and nets.
       ports anew.
8      Holds to its plan (final database 0801f812901e), with the wiring of     none
       run 7 and the LEF of release 1.2 byte for byte.
=====  ======================================================================  ========================================

Run 8 against its plan (``build/kdbf_eco/reports/eco_compare.txt``, start DEF b3ba1f85bded):

.. code-block:: text

   cells added      0
   cells removed    0
   cells moved      0
   cells resized    0
   nets added       8
   nets removed     0
   nets reconnected 12
   nets rerouted    20 (12 of the start's, 8 new, 0 removed)
   layers allowed   Metal1 Metal2 Metal3 Via1 Via2
   PASS the ECO holds to its plan

The route held 37,819 nets as 31,314 obstructions in the region (1,446.5, 552.1) to (1,593.4, 736.9) um and ended
with 0 violations, and the antenna check found 0 net and 0 pin violations. The flow gate on the ECO build passed:
router 0 violations, setup +0.286 ns, hold +0.073 ns at the stage's own extraction.

Touched paths
-------------

Worst slack through each net that the fix reads or adds, at the stage's extraction with the flow's constraints, on
the start's wires and on the ECO's (``reports/5_route/slack_before.txt`` and ``slack_after.txt``). The worst path
through a net can change with its loads, so the endpoints differ between the columns.

==========================  ==========  ==========  ==========  ==========
net                         slow setup  slow setup  fast hold   fast hold
                            before      after       before      after
==========================  ==========  ==========  ==========  ==========
``_20071_``                 4.514       1.496       0.361       0.388
``_05283_``                 2.621       1.632       0.398       0.569
``_00851_``                 2.518       1.496       0.361       0.312
``_04848_``                 1.952       1.771       0.376       0.445
``_20651_``                 3.923       2.978       0.259       0.303
``u_dec.in_phy``            1.796       1.666       0.134       0.218
``net4804`` (scan enable)   1.558       1.383       0.442       0.480
``net7517`` (reset)         2.694       2.576       1.309       1.340
the register's D            none        2.978       none        0.295
the register's Q to SCD     none        6.843       none        0.136
==========================  ==========  ==========  ==========  ==========

The worst new hold path is the register's Q into ``u_dec.free_hold[6]``'s SCD, 0.136 ns, where the 1.2 layout had
0.134 ns from ``u_dec.in_phy`` on the same pin. No delay cell was needed.

Equivalence
-----------

``make equiv-kdbf ECO=1`` proves the ECO's final netlist equal to the patched RTL in two jobs: the RTL against its
synthesis, and that netlist against the layout's register by register. The second job pairs registers by name, so
it applies ``eco/register_map.txt`` to its copy of the layout netlist, where ``spare_c36_sdfrbp_1_0`` then stands as
``u_dec.param_run$_DFFE_PP0P_``; the layout keeps the spare's name.

=====  =====================================================================  ========================================
try    result                                                                 next
=====  =====================================================================  ========================================
1      INCONCLUSIVE (exit 2): unmatched registers, the spare flip-flop        the map
       without partner and 1,448 clock points that the checker could not
       pair
2      NOT-EQUIVALENT (exit 1): ``u_status.g_entry[0..7].value[33]`` data.    the layout job reads library clock
       The or4 still gives BAD_PARAM's code bit while the run holds the       gates as enables
       word back, and the entries' clock gates are closed in exactly those    (``doc/design_review.rst``, E10)
       cycles.
3      EQUIVALENT (exit 0) in both jobs                                       none
=====  =====================================================================  ========================================

``make eco-difference`` compares the ECO's netlist with the synthesized netlist of release 1.2
(``build/equiv/kdbf_eco_difference.txt``):

.. code-block:: text

   held          EQUIVALENT (exit 0), the new register at 0
   sweep         INCONCLUSIVE (exit 2), 0 differ, 0 undecided, 0 open, 58 without partner
   note          296 points rest on registers without partner and were not compared in full
   unmatched     spare_c36_sdfrbp_1_0 (new), 57 unused spare flip-flops
   PASS the ECO differs from its start only through spare_c36_sdfrbp_1_0

With its output held at the reset value the ECO's netlist equals release 1.2's, so every difference comes through
the new register. The sweep cannot compare the points behind a register without partner, and ``checks/eco_points.py``
therefore also requires it to be the only such register besides the unused spares.

Bench
-----

The bench runs from the patched copy. Its ``malformed`` run ends with the runs of rejected PULSEs: runs of 1, 2 and
20, each ending event, runs with and without an armed pulse, a core reset in a run followed at once by a rejected
PULSE, a run inside a link reset and one across a lock loss, and twenty rejected PULSEs while a line's LINE_DONE is
due behind held output. The twelve runs pass on the patched RTL in the simulator and in the sign-off's. The same
timeline alone on the 1.2 decoder fails:

.. code-block:: text

   BENCH ERROR at cycle 9225: REPORT 9000000e counts 14 lost status words
   BENCH ERROR at cycle 9967: status code 1 (case line 143) has sequence bits 11 in its tag, expected 02

Fourteen status words were lost and LINE_DONE of line 02 with them. The sign-off allows twelve bench runs, which
release 1.2 uses, so the runs of rejected PULSEs end the ``malformed`` run rather than standing as a run of their own.
Both fault patches (``eco/faults/run_never_clears.patch``, ``eco/faults/run_ignored.patch``) fail ``malformed``.
