Partition: trial synthesis and outline
======================================

The partition was synthesized with the settings that the flow keeps: slow-corner Liberty, the technology and
cell LEF for the wire estimate, every register kept under its own name and polarity, effort high, and the
partition SDC. ``LANES`` was set for the count alone, by a parameter override of the synthesis run. The netlist
that the layout uses is the one at the planned value of 4.

Cell counts
-----------

Logic cells are all kit cells but buffers, delay cells and ties, as ``flow/common/cell_count.py`` counts them.

======================  ===========  ===========  ===========  ===========  ==============
RTL                     ``LANES``    logic cells  flip-flops   clock gates  cell area
======================  ===========  ===========  ===========  ===========  ==============
471d2f9                 4            27,924       3,022        40           0.393 mm2
85a443f                 4            23,027       2,342        23           0.317 mm2
85a443f                 2            12,641       1,672        17           0.189 mm2
======================  ===========  ===========  ===========  ===========  ==============

At 85a443f four lanes give 23,027 logic cells, 2,973 from the 26,000 of the sizing rule, and two lanes give
12,641, 13,359 from it. ``LANES`` therefore stays at 4. Both builds met the 8.0 ns clock by the synthesis
estimate (FLOW-040: 0.03 ns to spare at four lanes). The drop from 471d2f9 came from the RTL: an output FIFO
of eight words in place of sixteen, lane products registered whole, and fewer delay flops.

Outline
-------

The plan's 1,250 by 1,060 um outline leaves 0.59 mm2 of rows beside the macros and their 10 um halos, and 0.47
mm2 of them in the lane column. In the routed layout of 85a443f the scan flops, port buffers, ties, clock tree
and repairs added a third to the synthesized area (0.317 to 0.417 mm2). At 62% that needs 0.67 mm2 of rows, and
the lane column at 65% needs 0.56 mm2, so the partition was widened to 1,330 um. The height stays at 1,060 um,
which the SRAM column sets. The die then comes to 2 x 1,330 + 440 = 3,100 um by 2,245 um, 6.96 mm2.

The first trials used 1,339 um and 1,460 um for the larger RTL of 471d2f9. At 1,339 um that RTL reached 73% after
the clock tree and did not route (``kdbf_part-channel-congestion``).

Not checked
-----------

The counts at 471d2f9 and 85a443f were taken on exports of the committed partition files. No equivalence check
of these netlists has been run yet.
