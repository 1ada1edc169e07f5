PHY interface and port reference, route 10
==========================================

Route 10 is the top laid out again on the partition's run 39 with three changes to what it is timed against. The
layout scripts and the floorplan are those of route 9.

* The PHY's ``LOCK`` has the word-clock arc of the lane outputs (0.4 to 1.6 ns after ``WCLK``) in all three views,
  and its path into the lock synchronizer is bounded by 8.0 ns from ``wclk`` like the other word-clock crossings.
  Before, the views had no arc to ``LOCK``, so the bound started at the pin, the synchronizer's first stage read as
  unconstrained in the flow gate, and its hold exception matched no path. Both rows of ``signoff/pending`` stood for
  that.
* Every ``CFG_*`` pin is held 1.4 ns at ``CCLK``, the specification's 0.3 ns counted at the PHY's internal flops,
  which are clocked 1.1 ns after the pin. Setup stays at 2.0 ns at the pin.
* The descriptor and output ports carry the neighbours' later clock: 0.50 ns more input ``-max`` on ``desc_*`` and
  ``out_ready``, and an output ``-min`` of -0.50 ns on ``desc_ready`` and ``out_*`` (``doc/budgets.rst``).

Route 9 against the new views
-----------------------------

Flat timing of route 9 with the new PHY views, before the constraints' offset, missed hold at all 25 ``CFG_*`` pins,
in both modes:

.. code-block:: text

   FAIL func slow hold: worst -0.192 ns, total -4.020 ns, 25 failing endpoints
   FAIL func fast hold: worst -0.941 ns, total -23.215 ns, 25 failing endpoints

   0.000    1.688 ^ u_phy_ctrl.cfg_polarity[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.142    1.830 ^ u_phy_ctrl.cfg_polarity[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.000    1.830 ^ u_phy/CFG_POLARITY[1] (slink_phy)
   0.000    1.450 ^ u_phy/CCLK (slink_phy)
   1.400    2.771   library hold time
           -0.941   slack (VIOLATED)

``CCLK`` is tapped from the trunk ahead of the registers, so that the PHY's internal flops land in the window of the
other sinks. At the slow corner it leads the setting registers by about 1.1 ns. At the fast corner the tree shrinks to
0.39 of its slow delay (mean arrival 1.80 ns against 4.62 ns) while the 1.4 ns hold does not, and a register launched
0.24 ns after ``CCLK`` needs about 1 ns of delay on its way to the pin. The tree cannot move ``CCLK`` later, since its
internal flops would pass 5.1 ns, so the delay belongs on the data.

Route 9's output hold at the fast corner was +0.17 to +0.19 ns against a minimum output delay of 0.0 ns
(``desc_ready`` +0.167 ns, ``out_valid`` +0.186 ns), so -0.50 ns would have missed by about 0.33 ns. That figure is
worked out from the slack and was not timed.

Route 10
--------

The flow's hold repair reads the new views and constraints and places the delay. Each ``CFG_*`` net now runs through
four ``sg13g2_dlygate4sd3_1`` (0.97 ns at the fast corner):

.. code-block:: text

   0.000    1.739 ^ u_phy_ctrl.cfg_eq[7]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.136    1.875 ^ u_phy_ctrl.cfg_eq[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.245    2.121 ^ hold8853/X (sg13g2_dlygate4sd3_1)
   0.238    2.359 ^ hold8854/X (sg13g2_dlygate4sd3_1)
   0.237    2.596 ^ hold8855/X (sg13g2_dlygate4sd3_1)
   0.252    2.849 ^ hold8856/X (sg13g2_dlygate4sd3_1)
   0.000    2.849 ^ u_phy/CFG_EQ[7] (slink_phy)
   0.002    1.427 ^ u_phy/CCLK (slink_phy)
   1.400    2.748   library hold time
            0.101   slack (MET)

``make report-interface`` on route 10 with the partition's run 39, worst slack in ns (mode ``func``; ``shift`` gives
the same hold figures and more than 32 ns of setup):

========================  ==============  ==============  ==============  ==============
paths                     setup, slow     hold, slow      setup, fast     hold, fast
========================  ==============  ==============  ==============  ==============
``CFG_*`` at ``CCLK``     +1.082          +2.254          +3.863          +0.101
``LOCK`` (8.0 ns bound)   +6.093                          +7.417
``desc_*`` inputs         +1.218          +0.395          +3.036          +0.104
``desc_ready``            +1.837          +1.623          +3.512          +0.276
``out_*`` outputs         +0.684          +1.391          +2.568          +0.227
``out_ready``             +0.794          +0.723          +2.331          +0.242
========================  ==============  ==============  ==============  ==============

The mean clock arrival at the slow corner is 4.631 ns, so the neighbours are 0.469 ns later, within the 0.50 ns in
the constraints. The lock path starts at ``WCLK`` and reaches the first stage 1.571 ns later.

=====================================  ==================  ==================
figure                                 route 9             route 10
=====================================  ==================  ==================
flow: setup, hold WNS after the tree   +0.604, +0.050 ns   +0.043, +0.050 ns
flow: hold buffers at the tree                             211
flow: global route overflow            4 tracks, 2 edges   4 tracks, 2 edges
flow: setup, hold WNS extracted        +0.363, +0.056 ns   +0.344, +0.052 ns
router violations, antenna nets        0, 0                0, 0
flow gate                              2 rows open         every rule passed
flat timing, func slow setup           +0.164 ns           +0.164 ns
flat timing, worst hold (fast)         +0.087 ns           +0.098 ns
clock report: latest, spread           4.943, 0.362 ns     4.957, 0.347 ns
sign-off timing: setup, hold           +0.747, +0.076 ns   +0.713, +0.071 ns
sign-off: latency, skew, port skew     4.70, 0.653, 0.55   4.669, 0.588, 0.478
=====================================  ==================  ==================

The route 10 sign-off figures come from ``signoff run signoff/kdbf.toml --only crossings,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,rebuilt``, where every check but ``crossings`` passed on the first
try. The ``crossings`` check failed on its entry for ``LOCK``:

.. code-block:: text

   fail synchroniser/u_phy.LOCK: u_phy.LOCK: matches no crossing that an earlier entry has not taken

With the arc, ``LOCK`` is a timed output of a macro, and the crossing search starts at registers and inputs only, so
the crossing has no row in its table. Naming the instance (``u_phy``) matched nothing either. The entry was removed,
the check then passed 11 of 11 items, and the interface report's ``lock synchronizer`` rule traces the two stages
instead (``doc/checks.rst``). The bound on the path is still read by the ``constrained`` check.

Not run
-------

The typical corner was timed only by the sign-off's groups above. The whole sign-off of route 10 was not run; the
layout is replaced once the partition's later-revision work lands.
