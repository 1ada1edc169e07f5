Partition: congestion in the SRAM pin channels
==============================================

The first placement of the partition to reach global routing used the RTL as it stood before its first commit,
a 1,339 um wide outline, no density limit in the pin channels and the layer adjustments of 0.65, 0.5, 0.15 and
0.15 on Metal2 to Metal5. Placement and the clock tree met setup, but global routing ended with congestion
(GRT-0116):

.. code-block:: text

   Metal2           69499         39930           57.45%             0 /  6 / 5320
   Metal3          117233         64130           54.70%            10 /  0 / 7039
   Total           718356        320876           44.67%            14 /  8 / 20502
   [WARNING GRT-1285] 719 nets must cross the edge of the area from (0.0, 302.4) to (777.6, 388.8) um,
   but at these settings the router counts 217 tracks across it

Cause
-----

A pin channel lies between two macros, which block Metal2 to Metal4 above and below it, so every wire into a
channel must leave through its east end on Metal3 or Metal5. The placer had filled the channels to about 65% with
lane and sequencer logic, and the Metal3 adjustment of 0.5 halved the tracks at the mouth. The B channel needed 719
crossings against 217 tracks. The multiplier logic also made the lane column at 73% too dense for four signal
layers.

Fix
---

The outline was sized from the synthesized area (see ``kdbf_part-synthesis``), each pin channel got a density
limit of 35% so that only the SRAMs' own registers and buffers are placed there, and the adjustments were lowered
to 0.3, 0.15, 0.1 and 0.1. The next run used the committed RTL at 471d2f9 and a 1,460 um outline.

===========================  ==========  ==========
figure                       before      after
===========================  ==========  ==========
global route overflow        20,502      894
utilization after the tree   73.1%       60.3%
lane column after the tree   67.3%       62.5%
detailed route violations    not routed  0
===========================  ==========  ==========

The detailed route of that run took 9 minutes on 8 threads. Its timing was not extracted, because the capture
flops were moved before the final stage ran (``kdbf_part-capture-flops``).
