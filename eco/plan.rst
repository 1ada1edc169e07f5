ECO plan: one BAD_PARAM for a run of rejected PULSEs
====================================================

Release 1.3 sends one BAD_PARAM status word for a run of consecutive rejected PULSEs (``doc/plan.rst``, Descriptors).
It is made as a metal-only ECO on the routed top of release 1.2 (final database 35c2720d5252), as it would be once the
SoC's masks are cut: the same cells in the same places, with the fix built from one cluster of spare cells and changes
on metal and via layers alone. The partition is not touched.

RTL
---

``eco/bad_param_run.patch`` adds the register ``param_run`` to ``kdbf_desc_dec`` and holds back ``bad_param`` while it
is set:

.. code-block:: systemverilog

   assign rejected = take & in_pulse & !word_gates_ok;
   assign bad_param = rejected & !param_run;

   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       param_run <= 1'b0;
     end else if (take & in_pulse) begin
       param_run <= !word_gates_ok;
     end else if (take & in_header & !(word_header & word_pulse)) begin
       param_run <= 1'b0;
     end
   end

The same patch carries the model and its tests, and the bench's ``malformed`` case, which now ends with runs of rejected
PULSEs (the bench keeps one run for each descriptor class, and the sign-off allows twelve).
``rtl/`` stays at release 1.2, so that the flow rebuilds the 1.2 layouts unchanged, and ``make eco-source`` applies the
patch to a copy of the repository in ``build/eco/src``.

Logic in the routed netlist
---------------------------

Synthesis flattened the decoder into the status queue, so the fix is made on five nets of the 1.2 netlist. Their names
are those of the frozen database, and the ECO stage checks the structure given here before it uses them.

============  ======================================================  ==================================================
net           driver                                                  function
============  ======================================================  ==================================================
``_20071_``   ``_40399_`` nor3 of ``u_dec.word_gates_ok``,            ``rejected``: a rejected PULSE's payload is taken.
              ``_00487_`` (a status event pending) and ``_00851_``    The pending term is 0 whenever a payload is taken.
``_05283_``   ``_25611_`` a21oi of ``u_dec.word_gates_ok``,           the decoder offers BAD_PARAM or REPLACED to the
              ``u_dec.armed`` and ``_00851_``                         status queue. Its two loads, ``_25640_`` and
                                                                      ``_40344_``, lead to the queue's write pointer,
                                                                      count, lost count and entry clock gates.
``_00851_``   ``_21179_`` nand2b of ``u_dec.in_pulse``                ``!(take & in_pulse)``
``_04848_``   ``_25176_`` or2, the enable of ``u_dec.error_run``      ``!(take & in_header)``
``_20651_``   ``_40979_`` inverter, the D pin of ``u_dec.in_pulse``   ``in_pulse_next``, which is
                                                                      ``word_header & word_pulse`` when a header is
                                                                      taken
============  ======================================================  ==================================================

The or4 ``_40400_``, which also reads ``_20071_``, sets only one bit of the queue entry's code, so it stays as it is.
With ``Q`` the register's output, the two functions become:

* ``pulse_offer = _05283_ & !(rejected & Q)``: an a21oi of ``_20071_``, ``Q`` and the inverted ``_05283_``, which
  takes the place of ``_05283_`` at its two loads;
* ``param_run_next = (take & in_pulse) ? rejected : Q & !(take & in_header & !in_pulse_next)``: a mux2 selected by
  ``_00851_`` between ``_20071_`` and the keep term. The run ends where a nor2 of ``_04848_`` and ``_20651_`` is high,
  an or2 adds ``Q_N``, and an inverter gives the keep term.

Cluster and cells
-----------------

The fix takes cluster ``spare_c36``, centred at (1,508.1, 698.4) um, the nearest of the top's 58 clusters to the
decoder's ``bad_param`` logic: 127 um from the centre of ``_40399_``, ``_21179_``, ``_25176_`` and ``_40400_``, against
147 um for ``spare_c00``. Seven of its eleven cells are used, and ``nand2_2``, ``and2_2``, ``xor2_1`` and ``buf_4``
stay spare on their ties. The cluster's ``and2_2`` is not used, because a Metal2 wire of
``g_lane[3].u_lane_rx.g_entry[5].value[7]`` runs over its output pin on the only track that reaches the pin, and the
route must not move it. The cells keep their names, masters, places and orientations.

===========================  ================  ==========================================  =========================
cell                         role              pins lifted off the ties                    pins left on the ties
===========================  ================  ==========================================  =========================
``spare_c36_sdfrbp_1_0``     ``param_run``     D, SCD, SCE (``lo_net_0``), RESET_B         none
                                               (``hi_net_0``)
``spare_c36_mux2_2_0``       next state        A0 (``lo_net_1``), A1, S (``lo_net_2``)     none
``spare_c36_a21oi_2_0``      queue offer       A1, A2, B1 (``lo_net_2``)                   none
``spare_c36_inv_2_1``        offer inverted    A (``lo_net_0``)                            none
``spare_c36_nor2_2_0``       run end           A (``lo_net_0``), B (``lo_net_1``)          none
``spare_c36_or2_2_0``        run stop          A, B (``lo_net_1``)                         none
``spare_c36_inv_2_0``        keep term         A (``lo_net_0``)                            none
===========================  ================  ==========================================  =========================

The flip-flop:

* clock: its existing leaf, ``clknet_leaf_175_clk``, an ungated leaf of ``clk`` on which it has been a sink since
  the clock tree was built, so the tree does not change;
* reset: ``net7517``, the branch of the core reset that also resets ``u_dec.armed`` and ``u_dec.copy_inflight``, so
  a core reset ends a run and a word-clock reset does not. The branch of ``u_dec.in_pulse`` (``net5498``), taken in a
  first run, already drives eight pins, and a ninth broke the fanout limit of 8;
* scan: stitched into chain 25 between ``u_dec.in_phy`` and ``u_dec.free_hold[6]``. ``SCD`` joins ``u_dec.in_phy``,
  ``Q`` drives ``u_dec.free_hold[6]``'s ``SCD`` in place of ``u_dec.in_phy``, and ``SCE`` joins ``net4804``, the
  scan-enable leaf of ``u_dec.free_hold[6]``, ``u_dec.in_pulse`` and ``u_dec.in_coefs``. Chain 25 grows from 602
  to 603 flip-flops, and every other chain keeps its length. The ECO's chain description
  (``build/kdbf_eco/scan_chains.txt``) is the start's with the register after ``u_dec.in_phy``.

``hi_net_0`` has no load left. It stays on ``spare_c36_tiehi_0`` without a wire, because a tie cell with no
connection drops out of the netlist that the sign-off compares, which counts it as a removed cell (a first run).

Nets
----

================================  ==================================================================================
net                               change
================================  ==================================================================================
``_20071_``                       drives ``mux2_2_0`` A0 and ``a21oi_2_0`` A1 as well
``_05283_``                       loses ``_25640_`` A_N and ``_40344_`` A, drives ``inv_2_1`` A
``_00851_``                       drives ``mux2_2_0`` S
``_04848_``                       drives ``nor2_2_0`` A
``_20651_``                       drives ``nor2_2_0`` B
``u_dec.in_phy``                  loses ``u_dec.free_hold[6]`` SCD, drives the spare's SCD
``net4804``                       drives the spare's SCE
``net7517``                       drives the spare's RESET_B
``spare_c36_lo_net_0`` to ``_2``  lose the lifted pins
``spare_c36_hi_net_0``            loses the spare's RESET_B and its wire, keeps the tie cell
``u_dec.param_run``               new: the spare's Q to ``u_dec.free_hold[6]`` SCD and ``a21oi_2_0`` A2
``u_dec.param_run_n``             new: the spare's Q_N to ``or2_2_0`` A
``u_dec.param_run_next``          new: ``mux2_2_0`` X to the spare's D
``u_dec.param_run_end``           new: ``nor2_2_0`` Y to ``or2_2_0`` B
``u_dec.param_run_stop``          new: ``or2_2_0`` X to ``inv_2_0`` A
``u_dec.param_run_keep``          new: ``inv_2_0`` Y to ``mux2_2_0`` A1
``u_dec.pulse_status_n``          new: ``inv_2_1`` Y to ``a21oi_2_0`` B1
``u_dec.pulse_offer``             new: ``a21oi_2_0`` Y to ``_25640_`` A_N and ``_40344_`` A
================================  ==================================================================================

So 20 nets differ from the start: 12 changed and 8 new. ``eco/changes.txt`` lists them for the stage's
comparison.

Layers and route
----------------

The changed nets are routed on Metal1 to Metal3 with Via1 and Via2, and every layer above them (Via3 to TopMetal2) is
held, as are the cells and fill on the base layers. The cells' pins are on
Metal1, Metal2 runs north to south and Metal3 east to west, so these three are the fewest that reach from the cluster
to logic about 110 um south of it. All eleven changed nets lie on these layers in the 1.2 layout, so rerouting them
leaves Metal4 and above, and every layer below Metal1, as they are.

The router moves the wires of other nets to make way, even when they are held by dont_touch: a first run moved 11
nets outside the plan. The stage therefore routes in a session of its own, in which the design holds only the changed
and new nets, and the wires of every other net within 30 um of their cells stand as obstructions. Their wiring is then
put into the patched layout in place of the removed wires.

Timing
------

Every new path is within the core clock. The register's clock leaf and the leaves of its sources and loads come from
the same trunk, and each new path holds at least a clock-to-output delay and one gate:

* data into D: ``word_gates_ok`` or ``in_pulse`` through the nor3 and the mux2, or Q_N through the or2, the inverter
  and the mux2;
* the queue's offer: ``_05283_`` through the inverter and the a21oi, or Q through the a21oi, on the way to the status
  queue's pointers, count, lost count and entry clock gates, which 1.2 reached through ``_05283_`` directly;
* scan: ``u_dec.in_phy`` to the spare's SCD and the spare's Q to ``u_dec.free_hold[6]``'s SCD, each about 100 um of
  wire.

No path needs a delay cell, so hold is met by the existing clock-to-output delays and wires. Should one fall short, the
cluster's ``buf_4``, or its ``nand2_2`` with one input tied high, can be put in series on the path's last net; the stage
then uses them, and the plan's cell list grows by those.

Expected figures
----------------

=============================  =====================================================================================
figure                         expected
=============================  =====================================================================================
cells added, removed, moved,   0
resized
nets rerouted                  20
layers changed                 Metal1, Via1, Metal2, Via2, Metal3 only; Via3 to TopMetal2 and the base layers held
router and antenna violations  0
equivalence                    the ECO's netlist equal to the patched RTL, the spare flip-flop paired with
                               ``u_dec.param_run`` as ``eco/register_map.txt`` states; against the 1.2 synthesized
                               netlist, equal with the new register held at its reset value 0, and the new register
                               the only one without partner, so every difference comes through it (the queue's
                               write pointer, count, lost count and entry clock gates read it)
scan                           chain 25 one longer, the other 27 of the top as before
clock                          the spare's clock arrival as in release 1.2
=============================  =====================================================================================
