ECO plan: PULSE short-gate check
================================

This is the record of release 1.1's functional ECO. Release 1.2 synthesizes the change into fresh layouts of both
levels, so the patch and the ECO stage named below now stand only in release 1.1's commit 020b8fc, from which
``make release-1.1`` rebuilds its layouts. A fix on release 1.2 takes its cells from the spare clusters
(``doc/plan.rst``, Spare cells) listed in the hand-off's spare maps, ``kdbf_spares.txt`` and ``kdbf_part_spares.txt``.

Release 1.1 rejects a PULSE whose short-gate count S (payload bits 9:0) is over 512, as it already rejects one whose
gate count N is 0 or over 512 (``doc/plan.rst``, Descriptors). In the RTL the change is one more term of the
decoder's registered parameter check, ``word_gates_ok`` in ``rtl/kdbf_desc_dec.sv``:

.. code-block:: systemverilog

   word_gates_ok <= (head_word[25:16] != 10'd0) & (head_word[25:16] <= 10'd512) & (head_word[9:0] <= 10'd512);

``eco/pulse_short_check.patch`` holds the change. The flow lays out the decoder of release 1.0.1, which is the patch
reversed on a copy, so the routed top of release 1.0.1 rebuilds from committed files. The ECO stage
(``flow/kdbf/eco.tcl``) then adds the term to that routed database. The partition is not touched.

Logic
-----

S is over 512 exactly when bit 9 is set together with any of bits 8:0, so the new term is
``!(head_word[9] & |head_word[8:0])``. The ECO keeps the register's existing cone (the N check) and puts an AND gate
between that cone's output and the register's D pin. The register keeps its name, cell, place, clock, reset and scan
connections.

===========================  ==============  ===========================================  ============================
instance                     cell            inputs                                       output net
===========================  ==============  ===========================================  ============================
``u_dec.pulse_short_nor0``   sg13g2_nor3_1   ``u_dec.head_word[0]``, ``[1]``, ``[2]``     ``u_dec.pulse_short_zero0``
``u_dec.pulse_short_nor1``   sg13g2_nor3_1   ``u_dec.head_word[3]``, ``[4]``, ``[5]``     ``u_dec.pulse_short_zero1``
``u_dec.pulse_short_nor2``   sg13g2_nor3_1   ``u_dec.head_word[6]``, ``[7]``, ``[8]``     ``u_dec.pulse_short_zero2``
``u_dec.pulse_short_nand3``  sg13g2_nand3_1  the three ``zero`` nets                      ``u_dec.pulse_short_any``
``u_dec.pulse_short_nand2``  sg13g2_nand2_1  ``u_dec.head_word[9]``, ``pulse_short_any``  ``u_dec.pulse_short_ok``
``u_dec.pulse_short_and2``   sg13g2_and2_1   the N check's net, ``pulse_short_ok``        ``u_dec.word_gates_ok_next``
===========================  ==============  ===========================================  ============================

Placement
---------

Every new cell goes into free sites beside the cells that it joins, and no cell of the routed database is moved or
removed. The ``nor`` cells, ``nand3`` and ``nand2`` are placed beside the parity gates that already read ``head_word[9:0]``,
next to the ``word`` register, and ``and2`` beside the gate that drives the N check's net. Free sites hold fill cells
there: the stage removes only the fill cells under each new cell and refills what they leave over.

Nets
----

====================================  ===========================================================
net                                   change
====================================  ===========================================================
``u_dec.head_word[0]`` to ``[9]``     one more load each (a ``nor`` cell, or ``nand2`` for bit 9)
the N check's net (``_20487_``)       drives ``and2`` in place of the register's D pin
``u_dec.pulse_short_zero0`` to ``2``  new
``u_dec.pulse_short_any``             new
``u_dec.pulse_short_ok``              new
``u_dec.word_gates_ok_next``          new, ``and2`` to the register's D pin
====================================  ===========================================================

The wires of the eleven changed nets are removed, and the router routes them and the six new nets again in
incremental mode. No other net is meant to change.

Expected figures
----------------

=============================  =====================================================================================
figure                         expected
=============================  =====================================================================================
cells added                    the 6 logic cells; fill cells only where removed fill is left over, at most 3 on
                               either side of a new cell
cells removed                  only the fill cells under the new cells
cells moved                    0
nets rerouted                  17: the 11 changed nets and the 6 new ones
ports, pins, outline           unchanged, as are the clock tree and every other cell's place
router and antenna violations  0
equivalence                    the final netlist equal to the synthesized 1.1 RTL; against the synthesized netlist
                               of release 1.0.1, only the next state of ``u_dec.word_gates_ok`` differs
scan                           the 28 chains of the top shift as before
timing                         every touched path keeps positive setup and hold slack at both corners, and the
                               top's worst slacks stay those of release 1.0.1
=============================  =====================================================================================

The sign-off's frozen figures leave fill out, so its ``cells_added`` counts the 6 logic cells alone.

The stage writes the cells that it added and removed and the nets that it changed. ``flow/kdbf/eco_compare.py``
compares the ECO's final DEF with the start's and fails on any difference that this list does not hold:

.. code-block:: text

   cell  u_dec.pulse_short_nor0   sg13g2_nor3_1
   cell  u_dec.pulse_short_nor1   sg13g2_nor3_1
   cell  u_dec.pulse_short_nor2   sg13g2_nor3_1
   cell  u_dec.pulse_short_nand3  sg13g2_nand3_1
   cell  u_dec.pulse_short_nand2  sg13g2_nand2_1
   cell  u_dec.pulse_short_and2   sg13g2_and2_1
   fill  at most 36
   net   u_dec.head_word[0]  changed
   net   u_dec.head_word[1]  changed
   net   u_dec.head_word[2]  changed
   net   u_dec.head_word[3]  changed
   net   u_dec.head_word[4]  changed
   net   u_dec.head_word[5]  changed
   net   u_dec.head_word[6]  changed
   net   u_dec.head_word[7]  changed
   net   u_dec.head_word[8]  changed
   net   u_dec.head_word[9]  changed
   net   _20487_  changed
   net   u_dec.pulse_short_zero0  new
   net   u_dec.pulse_short_zero1  new
   net   u_dec.pulse_short_zero2  new
   net   u_dec.pulse_short_any  new
   net   u_dec.pulse_short_ok  new
   net   u_dec.word_gates_ok_next  new

Scan shift and capture pass through the register's scan mux as before: its SCD and SCE pins keep their nets, and the
new gates sit only on the functional D path. In shift mode the D path is not selected, and in capture mode it
carries the 1.1 function, which the rtl and equiv checks compare.
