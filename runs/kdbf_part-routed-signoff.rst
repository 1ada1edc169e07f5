Partition: routed layout against the sign-off
=============================================

Runs 8 to 12 placed and routed the partition RTL at 76bcc9b, in which the line parameters and coefficient
words arrive on the write bus, in the 1,330 um outline. Synthesis gave 23,030 logic cells and 2,246 flip-flops.
Each run was checked with the sign-off's slack, electrical, clock, placement, grid, macro, antenna and routing
checks, through a copy of the partition's configuration that gives ``slink_phy`` its LEF and Liberty.

Clock spread from gated branches in the channels
------------------------------------------------

Run 8 met timing but its tree spread 0.369 ns over the register and macro clock pins, against the 0.3 ns of the
partition's own tree. The late pins were the parameter registers of one buffer half, behind their clock gate:

.. code-block:: text

   late 1.536190 {u_seq.g_half[1].stored_last_gate[0]$_DFF_P_/CLK}
   NET clknet_2_0__f__00325_ ndr=none wirelen=1888.335 pins=8 bbox=98.88x336.42

That gated branch had sinks in both the bottom channel and the B channel. The tree builder joins them across
the macros between, and the route goes round by the channel mouths, four times the span. A channel density of
20% in place of 35% keeps such logic in the lane column, and took the global route overflow from 405 to 23.

Sign-off wires and shared write data
------------------------------------

Run 9 met 0.441 ns of setup on the flow's extraction, but the sign-off read 0.036 ns and failed electrical on the
C macro's data inputs:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef.u_c.u_macro/A_DIN[5] 0.7324 ns (at most 0.5952)

The sign-off takes the slow corner's wires about 11% above nominal. The flow now scales its extracted SPEF by 1.11
for the slow corner and 0.89 for the fast one (``flow/common/scale_spef.py``) before the post-route repair and the
final report, and run 11 then read within 0.04 ns of the sign-off.

The slew misses came from write data that feeds the A, B and C macros, whose pins sit in three channels. The
repair buffered those nets on a straight line down the SRAM column, and the routes ran out of one channel and into
the next:

.. code-block:: text

   load_slew8733/X output (sg13g2_buf_16) (20, 346)
   u_coef.u_c.u_macro/A_DIN[2] input (29, 60)
   Wire capacitance: 0.429

``flow/common/channel_drivers.tcl`` now gives each channel a buffer of its own on every net that feeds macros in
more than one channel, 237 in all, before placement. The shared part of each net then stays in the lane column.

========================  ==========  ==========  ==========  ==========  ==========
figure                    run 8       run 9       run 10      run 11      run 12
========================  ==========  ==========  ==========  ==========  ==========
channel density           35%         20%         20%         20%         20%
extraction in the flow    nominal     nominal     nominal     scaled      scaled
channel drivers           no          no          no          no          yes
global route overflow     405         23          34          34          8
setup WNS, flow final     +0.298 ns   +0.441 ns   +0.296 ns   +0.092 ns   +0.150 ns
hold WNS, flow final      +0.121 ns   +0.133 ns   +0.109 ns   +0.107 ns   +0.114 ns
sign-off setup slack      not run     +0.036 ns   -0.019 ns   +0.058 ns   +0.223 ns
sign-off hold slack       not run     +0.101 ns   +0.080 ns   +0.080 ns   +0.115 ns
sign-off electrical       not run     4 pins      5 pins      3 pins      pass
tree spread, slow corner  0.369 ns    0.331 ns    0.303 ns    0.335 ns    0.171 ns
utilization               60.2%       60.0%       60.2%       60.2%       58.8%
lane column               59.8%       61.9%       62.0%       62.0%       62.1%
========================  ==========  ==========  ==========  ==========  ==========

Run 12 passed all eight checks. Its insertion runs from 1.19 to 1.36 ns. The sign-off's power and drop checks,
run on the top's workload with this netlist in the partitions, gave 34.3 mW and a static drop of 1.1 mV (0.095%)
with the supplies fed where the top's TopMetal2 straps cross the partition's TopMetal1 pins. Its DRC (23 minutes,
density not checked) and LVS passed, with the kit's SRAMs as black boxes. The final netlist proved equal to the
RTL with the scan enable held at 0 (``make kdbf_part-equiv``, 22 s), and a copy with one NAND made a NOR failed.
The function checks, the RTL and structure checks and the full sign-off run were not run on this layout.

Open
----

At placement run 12 reads -0.901 ns, all on paths from ``scan_en`` to the scan enables of the flops in the
channels. The flow's SDC times ``scan_en`` at the 8 ns period with a 4.0 ns input delay, while the signal only
switches in mode ``shift`` at 40 ns, and the repair at placement leaves a chain of buffers on its 2,270 loads.
The register paths read -0.15 ns and the SRAM reads +0.55 ns there, and the tree's repair closes the enable paths.
The capture flops of B0 and B1 still arrive up to 0.087 ns before their SRAM's clock pin.
