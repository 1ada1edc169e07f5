Top level, first placement
==========================

The top was synthesized with the four partitions and the PHY as black boxes, floorplanned by script, placed and
repaired at the slow corner with 5% derates and 0.24 ns of setup uncertainty, routed globally once for the
corridors beside the PHY, and checked by ``signoff run signoff/kdbf.toml --early build/kdbf/3_place.def``. The
partition's views were written by the top's flow from the partition's database after its clock tree
(``build/kdbf_part/4_cts.odb``, parasitics from placement), so every figure through a partition is an estimate.

The partition's abstract is 1,460 by 1,060 um, so the die is 2 x 1,460 + 440 = 3,360 um wide and
99.96 + 2 x 1,060 + 24.86 = 2,244.82 um high, 7.54 mm2. That is over the 7.0 mm2 reservation (goal
``die_area_um2``).

Synthesis gave 31,120 logic cells at the top, 9,551 of them flip-flops and 208 clock gates, against the plan's
20,000 to 25,000. The interpolator alone holds 4,823 flops, 3,072 of them the two weight sets.

Spine overflow
--------------

The top's cells do not fit the spine. After placement repair they take 0.88 mm2, and the spine's rows north of the
PHY keep-out and in the two corridors hold 0.82 mm2. The placer filled the spine to 99.7% and pushed 0.055 mm2 of
logic into the plain channels between the partitions, which were meant for repeaters alone. Legalization moved
cells up to 1,704 um.

=============  ==============  ==============  ===========
region         cells (um2)     rows (um2)      utilization
=============  ==============  ==============  ===========
spine          819,056         821,919         99.7%
channels       55,167          55,188          100.0%
desc_strip     5,401           143,489         3.8%
out_strip      4,189           143,489         2.9%
=============  ==============  ==============  ===========

The strips hold exactly the port registers and the logic between them and the ports (131 cells west, 62 east,
found from the ports by the floorplan script), as the floorplan requires. No setting of the flow can make room for
the rest inside the present outline. It needs either a wider spine, which takes the die further over 7.0 mm2, or
a smaller top (the weight sets, the distribution stages and the FFT element registers are most of the flops).

Runs
----

The first placement buffered the link pads, and the early sign-off failed ``sdc`` and ``constrained`` with
``[[timing.analog_port]] phy_rx_p matches no port that meets only macros or pads``. The nets ``phy_rx_*`` are now
held from buffering. The early run also stopped on the kit's via rules (``cannot file VIA GENERATE rule in
technology (viaTop1Array)``) until the sign-off configuration named the kit's own technology LEF, which the flow
uses.

===================================  ============  ============
figure                               first         second
===================================  ============  ============
setup WNS (ns)                       -0.446        -1.676
setup TNS (ns)                       -21.6         -103.5
hold WNS (ns)                        -0.198        -0.200
spine and channels utilization       99.2%         99.7%, 100%
early sign-off                       FAIL          PARTIAL
===================================  ============  ============

The two runs differ only in the eight pad nets, and their slack differs by 1.2 ns, which shows how little the
result at this density says. The target of -0.40 ns is missed.

Worst paths
-----------

In the first run every violating path started at ``scan_en`` or ``scan_mode`` and ended in the lane receivers or
their clock gates beside the PHY, 1.85 mm from the north pins. The flow's SDC leaves both ports free, so a
``scan_en`` path into a ``wclk`` flop is timed on the 4 ns between a ``clk`` edge and a ``wclk`` edge. Sign-off
holds ``scan_en`` at 0 in ``func`` and has no ``wclk`` in ``shift``, so these paths are not timed there.

In the second run the worst paths are the top's own arithmetic, spread over the overfull spine:

* ``kdbf_interp_cmac``, accumulate stage: ``u_interp.g_unit[1].u_cmac.low_ii[1]`` to ``sum_re[33]``, -1.68 ns.
  ``sum_re`` adds the accumulator, two shifted high-byte products and two low-byte products (five 34-bit operands)
  in one cycle, about 30 cells deep, with wires stretched by legalization.
* ``kdbf_interp_cmac``, partial products: ``weight_im[11]`` to ``low_ii[23]``, -1.42 ns, a 16 by 9 bit multiply in
  one stage.
* ``kdbf_fft16`` into ``kdbf_fft_butterfly``: ``u_fft.count[4]`` to ``u_fft.g_unit[0].u_butterfly.cosine_re[15]``,
  -1.35 ns. The schedule decoded from ``count`` selects the butterfly operands from the 16 element registers and the
  twiddle factor, and the shift-and-add product follows in the same cycle. The select nets fan out over the element
  registers, and two of them take 0.9 ns each.

Later placements
----------------

The RTL shrank while the flow ran, and each change reran the whole flow. The word-clock flops were also given a
chain of their own (chain 27, 682 flops), since a chain that ran from core-clock flops into word-clock flops made a
``clk`` to ``wclk`` path at a scan data pin in operation.

=======================  ==============  ==============  ==============
figure                   third           fourth          fifth
=======================  ==============  ==============  ==============
logic cells, flops       30,012, 9,039   29,449, 8,641   28,824, 8,416
spine, channels          97.1%, 43.1%    97.2%, 0.6%     93.9%, 0.4%
setup WNS (ns)           -0.285          -0.248          -0.520
setup TNS (ns)           -21.9           -15.7           -46.2
hold WNS (ns)            -0.202          -0.211          -0.186
=======================  ==============  ==============  ==============

In these runs every violating path starts at ``scan_mode`` or ``scan_en``. In the third run 145 endpoints fail from
those ports and two from the logic, the worst ``u_interp.g_unit[0].u_cmac.weight_im[14]`` to ``low_ii[23]`` at
-0.014 ns. ``scan_mode`` reaches the resets of the lane receivers through the reset synchronizers' bypass and is
timed there as a recovery check against ``wclk``. Both ports are constant in each sign-off mode.

Corridors at global route
-------------------------

Nets with a route on a vertical layer in each 20 um band of the corridors beside the PHY, against the tracks there
(``build/kdbf/3_congestion.txt``), second run:

===========  ===============  ===============  ===============  ===============
y (um)       west Metal2      west Metal4      east Metal2      east Metal4
===========  ===============  ===============  ===============  ===============
320 to 340   102 / 59         94 / 59          92 / 66          80 / 66
200 to 220   77 / 59          68 / 59          90 / 66          75 / 66
140 to 160   79 / 59          62 / 59          104 / 66         88 / 66
80 to 100    64 / 59          50 / 59          80 / 66          63 / 66
20 to 40     37 / 59          24 / 59          57 / 66          30 / 66
===========  ===============  ===============  ===============  ===============

The count takes in every net that touches a band, the local nets of the spine logic in the corridor's 10 um of
rows among them, so it is an upper bound on the through signals (35 west and 42 east). The global router reported
``5% of the die asks for more than detailed routing can fill, up to 168% near (1828.8, 331.2) um``. Of its 8,787
congested gcell edges, 9 lie in the corridors, 107 in the plain channels and 8,601 over the partitions, where the
abstract leaves the top no horizontal layer. Those come from the logic in the channels, whose nets have no other
way back to the spine.

Not run
-------

Clock tree, routing, the GDS merge, extraction and the whole sign-off were not run. The partition's views are not
yet from a routed partition.
