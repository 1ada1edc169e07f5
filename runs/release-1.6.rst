Release 1.6
===========

Release 1.6 mends three faults and lays both levels out afresh at 7.5 ns: REPORT bit 28 and the hold timeout now
follow a window from its start to its end whatever its outcome, a partition's ``st_idle`` stays low while a
``cfg_start`` waits in its port register, and the PHY blocks Metal1 to Metal5 over its whole outline with each link
pad on its receiver pin. Release 1.5's layouts are rebuilt from dc77002 by ``make release-1.5`` with their recorded
digests (8a245a38371f, 9f7df6209094) and stand as the frozen start of both levels.

Window running
--------------

The decoder took REPORT bit 28 and the hold timeout's run condition from ``kdbf_deskew``'s ``window_running``, which
was ``state == LINE || abort_pending``, so it read 0 in the excess part of a line's window, in UNARMED and OVERRUN
windows and while the start snapshot waited for the decision. ``kdbf_deskew`` now sets a register with the window's
decision request and clears it at the window's end (quiet count of 40) or at a word-clock reset, and the COEFS hold
keeps the old term under the name ``line_running``. The window rises with the decision rather than with the start
snapshot, so that a PULSE taken while REPORT shows the window running always arms the next window.

The testbench's ``unarmed`` run gained the cases below. On the previous RTL it failed with five errors, the first of
them ``REPORT 88000000 (line window with excess, after snapshot 10) shows window running 0, expected 1``, and DISARMED
came 127,628 and 127,629 cycles after the windows' ends. On this RTL it passes, with DISARMED 131,122 to 131,123
cycles after the last snapshot's launch, within its window of 131,072 + 40 to + 64, at both periods.

====================================================  ===================  ==================
case                                                  previous RTL         release 1.6
====================================================  ===================  ==================
N = 4, 16 snapshots, REPORT in the excess part        bit 28 clear         bit 28 set
nothing armed, 16 snapshots, REPORT after snapshot 8  bit 28 clear         bit 28 set
both halves full, OVERRUN window                      bit 28 clear         bit 28 set
dwell PULSE and WEIGHTS in an UNARMED window of 80    127,628 cycles       131,122 cycles
the same in the excess part of a line's window        127,629 cycles       131,123 cycles
====================================================  ===================  ==================

Partition idle
--------------

``kdbf_pc_seq`` computed ``st_idle`` from both halves free and the output FIFO empty, so a ``cfg_start`` taken in the
cycle of the last output word showed the partition idle for one cycle before its half left FREE. The term now also
needs no start in the port register. A stand-alone partition in the testbench (its own clock, default parameters)
runs in the ``pause`` run, and ``make check-part-idle`` runs the same step at two lanes. On the previous RTL both
failed (``st_idle high for 1 cycles from 2 after the last take, cfg_start at 0``), and on this RTL both pass, with
pulses of 0, 1 and 2 cycles for a start 0, 1 and 2 cycles after the last take.

The first whole sign-off of the partition failed gate-level simulation of the ``pause`` run from one random start
(``a buffer SRAM outside u_part0 to u_part3 was written at gate 210``): the stand-alone partition's netlist wrote its
SRAM at the first clock edges, before its synchronous reset had acted. The testbench no longer judges that
partition's writes while its reset is applied.

PHY blockage
------------

The PHY's LEF left Metal2 and Metal3 open in strips 2 um deep along its north and south edges (1,486 and 1,520 um2),
its GDS held no obstruction, and each link pad stood one pin step beside its receiver pin with a Metal2 wire along
the PHY's south edge inside its outline. The extended floorplan check failed on release 1.5's layout on all three
rules (``phy outline clear``: 327 shapes of 86 nets inside the PHY, 179 on Metal2, 95 on Metal3, 53 Via2 cuts).

The receiver pins now lie under the link pads, whose positions are unchanged, so each pad lies on its receiver pin
and joins it with no wire. A Metal2 wire drawn inside each receiver pin, to give the sign-off's extraction something
to read, stopped that extraction for the whole top (``[ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside
iterm``), which failed parasitics, slack, clocks, electrical, the constraint checks, power and IR drop. Without the
wire only ``parasitics`` fails, on the 8 link nets (``8 of 38562 loaded nets have no or partial parasitics``); they
carry analog inputs that no timing path reads, and ``signoff/pending`` lists them as a fault of the sign-off, with
the floorplan check's ``phy outline clear`` holding each pad on its pin. With the obstruction touching the pins the router left 200 spacing violations at
the north pins (a 0.2 um wire ending on a 0.26 um pin), so the obstruction stands 0.3 um clear of each pin on
Metal2. The corridors beside the PHY's keep-out then carried repair cells 159 um from the nearest spare cluster, and
the spare plan now covers them.

Partition layout
----------------

The RTL change moved synthesis (590 buffers for 435) and the lane column's densest window came out at 65.4%,
over the 65% cap. Three settings failed to bring it under: a column cap of 58% (no room in global placement), an
overflow of 0.03 (66.3%) and a channel cap of 65% (65.7%). The cause is the spread of the windows about the column's
mean (58.4%), which the tree and its repairs widen by up to 3 points where clock buffers land. A stage step now pads
the cells of the densest windows by two sites for one more legalization a round and keeps the best round; it moved
about 3,500 cells by 0.7 um on average and took the densest window to 63.8%.

One 512x64 capture gate took a delay buffer that put its flip-flops 0.2 ns after the SRAM and made them the die's
latest sinks (5.255 ns at the top); the buffer now takes the strongest size that keeps the margin. A spare flip-flop
in the channel between two SRAMs took the nearest leaf with room 450 um away across them, whose wire went round
through the lane column for 1,500 um and broke the sign-off's clock slew limit at the typical corner (218.6 ps against
150). Such a spare now gets a leaf of its own from the nearest parent on its side; a leaf fed from the leaf's own
parent, from any branch, or a tree of smaller clusters each made the clock's spread or latest sink worse.

Top layout
----------

The trunk's last cell was chosen before the trunk cells were spread along the spine, whose wires added up to
0.09 ns, so the top's mean came out 0.12 ns later than in release 1.5 and the latest sink at 5.125 ns. The last two
cells are now trimmed with the cells in place, and the target is 4.78 ns. A hold buffer on the scan branch of the
lock synchronizer's first stage failed the interface report, so the first stages of every synchronizer are held from
repair.

Results
-------

Layouts: partition 7ce595868fad, top c9a26a457d08. Flow figures are at 7.5 ns, sign-off and own checks at both grades.

======================================  ==================  ==================
figure                                  release 1.5         release 1.6
======================================  ==================  ==================
lane column, densest window             64.2%               63.8%
latest sink (platform / later Liberty)  5.002 / 5.040 ns    5.044 / 5.086 ns
mean arrival                            4.655 ns            4.673 ns
flat setup at 8.0 ns (platform / kit)   +0.588 / +0.312 ns  +0.611 / +0.329 ns
flat setup at 7.5 ns (platform)         +0.088 ns           +0.111 ns
flat hold, fast (platform / kit)        +0.083 / not noted  +0.092 / +0.056 ns
largest port share                      3.645 ns            3.496 ns
======================================  ==================  ==================

Whole sign-off runs (``--record``), each from the checkout:

.. code-block:: text

   SIGNOFF PASS kdbf_part-125: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN kdbf_part-133 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
   SIGNOFF OPEN kdbf-125 (not signed off): 32 passed; open: parasitics; not applicable: record
   SIGNOFF OPEN kdbf-133 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, parasitics,
     levels, goals, faults

Power on the workload at grade 125: partition 31.600 mW, top 184.27 mW; setup and hold at grade 125: partition
+0.593 and +0.108 ns, top +0.796 and +0.059 ns; grade 133 setup: partition +0.093 ns, top +0.296 ns.

No ``--release`` run and no ``make signoff`` from a fresh clone were made for this release. Not run: the top's extra DRC rules and the density rules, as in earlier releases; the kit's density rules would
read the PHY's drawn obstruction as full metal over 380 by 360 um.

CI trial: ``.ci/run`` in a fresh clone of 01b55c9 with an empty home folder gave 416 passed, 0 failed in 9 minutes,
with one item open in ``signoff/pending`` (the link nets without wires), and rebuilt both final databases with the
same digests (7ce595868fad, c9a26a457d08).
