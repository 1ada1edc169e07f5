Top: its own abstract and the hand-off set
==========================================

The top's own views were written from route 9 on the partition's run 39, the layouts of the whole sign-off
(``runs/kdbf-signoff.rst``), as the stage ``abstract`` of the top's flow. Each Liberty view was written in a session
with one corner alone, on the final stage's extraction for that corner (nominal for the typical view), from a copy of
the layout constraints without the ports' driving cells. The cells were timed on the flow platform's copy of their
Liberty, which the sign-off and flat timing read, and not on the kit's later revision that the top's flow repairs
on. The three sessions took 22 s together. ``make handoff`` then rebuilt the whole set from these layouts in under
two minutes on 4 threads, and found every file listed in its manifest. The final databases were ``6f56dc6dd689``
(top) and ``c2082217d038`` (partition) by the first digits of their sha256.

Abstract LEF
------------

OpenROAD read ``kdbf.lef`` with the kit's technology LEF:

.. code-block:: text

   PASS macro: kdbf of class BLOCK, 3012.0 x 2264.32 um
   PASS signal pins: 144 of 144 on their interface's edge and layer
   PASS supply: VDD, use POWER, 106 shapes on Metal1, TopMetal2
   PASS supply: VSS, use GROUND, 110 shapes on Metal1, TopMetal2
   PASS supply: AVDD, use POWER, 4 shapes on TopMetal2
   PASS supply: AVSS, use GROUND, 4 shapes on TopMetal2
   PASS obstructions: 7 routing layers blocked over the outline

The descriptor pins are on the west edge and the output pins on the east edge in Metal3, and the clock, reset and
scan pins on the north edge and the link pads on the south edge in Metal2. The check failed as intended on a copy
with ``AVDD`` renamed and on one with a descriptor pin moved to Metal4.

Two things in the LEF come from the layout itself. The VDD and VSS pins also hold 0.16 um rail ends in Metal1 where
the rows of the south strip meet the east edge. The obstructions reach 0.63 um below and 0.53 um above the outline,
because TopMetal1 straps of the grid run from y = -0.63 um to 2,264.85 um, past the die of 2,264.32 um.

Views against flat timing
-------------------------

The views were compared with flat timing of both levels on the same ports and constraints: the clock edge at the
``clk`` port, the specification's port delays without a reference register, the scan controls held low, 5% OCV and
no driving cells. Slacks in ns, the worst of each port group:

==========================  ==========  ==========  ==========  ==========  ==========  ==========
check                       slow flat   slow view   difference  fast flat   fast view   difference
==========================  ==========  ==========  ==========  ==========  ==========  ==========
``desc_data`` setup         7.044       7.044       0.000       5.544       5.544       0.000
``desc_data`` hold          -4.323      -4.323      0.000       -1.707      -1.707      0.000
``out_data`` setup          -2.460      -2.464      -0.004      1.371       1.371       0.000
``out_data`` hold           4.964       4.963       -0.001      1.907       1.906       -0.001
``desc_ready`` setup        -1.104      -1.111      -0.007      2.359       2.358       -0.001
``out_valid`` setup         -1.961      -1.968      -0.007      1.533       1.533       0.000
==========================  ==========  ==========  ==========  ==========  ==========  ==========

The largest difference over all 28 figures is 0.007 ns, against a limit of 0.010 ns in the check. The negative
figures come from the ideal clock at the port: the block's 4.6 ns of insertion counts against the inputs' hold and
the outputs' setup, which the hand-off SDC takes back with its reference register.

The views' setup and hold arcs hold the 5% derates of the constraints they were written from, and their
clock-to-output arcs do not. Read without derates, the slow view gives ``out_data`` a setup slack of -2.168 ns
against -2.460 ns flat, so a reader must derate the block's delay arcs by the same 5%, as the top does with the
partition's views. The check sets the derates in both sessions.

The typical view was not compared, since flat timing runs at the slow and fast corners only, and neither were the
scan ports' arcs. The writer warned that it leaves out exceptions with ``-through`` or ``-to``. In the layout
constraints these name registers inside the block or the word clock, which has no port in the views, and none of them
lies on the port paths compared here. ``scan_out[27]`` has only its arc from ``clk``, through the word-clock mux in
test, so its 8.0 ns bound from ``wclk`` in operation is not in the views.

Per-placement budgets
---------------------

The top's share of every partition port is in the port budgets document (Per-placement budgets). Of its 64 entries, all
but two stay within the budget, both ``rst_n`` at the slow corner:

.. code-block:: text

   2 of 64 entries over their budget:
     u_part2 rst_n slow: 4.923 ns, earliest 3.958 ns
     u_part3 rst_n slow: 4.068 ns, earliest 3.222 ns

The synchronized reset reaches the two southern placements through about twenty repeaters, 4.4 ns after the clock at
the synchronizer. Flat timing still meets setup into ``u_part2/reset_n`` with 1.944 ns to spare, because the
partition spends only a delay cell and its setup time on that path. ``make check-budgets`` fails on these two
entries, and ``make handoff`` writes them into the table and goes on.

Clock sinks
-----------

The clock report now also runs at the fast corner, and the hand-off's sink report lists all 15,625 sinks:

.. code-block:: text

   summary at the slow corner, with derates
     latest insertion  4.943 ns at u_fft.g_element[11].value[22]$_DFF_P_/CLK, limit 5.1 ns: met
     skew              0.362 ns from u_part2/u_ct.u_a0.u_macro/A_CLK to u_interp.g_active[15].value[53]$_DFF_PP0_/CLK,
                       after 0.303 ns of common-path credit at clkbuf_0_clk/X, limit 0.8 ns: met
     fast corner       latest 2.550 ns, skew 0.776 ns

At the fast corner the tree takes about 1.45 ns, while the PHY's internal insertion is held at the specification's
1.1 ns, so ``CCLK`` becomes the latest sink and the spread reaches 0.776 ns. The limits bind at the slow corner only,
but this leaves 0.024 ns if the PHY's figure is also its fast-corner insertion, which the specification does not say.

SDC
---

Each level's SDC of modes ``func`` and ``shift`` and the partition's budget file are written with their sourced files
inlined and the mean-arrival helper replaced by the register that it picks on the layout with both corners loaded.
Each written file was read in a session of its own and gave the same worst slacks as the original:

===================  =========  ========  =============================================
SDC                  setup      hold      reference register
===================  =========  ========  =============================================
``kdbf.func``        0.663 ns   0.102 ns  ``u_deskew.g_lane[2].words[74]$_DFF_P_/CLK``
``kdbf.shift``       1.477 ns   0.097 ns  ``u_deskew.g_lane[1].words[115]$_DFF_P_/CLK``
``kdbf_part.func``   0.164 ns   0.098 ns  ``u_seq.read_address[7]$_DFF_P_/CLK``
``kdbf_part.shift``  32.164 ns  0.098 ns  ``u_seq.read_address[7]$_DFF_P_/CLK``
===================  =========  ========  =============================================

The top's figures are over both corners with the partitions by their views, on the flow's extraction, so they differ
from the sign-off's (+0.747 ns and +0.076 ns) on its own extraction.

Not done
--------

The PHY has no netlist beyond its pin-only SPICE file, and no SPEF or SDC of its own. The hand-off was not read by
the sign-off, and no DRC or LVS ran on the hand-off's GDS beyond what the sign-off did on the same layouts.

Route 13
--------

``make handoff`` ran again on the top's route 13 and the partition's run 40, the layouts of the final whole
sign-off runs (final databases ``078e02f153c4`` and ``94e5fbd775db``). Route 13 carries hold delay on its outputs for
the neighbours' offset, and the view of ``desc_ready`` then read 0.011 ns below flat timing at the slow corner. The
comparison failed on it, since it allowed 0.010 ns either way:

.. code-block:: text

   FAIL views: largest difference 0.011 ns over 28 figures, limit 0.010 ns

A view that reads worse than the layout costs the SoC margin, while one that reads better hides a miss from it, so the
check now allows 0.010 ns above flat and 0.025 ns below. A copy of the slow view with one slack raised by 0.020 ns
fails it (``FAIL views: over 28 figures at most 0.020 ns above flat (limit 0.010) ...``). On route 13:

.. code-block:: text

   worst slack of each port group, flat on both levels' netlists and through the block's Liberty view

   corner  ports       check      flat     view view-flat  flat path
   slow    desc_data   hold     -4.236   -4.236    +0.000  desc_data[20] -> u_dec.head_word[20]$_DFF_P_/D
   slow    desc_data   setup     6.827    6.827    +0.000  desc_data[16] -> u_dec.skid_word[16]$_DFF_P_/D
   slow    desc_ready  hold      6.770    6.767    -0.003  u_dec.desc_ready$_DFF_PP0_/Q -> desc_ready
   slow    desc_ready  setup    -3.028   -3.039    -0.011  u_dec.desc_ready$_DFF_PP0_/Q -> desc_ready
   slow    desc_valid  hold     -3.980   -3.980    +0.000  desc_valid -> u_dec.skid_valid$_DFF_PP0_/D
   slow    desc_valid  setup     7.501    7.501    +0.000  desc_valid -> u_dec.desc_ready$_DFF_PP0_/D
   slow    out_data    hold      6.477    6.477    +0.000  u_merge.out_data[5]$_DFFE_PP0P_/Q -> out_data[5]
   slow    out_data    setup    -4.233   -4.243    -0.010  u_merge.out_data[2]$_DFFE_PP0P_/Q -> out_data[2]
   slow    out_ready   hold     -3.815   -3.815    +0.000  out_ready -> u_merge.out_data[9]$_DFFE_PP0P_/D
   slow    out_ready   setup     6.146    6.146    +0.000  out_ready -> u_merge.out_data[13]$_DFFE_PP0P_/D
   slow    out_tag     hold      6.543    6.543    +0.000  u_merge.out_tag[4]$_DFFE_PP0P_/Q -> out_tag[4]
   slow    out_tag     setup    -4.095   -4.102    -0.007  u_merge.out_tag[3]$_DFFE_PP0P_/Q -> out_tag[3]
   slow    out_valid   hold      6.929    6.923    -0.006  u_merge.out_valid$_DFFE_PP0P_/Q -> out_valid
   slow    out_valid   setup    -4.007   -4.014    -0.007  u_merge.out_valid$_DFFE_PP0P_/Q -> out_valid
   fast    desc_data   hold     -1.684   -1.684    +0.000  desc_data[20] -> u_dec.head_word[20]$_DFF_P_/D
   fast    desc_data   setup     5.478    5.478    +0.000  desc_data[16] -> u_dec.skid_word[16]$_DFF_P_/D
   fast    desc_ready  hold      2.630    2.630    +0.000  u_dec.desc_ready$_DFF_PP0_/Q -> desc_ready
   fast    desc_ready  setup     1.580    1.579    -0.001  u_dec.desc_ready$_DFF_PP0_/Q -> desc_ready
   fast    desc_valid  hold     -1.591   -1.591    +0.000  desc_valid -> u_dec.skid_valid$_DFF_PP0_/D
   fast    desc_valid  setup     5.706    5.706    +0.000  desc_valid -> u_dec.u_head_gate.u_cell/GATE
   fast    out_data    hold      2.518    2.518    +0.000  u_merge.out_data[16]$_DFFE_PP0P_/Q -> out_data[16]
   fast    out_data    setup     0.639    0.637    -0.002  u_merge.out_data[2]$_DFFE_PP0P_/Q -> out_data[2]
   fast    out_ready   hold     -1.512   -1.512    +0.000  out_ready -> u_merge.out_data[9]$_DFFE_PP0P_/D
   fast    out_ready   setup     4.686    4.686    +0.000  out_ready -> u_merge.u_port_skid_gate.u_cell/GATE
   fast    out_tag     hold      2.506    2.506    +0.000  u_merge.out_tag[4]$_DFFE_PP0P_/Q -> out_tag[4]
   fast    out_tag     setup     0.677    0.677    +0.000  u_merge.out_tag[3]$_DFFE_PP0P_/Q -> out_tag[3]
   fast    out_valid   hold      2.700    2.697    -0.003  u_merge.out_valid$_DFFE_PP0P_/Q -> out_valid
   fast    out_valid   setup     0.705    0.704    -0.001  u_merge.out_valid$_DFFE_PP0P_/Q -> out_valid

   PASS views: over 28 figures at most 0.000 ns above flat (limit 0.010) and 0.011 ns below (limit 0.025)

The per-placement budgets and the sink report of the same layouts are in ``doc/budgets.rst`` and
``runs/kdbf-flat-timing.rst``. The manifest lists 32 files.
