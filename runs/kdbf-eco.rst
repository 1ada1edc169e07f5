Release 1.1: the PULSE short-gate check as an ECO on route 18
==============================================================

Release 1.1 rejects a PULSE whose short-gate count S is over 512 (``doc/plan.rst``, Descriptors). The RTL change is
one term of ``word_gates_ok`` in ``kdbf_desc_dec`` (commit 61ae7c0, recorded under RTL freeze in ``doc/plan.rst``).
It is taken into the released top, route 18, as a functional ECO, because that layout is the one an SoC has already
integrated. The partition is not touched.

Base
----

The flow builds the 1.0.1 decoder from ``eco/pulse_short_check.patch``, reversed on a copy in
``build/kdbf/base_rtl``. Synthesis of that copy wrote a netlist equal byte for byte to route 18's ``1_synth.v``, so
no later stage of the flow ran again and ``build/kdbf/6_final.odb`` kept its digest 081d58b8ab34. A clean build from
a fresh clone repeats this (``runs/release-1.1.rst``).

ECO stage
---------

``flow/kdbf/eco.tcl`` reads the base's final database and makes these steps, with the plan of ``eco/plan.rst``:

1. times the touched paths on the start's extracted wires;
2. adds the six cells of the new term (three nor3, a nand3, a nand2 and an and2) and their six nets, and moves the
   register's D pin from the N check's net to the and2;
3. places each cell in the site-aligned slot of fill cells nearest the gates that it joins, removes only the fill
   under it and refills what is left over;
4. removes the wires of the eleven changed nets, routes them and the six new nets incrementally, with every other
   net held, and checks antennas;
5. extracts and times the touched paths again.

The final stage, GDS merge and abstract then run on the result in ``build/kdbf_eco`` as they do in the flow.

Three runs were needed:

=====  ==================================================================  ===========================================
run    found                                                               fix
=====  ==================================================================  ===========================================
1      The new cells' supply pins joined VDD and VSS as plain              Supply pins are connected as special, as
       connections, so the DEF listed both supplies among the signal       the grid's own are.
       nets. The router moved ``u_dec.head_word[18]``, a net outside the
       plan: its Metal2 wire ran at x = 1,260.96 um over three of the
       slots, and the new pins had no other way in. Holding the other
       nets (dont_touch) did not stop that.
2      ``eco_compare.py`` passed, but the sign-off's frozen check could    The slot search skips slots under Metal2
       not read the netlist: each new cell had the name of its output      or a Metal1-to-Metal3 via of a held net,
       net, which the netlist reader refuses.                              and the cells are named after their gate
                                                                           (``pulse_short_nor0`` and so on).
3      Holds to the plan.                                                  none
=====  ==================================================================  ===========================================

Run 3 against its plan (``flow/kdbf/eco_compare.py``, base DEF d3104127237d):

.. code-block:: text

   cells added      16 (6 logic, 10 fill)
   cells removed    6
   cells moved      0
   cells resized    0
   nets added       6
   nets reconnected 11
   nets rerouted    11 of the start's nets, 6 new
   PASS the ECO holds to its plan

The sign-off's frozen check (``--only frozen``) on the same layout passed 6 of 6 items with cells added 6, removed 0,
resized 0, moved 0 and nets rerouted 17, since it leaves fill out. The router ended with 0 violations and the antenna
check with 0.

=======================  ==============  ================  ========================
cell                     master          place (um)        fill removed under it
=======================  ==============  ================  ========================
u_dec.pulse_short_nor0   sg13g2_nor3_1   1,263.84, 408.24  FILLER_108_2633 (fill_8)
u_dec.pulse_short_nor1   sg13g2_nor3_1   1,257.60, 408.24  FILLER_108_2617 (fill_8)
u_dec.pulse_short_nor2   sg13g2_nor3_1   1,257.60, 393.12  FILLER_104_2617 (fill_8)
u_dec.pulse_short_nand3  sg13g2_nand3_1  1,257.60, 404.46  FILLER_107_2617 (fill_8)
u_dec.pulse_short_nand2  sg13g2_nand2_1  1,264.80, 404.46  FILLER_107_2635 (fill_4)
u_dec.pulse_short_and2   sg13g2_and2_1   1,283.52, 464.94  FILLER_123_2672 (fill_8)
=======================  ==============  ================  ========================

Touched paths
-------------

Worst slack through each touched net, on the start's wires and on the ECO's, from the stage's own extraction
(``reports/5_route/slack_before.txt`` and ``slack_after.txt``). The ``head_word`` columns give the worst of the ten
bits; their setup ends at ``word_header``, their hold at the ``word`` register.

================================  ===========  ===========  ===========  ===========
path                              slow setup   fast hold    slow setup   fast hold
                                  before (ns)  before (ns)  after (ns)   after (ns)
================================  ===========  ===========  ===========  ===========
into ``u_dec.word_gates_ok`` D    4.328        0.409        4.445        0.395
through ``u_dec.head_word[9:0]``  3.946        0.242        3.994        0.255
through the six new nets          none         none         5.480        0.395
================================  ===========  ===========  ===========  ===========

Against release 1.0.1
---------------------

The equivalence checker compared the ECO's netlist with the synthesized netlist of release 1.0.1, register by
register from any state (``make -f flow/kdbf/stages.mk ECO=1 eco_difference``). The proof found one difference, and a
sweep of every compare point found no other, none undecided:

.. code-block:: text

   proof         NOT-EQUIVALENT (exit 1), 22822 of 22822 compare points
   sweep         INCONCLUSIVE (exit 2), 1 differ, 0 undecided, 0 open, 0 unmatched
   differs       u_dec.word_gates_ok$_DFF_P_:data: start 1, ECO 0 with u_dec.head_word[20]$_DFF_P_=1,
                 u_dec.head_word[25]$_DFF_P_=0, u_dec.head_word[8]$_DFF_P_=1, u_dec.head_word[9]$_DFF_P_=1
   PASS only the next state of u_dec.word_gates_ok$_DFF_P_ differs

The witness is a payload with bits 8 and 9 of S set (S of 768 or more) and an N in range, which 1.0.1 accepts and
1.1 rejects. Given another
register, ``checks/eco_points.py`` fails on the same reports (``runs/checks-bad-inputs.rst``).

Own checks on the ECO layout
----------------------------

``make checks`` passed on ``build/kdbf_eco`` with the partition's run 41, and ``make check-flat check-clock
CELL_LIB_REVISION=kit`` on the kit's later cell Liberty:

===========================  ===============  ===============  ===============  ===============
figure                       route 18, 0.1.3  1.1, 0.1.3       route 18, 0.1.4  1.1, 0.1.4
===========================  ===============  ===============  ===============  ===============
func slow setup              +0.286 ns        +0.286 ns        +0.052 ns        +0.052 ns
func fast hold               +0.086 ns        +0.085 ns        +0.069 ns        +0.068 ns
shift slow setup             +1.199 ns        +1.199 ns        +1.131 ns        +1.131 ns
shift fast hold              +0.086 ns        +0.085 ns        +0.064 ns        +0.062 ns
latest sink, derated         5.007 ns         5.007 ns         5.049 ns         5.049 ns
spread                       0.386 ns         0.386 ns         0.421 ns         0.421 ns
===========================  ===============  ===============  ===============  ===============

The other checks gave:

* scan shift through all 28 chains of the top (810 shifts) and the four of the partition, and the floorplan and scan
  targets of both levels;
* the interface report with 0 failures: PHY settings setup +1.103 ns (slow) and hold +0.085 ns (fast), ``LOCK``
  +6.105 ns, ``out_data`` setup +0.465 ns, descriptor inputs hold +0.115 ns (fast), the neighbours' offset covering
  0.434 ns of its 0.50 ns;
* the per-placement budgets, 64 of 64 within 4.0 ns, the largest 3.824 ns (``cq_ready`` into ``u_part3``);
* ``check-eco``: the ECO holds to its plan, and only the parameter check's register differs from release 1.0.1;
* ``make handoff``: the views meet flat timing in all 12 arc classes, at most 0.014 ns below;
* the flow gate of the ECO build (router 0 violations, setup +0.224 ns, hold +0.073 ns) and the equivalence proof of
  its final netlist against the 1.1 RTL (``make gate-kdbf equiv-kdbf``).

The top's whole sign-off on this layout is in ``runs/kdbf-signoff.rst`` (Release 1.1).
