Integration notes
=================

``kdbf`` is delivered as one hard block of 3,012 by 2,264.32 um (6.82 mm2, aspect 1.33) that holds the top's own logic,
four placements of the hardened partition ``kdbf_part`` and the sample-link PHY ``slink_phy``. It is placed with its
south edge against the die's pad ring, with the timing controller abutting its west edge and the data-out block
across a channel to the east. Coordinates are given in the block's own frame, with the origin at its lower left
corner, as ``flow/kdbf/floorplan.py`` placed them. The notes are those of release 1.4, a new base of both levels that
keeps the pins, pin order and outline of release 1.3 (Release 1.4, below), which kept those of release 1.1. Figures
that name route 18 or run 41 come from release 1.1's layouts and hold for the geometry that later releases keep.

Outline
-------

==========  ===========================================  ==========================================
edge        neighbour                                    pins
==========  ===========================================  ==========================================
north       SoC clock, reset and test                    ``clk``, ``rst_n``, scan
west        timing controller, abutting                  ``desc_*``, VDD and VSS strap ends
east        data-out block, across a channel             ``out_*``, VDD and VSS strap ends
south       pad ring                                     ``phy_rx_p``, ``phy_rx_n``, AVDD, AVSS
==========  ===========================================  ==========================================

Inside the outline the partitions stand at the four corners and the spine (x = 1,255 to 1,757 um) runs between them
from the north edge down to the PHY. The south strips (y = 0 to 59.64 um) under the lower partitions hold the
descriptor port registers in the west and the output port registers in the east, and a plain channel of 24.68 um
(y = 1,149.64 to 1,174.32 um) separates the upper and lower partitions. :doc:`plan` (Floorplan) derives these sizes.

Placements
~~~~~~~~~~

=============  =============  ====================  ===========  ============================================
instance       cell           origin (um)           orientation  place
=============  =============  ====================  ===========  ============================================
``u_part0``    ``kdbf_part``  (0, 1,174.32)         R0           north-west
``u_part1``    ``kdbf_part``  (1,757, 1,174.32)     MY           north-east
``u_part2``    ``kdbf_part``  (0, 59.64)            R0           south-west
``u_part3``    ``kdbf_part``  (1,757, 59.64)        MY           south-east
``u_phy``      ``slink_phy``  (1,317.12, 0)         R0           south edge, centred in the spine
=============  =============  ====================  ===========  ============================================

The origin is the lower left corner of the placed instance. All four partitions are the same abstract of 1,255 by
1,090 um. The eastern copies are mirrored about the vertical axis, so that every partition's pins face the spine. The
PHY (380 by 360 um) stands with its x origin on a multiple of 3.36 um, which puts its Metal2 pins on the routing
tracks, and its south edge on the block's.

Keep-outs and layers
~~~~~~~~~~~~~~~~~~~~

The block uses every layer up to TopMetal2 across its whole outline. Signals are routed on Metal2 to TopMetal1, the
top's grid uses Metal1, TopMetal1 and TopMetal2, the partitions' grid Metal1, Metal5 and TopMetal1, and the PHY blocks
Metal1 to Metal5. SoC wiring must therefore stay outside the outline. The link pins and the AVDD and AVSS pins meet
the pad ring on the south edge.

The keep-outs inside the block are fixed in its layout and need nothing from the SoC:

==================================  ==================================================  ===========================
region                              extent (um)                                         use
==================================  ==================================================  ===========================
PHY keep-out                        x = 1,297.12 to 1,717.12, y = 0 to 380              no cells (hard)
corridors beside the keep-out       x = 1,255 to 1,297.12 and 1,717.12 to 1,757,        repeaters only
                                    y = 0 to 380
south strips beyond the port        x = 0 to 955 and 2,057 to 3,012, y = 0 to 59.64     repeaters only
registers
plain channels                      x = 0 to 1,255 and 1,757 to 3,012,                  repeaters only
                                    y = 1,149.64 to 1,174.32
partition halo                      1 um around each partition                          no cells
==================================  ==================================================  ===========================

Pins
----

Signal pins touch the edge. Metal2 pins are 0.2 um wide and 0.72 um deep, Metal3 pins 0.72 um deep and 0.2 um high.
Positions are pin centres.

=========================================  ===  =====  ======  ==========================  ======================
pins                                       dir  edge   layer   position (um)               pitch
=========================================  ===  =====  ======  ==========================  ======================
``desc_data[31:0]``, bit 0 lowest          in   west   Metal3  y = 2.10 to 54.18           1.68 um
``desc_valid``                             in   west   Metal3  y = 55.86
``desc_ready``                             out  west   Metal3  y = 57.54
``out_data[31:0]``, bit 0 lowest           out  east   Metal3  y = 3.78 to 42.84           1.26 um on average
``out_tag[7:0]``, bit 0 lowest             out  east   Metal3  y = 44.52 to 52.92          1.26 um on average
``out_valid``                              out  east   Metal3  y = 54.60
``out_ready``                              in   east   Metal3  y = 55.86
``clk``                                    in   north  Metal2  x = 1,506.24
``rst_n``, ``scan_mode``, ``scan_en``      in   north  Metal2  x = 1,502.88, 1,499.52,     3.36 um
                                                               1,496.16
``scan_in[27:0]``                          in   north  Metal2  x = 1,428.96 to 1,573.44    3.36 um, see below
``scan_out[27:0]``                         out  north  Metal2  x = 1,402.08 to 1,600.32    3.36 um, see below
``phy_rx_p[3:0]``, ``phy_rx_n[3:0]``       in   south  Metal2  x = 1,360.80 to 1,653.12    see below
=========================================  ===  =====  ======  ==========================  ======================

The east pins are snapped to the 0.42 um grid, so their spacing varies from 0.84 to 1.68 um. The scan pins flank
the clock, with the top's own chains nearest to it. From west to east:

=====================================  ==========================
pins, west to east                     x (um)
=====================================  ==========================
``scan_out[11]`` to ``scan_out[8]``    1,402.08 to 1,412.16
``scan_out[3]`` to ``scan_out[0]``     1,415.52 to 1,425.60
``scan_in[11]`` to ``scan_in[8]``      1,428.96 to 1,439.04
``scan_in[3]`` to ``scan_in[0]``       1,442.40 to 1,452.48
``scan_in[27]`` to ``scan_in[16]``     1,455.84 to 1,492.80
``scan_en``, ``scan_mode``, ``rst_n``  1,496.16 to 1,502.88
``clk``                                1,506.24
``scan_out[16]`` to ``scan_out[27]``   1,509.60 to 1,546.56
``scan_in[4]`` to ``scan_in[7]``       1,549.92 to 1,560.00
``scan_in[12]`` to ``scan_in[15]``     1,563.36 to 1,573.44
``scan_out[4]`` to ``scan_out[7]``     1,576.80 to 1,586.88
``scan_out[12]`` to ``scan_out[15]``   1,590.24 to 1,600.32
=====================================  ==========================

Link pads
~~~~~~~~~

The PHY's receiver inputs pass straight through to the south edge. Each link pin lies on the receiver pin that it
feeds and joins it with no wire. No cell lies on these nets. Below TopMetal1 no metal of the block lies inside the
PHY's outline but on the PHY's pin shapes, where the link pins stand and the wires to its north pins end. The SoC
reaches the link pins from the south, outside the block.

=================  ===========================  ==============  =========================================
pin                x (um), n = 0 to 3           PHY pin         load
=================  ===========================  ==============  =========================================
``phy_rx_p[n]``    1,360.80 + 94.08 n           ``RX_P[n]``     50 fF, analog input, untimed
``phy_rx_n[n]``    1,370.88 + 94.08 n           ``RX_N[n]``     50 fF, analog input, untimed
=================  ===========================  ==============  =========================================

Power
-----

VDD and VSS feed the top's grid and, through it, the partitions and the digital part of the PHY. AVDD and AVSS reach
only the supply bars of the PHY and touch nothing else. LVS of the block compares its 148 ports, AVDD and AVSS among
them, and passed (release 1.2, whole sign-off). In its extraction AVDD and AVSS are each one net that joins its
four pins and the PHY's pin of the same name, and nothing else (``runs/kdbf-signoff.rst``, ``make check-supplies``).

=======  =========  ============  ====================================================================================
net      layer      edge          pins (um)
=======  =========  ============  ====================================================================================
VDD      TopMetal2  west, east    28 straps 10 um wide, centred at y = 40 + 80 k (k = 0 to 27, so 40 to 2,200)
VSS      TopMetal2  west, east    28 straps 10 um wide at y = 80 + 80 k (80 to 2,240), and one at y = 14
AVDD     TopMetal2  south         four pins of 10 by 10 um at x = 1,341.74, 1,436.24, 1,530.74 and 1,625.24
AVSS     TopMetal2  south         four pins of 10 by 10 um at x = 1,388.99, 1,483.49, 1,577.99 and 1,672.49
=======  =========  ============  ====================================================================================

The VDD and VSS straps cross the whole width and end in a pin at both edges, so the SoC can feed each from the west,
the east or both. The VSS strap at y = 14 um runs along the south edge in two pieces, from the west edge to
x = 1,305.2 um and from 1,681 um to the east edge, clear of the analog straps. The top's rows also leave Metal1 rail
ends at the west and east edges in the south strips and the plain channels. They belong to VDD and VSS and need no
connection.

The AVDD straps run from the south edge to the PHY's AVDD bar at y = 4 to 14 um, and the AVSS straps to its AVSS bar
at y = 20 to 30 um. No VDD or VSS strap crosses them.

Currents
~~~~~~~~

The figures are averages over the testbench's ``workload`` run at the typical corner (1.2 V), from the sign-off's
power check of grade 125. The PHY's figures are the supply currents of the specification, which its views state as
leakage, and each partition counts with its own workload run, so all of them are estimates. The top's own figure is the
sign-off's total of 183.84 mW less the four partitions (125.77 mW) and the PHY (42.0 mW). At grade 133 the same cycles
take 7.5 ns, and the testbench's runs cannot give the power there (``runs/release-1.5.rst``): its internal and
switching power are scaled from grade 125's by 8/7.5.

==========  =====================  ===================  ===================  ===================================
supply      consumer               grade 125 (8.0 ns)   grade 133 (7.5 ns)   run
==========  =====================  ===================  ===================  ===================================
VDD         top's own cells        16.1 mW, 13.4 mA     17.1 mW, 14.3 mA     release 1.5 top, whole sign-off
VDD         each partition         31.4 mW, 26.2 mA     33.5 mW, 27.9 mA     release 1.5 partition, whole sign-off
VDD         PHY                    18.0 mW, 15 mA       18.0 mW, 15 mA       specification
VDD         block                  159.8 mW, 133 mA     169.3 mW, 141 mA     sum of the above
AVDD        PHY                    24.0 mW, 20 mA       24.0 mW, 20 mA       specification
==========  =====================  ===================  ===================  ===================================

Static IR drop
~~~~~~~~~~~~~~

The sign-off feeds each net of the top at its TopMetal2 pins, and each partition where the top's straps cross its
TopMetal1 pins, as ideal sources. The drops therefore count from the pins, and the SoC's own drop up to them comes on
top. The specification's 3% on VDD is shared as 2.0% for the top's grid and 1.0% inside a partition, because the
drops of the two levels add.

======  ===============  =======  ==================  ==================================
net     level            limit    static drop         run
======  ===============  =======  ==================  ==================================
VDD     top              2.0%     0.389% (4.67 mV)    release 1.5 top, whole sign-off
VSS     top              2.0%     0.097% (1.16 mV)    release 1.5 top, whole sign-off
VDD     partition        1.0%     0.145% (1.74 mV)    release 1.5 partition, whole sign-off
VSS     partition        1.0%     0.103% (1.23 mV)    release 1.5 partition, whole sign-off
AVDD    PHY supply       2.0%     0.217% (2.60 mV)    release 1.5 top, whole sign-off
AVSS    PHY supply       2.0%     0.249% (2.99 mV)    release 1.5 top, whole sign-off
======  ===============  =======  ==================  ==================================

The drops are grade 125's. The top's worst VDD point is at the east end of the south strip, among the hold buffers of
the output ports, 16 um above the VDD strap at y = 40 um. The VDD drops of the two levels add to 0.534% against the 3%.
At grade 133 the currents are 6% higher, and the drops scale with them.

Clock
-----

``clk`` enters at the middle of the north edge and is driven, in the constraints, by ``sg13g2_buf_8``. It runs at
8.0 ns (125 MHz) or, at grade 133, 7.5 ns (133 MHz) in operation and at 40.0 ns (25 MHz) in scan shift. A trunk of
delay cells carries it down the spine to the root of the tree, so that every core-clock sink is clocked 4.45 to
4.85 ns after the port at the slow corner without derates. The sinks are every flip-flop of both levels, the clock
pins of the 20 SRAMs, and the PHY's internal flops, counted at its ``CCLK`` pin plus 1.1 ns. With the 5% derates and
common-path credit the latest arrival must stay at or below the specification's 5.1 ns and the spread at or below
0.8 ns. The arrivals do not depend on the grade.

=====================================  ===================  =================  ==========================
figure                                 result               limit              run
=====================================  ===================  =================  ==========================
core-clock sinks                       16,094                                  release 1.5, clock report
arrival without derates                4.513 to 4.764 ns    4.45 to 4.85 ns    release 1.5, clock report
mean arrival                           4.655 ns             4.6 ns or later    release 1.5, interface
latest arrival with derates            5.002 ns             5.1 ns             release 1.5, clock report
the same on the later cell Liberty     5.040 ns             5.1 ns             release 1.5, clock report
spread with derates, slow corner       0.411 ns             0.8 ns             release 1.5, clock report
spread with derates, fast corner       0.742 ns             0.8 ns             release 1.5, clock report
=====================================  ===================  =================  ==========================

Neighbours
~~~~~~~~~~

The timing controller and the data-out block are balanced to 5.1 ns from their own clock inputs. The port budgets
assume that the SoC brings ``clk`` to this block's port and to their clock inputs at the same time, so that their
registers are clocked 5.1 ns after the same edge.

The port delays count from the mean clock arrival at the top's own registers, which the SDC takes as the arrival at
the register closest to that mean, at every corner. The block's port registers are clocked before the neighbours'
5.1 ns, so a word from the controller leaves later than that reference and a word to the data-out block is taken
later. The SDC therefore adds the offset to the input ``-max`` delays and subtracts it from the output ``-min``
delays of ``desc_*`` and ``out_*``. The offset and its value at each corner are derived in :doc:`budgets`, section
Top-level ports.

PHY clocks
~~~~~~~~~~

The PHY's word clock (``wclk``, 50 MHz, asynchronous to ``clk``) starts at its ``WCLK`` pin inside the block and
reaches no port, apart from ``scan_out[27]`` in operation (Test, below).

The PHY's ``CCLK`` is a sink of the core tree inside the block. Its 25 settings pins (``CFG_LINK_RST``,
``CFG_LANE_EN[3:0]``, ``CFG_POLARITY[3:0]``, ``CFG_EQ[15:0]``) are driven by registers of ``kdbf_phy_ctrl``. The
specification gives them 2.0 ns of setup and 0.3 ns of hold without saying where they count, and the PHY's views take
the stricter reading of each. Setup is 2.0 ns at the ``CCLK`` pin, and hold is 0.3 ns at the internal flops, which are
clocked 1.1 ns after the pin, so the pin is held for 0.3 + 1.1 = 1.4 ns. The views are this project's, written from
the specification. Views delivered with the PHY itself take their place, and the top's timing must then be run
again.

Port budgets
------------

The descriptor and output budgets are the specification's and apply in both modes. The scan budgets are the
project's, derived in :doc:`budgets`. Every ``desc_*`` and ``out_*`` port goes straight to or comes straight from a
register at the port (:doc:`interface`). Delays count from the reference given under Neighbours.

=========================================  ===  =====  ====================  ====================  ================
ports                                      dir  edge   ``-max`` delay        ``-min`` delay        driver or load
=========================================  ===  =====  ====================  ====================  ================
``desc_data[31:0]``, ``desc_valid``        in   west   3.2 ns plus offset    0.0 ns                ``sg13g2_buf_2``
``desc_ready``                             out  west   3.2 ns                0.0 ns less offset    10 fF
``out_data``, ``out_tag``, ``out_valid``   out  east   4.0 ns                0.0 ns less offset    20 fF
``out_ready``                              in   east   4.0 ns plus offset    0.0 ns                ``sg13g2_buf_2``
``scan_in``, ``scan_en``, ``scan_mode``    in   north  2.0 ns                0.0 ns                ``sg13g2_buf_2``
``scan_out[27:0]``                         out  north  2.0 ns                0.0 ns                20 fF
``rst_n``                                  in   north  8.0 ns maximum delay  no hold check         ``sg13g2_buf_2``
``clk``                                    in   north  clock                                       ``sg13g2_buf_8``
=========================================  ===  =====  ====================  ====================  ================

The link pads carry no timing. The partitions' own port budgets apply inside the block only and are derived in
:doc:`budgets`.

The figures below are release 1.2's, with the neighbours' offset in the port delays (``make report-interface``,
worst of both modes):

=========================================  =========  =================================================  ==============
check                                      figure     worst path                                         mode, corner
=========================================  =========  =================================================  ==============
output setup slack                         +0.506 ns  to ``out_tag[2]``                                  func, slow
output hold slack                          +0.235 ns  to ``out_data[11]``                                func, fast
input setup slack                          +0.615 ns  ``out_ready`` to ``u_merge.out_data[24]``          func, slow
input hold slack                           +0.116 ns  ``desc_data`` to ``u_dec.skid_word[23]``           func, fast
PHY settings, hold 1.4 ns at ``CCLK``      +0.105 ns  to ``u_phy/CFG_EQ[10]``                            func, fast
PHY settings, setup 2.0 ns at ``CCLK``     +1.114 ns  to ``u_phy/CFG_LINK_RST``                          func, slow
=========================================  =========  =================================================  ==============

In mode ``func`` the 118 port registers lie within 0.065 ns of the mean clock arrival at the slow corner (limit
0.5 ns), in the top's whole sign-off of release 1.2.

Reset
-----

``rst_n`` is active low and asserted asynchronously. A reset synchronizer releases it into each clock domain, so the
SDC bounds its paths by a maximum delay of 8.0 ns and checks no hold at the port. The partitions take the
synchronized reset through a register at their port and reset synchronously, so ``clk`` must run while ``rst_n`` is
low. ``rst_n`` may be low for as little as one cycle of ``clk``, and the reset check holds it low for 16 cycles.
``desc_ready`` and ``out_valid`` are low while the core domain is in reset and may rise in the first cycle after it
ends. What a reset clears is given in :doc:`plan`.

Test
----

Scan is full, with clock gating, in 28 chains. The block has two modes, and in each the SoC or the tester holds the
test ports as follows:

==================  ==================================  ================================================
port                mode ``func``                       mode ``shift``
==================  ==================================  ================================================
``clk``             8.0 ns                              40.0 ns
``scan_mode``       0                                   1
``scan_en``         0                                   1 to shift, 0 to capture
``scan_in[27:0]``   0                                   chain data
``scan_out[27:0]``  no meaning                          chain data
``rst_n``           asynchronous reset                  1 while ``clk`` runs
==================  ==================================  ================================================

With ``scan_mode`` at 1, ``kdbf_clock_mux`` clocks the word-clock domain from ``clk`` and the reset synchronizers
are bypassed, so ``rst_n`` reaches every asynchronous reset directly. The PHY's word clock is not used then. While
``scan_en`` is high every clock gate is open. Mode ``shift`` leaves ``scan_en`` free, so shift and capture are both
timed, and both at the 40 ns period. No capture at 125 MHz is timed. In operation each ``scan_out`` shows the last
flop of its chain, and ``scan_out[27]`` then changes on the word clock.

==========  ========================================  =====================================  ==============
chains      ports                                     flops                                  length
==========  ========================================  =====================================  ==============
0 to 15     ``scan_in[4p+c]`` to ``scan_out[4p+c]``   chain c of ``u_part<p>``, no flop of   560 to 562
                                                      the top
16 to 26    ``scan_in[k]`` to ``scan_out[k]``         the top's core-clock flops             600 to 603
27          ``scan_in[27]`` to ``scan_out[27]``       the word-clock flops                   682
==========  ========================================  =====================================  ==============

The lengths are those of release 1.2's scan check, which shifted a pattern through all 28 chains, and equal release
1.1's. No chain holds more than 1,000 flops, and none ends on a synchronizer's first stage. The longest chain takes 682 shifts, 27.3 us at
25 MHz. The SRAMs have no test access at the block's pins, because their wrappers tie the BIST inputs inactive, and
the PHY is in no chain.

Cell Liberty revision
---------------------

Both levels were signed off with the flow platform's copy of the kit's cell Liberty, revision 0.1.3, which the
sign-off and the partition's flow read. The kit's own files are revision 0.1.4, which the top's flow reads. Its
wider input capacitance ranges make the design read slower, and the partition's routed sizing ECO is timed against
both revisions (``runs/kdbf_part-later-liberty.rst``). The figures below are flat timing and the clock report of
both levels on the ECO layout of release 1.1 with the partition's run 41 (``runs/kdbf-eco.rst``).

========================  ==============  ==============  ===========================
figure                    0.1.3           0.1.4           run
========================  ==============  ==============  ===========================
func slow setup WNS       +0.286 ns       +0.052 ns       1.1 ECO, flat timing
func fast hold WNS        +0.085 ns       +0.068 ns       1.1 ECO, flat timing
shift slow setup WNS      +1.199 ns       +1.131 ns       1.1 ECO, flat timing
shift fast hold WNS       +0.085 ns       +0.062 ns       1.1 ECO, flat timing
latest sink, derated      5.007 ns        5.049 ns        1.1 ECO, clock report
spread                    0.386 ns        0.421 ns        1.1 ECO, clock report
========================  ==============  ==============  ===========================

An SoC timed on revision 0.1.4 therefore sees the block meet timing, with less margin than the sign-off shows.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff`` from the last layouts of both levels, each file named after
its level:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - files
     - content
   * - ``kdbf.gds``
     - the block, with the partition, SRAM and PHY cells merged in
   * - ``kdbf_part.gds``, ``slink_phy.gds``
     - the partition, and the PHY's outline and pins
   * - ``kdbf.lef`` and the Liberty of ``kdbf``
     - the block's abstract, and its timing at the slow, typical and fast corners
   * - ``kdbf_part.lef``, ``kdbf_part_slow.lib``, ``kdbf_part_typ.lib``, ``kdbf_part_fast.lib``
     - the partition's abstract and timing
   * - ``slink_phy.lef``, ``slink_phy_slow.lib``, ``slink_phy_typ.lib``, ``slink_phy_fast.lib``
     - the PHY's abstract and timing, written by this project
   * - ``kdbf.v``, ``kdbf_part.v``
     - final netlists, the top's with ``kdbf_part`` and ``slink_phy`` as instances
   * - ``kdbf.spef``, ``kdbf_slow.spef``, ``kdbf_fast.spef``, and the same for ``kdbf_part``
     - the final stage's extraction at the typical, slow and fast corners, as given under Parasitics by corner
   * - ``kdbf.func.sdc``, ``kdbf.shift.sdc``, ``kdbf_part.func.sdc``, ``kdbf_part.shift.sdc``
     - the constraints of each level by mode, each reading on its own: the sourced files are inlined and the
       mean-arrival reference is the register that it picks on the layout
   * - ``kdbf_part.ports.sdc``
     - the port budgets that the partition closes against
   * - ``kdbf_part_budgets.txt``
     - the top's share of every partition port at each placement, against the 4.0 ns budget (:doc:`budgets`)
   * - ``kdbf_clock_sinks.txt``
     - every core-clock sink's arrival at the slow corner with and without derates and at the fast corner, and the
       latest insertion and spread against 5.1 ns and 0.8 ns
   * - ``kdbf_views_against_flat.txt``
     - the block's Liberty views against flat timing of both levels, port group by port group and arc class by arc
       class at the slow, typical and fast corners, the views derated as given under Timing views and derates
   * - ``kdbf_spares.txt``, ``kdbf_part_spares.txt``
     - each level's spare cells by cluster, with place, orientation and the nets on their pins; cells that a fix
       took are marked used
   * - ``kdbf_scan_chains.txt``, ``kdbf_part_scan_chains.txt``
     - each chain traced in the level's stitched netlist, with its ports, length and inversion and its flip-flops in
       shift order from ``scan_in``
   * - ``manifest.txt``
     - every file with its size, SHA-256, commit and the stage and log that made it

The PHY's cell in ``kdbf.gds`` holds only its outline, its pin shapes and its obstruction drawn on Metal1 to Metal5, so the PHY's own layout must replace the cell
``slink_phy`` when the SoC is merged.

Parasitics by corner
~~~~~~~~~~~~~~~~~~~~

Every corner's parasitics in the set, in the views and in flat timing are the sign-off's corner definitions. The final
stage of each level (``flow/common/extract.tcl``) extracts the routed layout once with the kit's OpenRCX rules, with
the cut resistances of the kit's technology LEF (22 ohm a contact, 20 ohm a via from ``Via1`` to ``Via4``, 4 ohm a
``TopVia1``, 2.2 ohm a ``TopVia2``), and writes each corner from that extraction (``flow/common/scale_spef.py``):

==========  =================================  ===========  ==========  =========================================
corner      SPEF of the set                    capacitance  resistance  used by
==========  =================================  ===========  ==========  =========================================
slow        ``kdbf_slow.spef``,                1.12 x       nominal     the slow views, flat timing and the
            ``kdbf_part_slow.spef``                                     budgets at the slow corner
typical     ``kdbf.spef``, ``kdbf_part.spef``  nominal      nominal     the typical views
fast        ``kdbf_fast.spef``,                0.88 x       nominal     the fast views, flat timing and the
            ``kdbf_part_fast.spef``                                     budgets at the fast corner
==========  =================================  ===========  ==========  =========================================

The sign-off extracts the same layout with the same rules and cut resistances and scales capacitance alone by the
same factors, so the SoC times the block on the parasitics that it was signed off with. In release 1.0 the flows
scaled resistance and capacitance together by 1.11 and 0.89. The flows' own repair after routing uses the same
corners.

Timing views and derates
~~~~~~~~~~~~~~~~~~~~~~~~

The block's Liberty views (``kdbf_slow.lib``, ``kdbf_typ.lib``, ``kdbf_fast.lib``) and the partition's are written by
the timer from the routed layout, one corner in each session, on the parasitics above and with the level's own
constraints, whose 5% derates (0.95 early, 1.05 late) apply to every cell and net delay inside. The arcs then follow one
convention:

* check arcs (``setup_rising``, ``hold_rising`` at the inputs) hold the block's derates, since the internal data and
  clock paths they stand for were derated when they were written;
* delay arcs (``rising_edge``, from ``clk`` to each output) are written without derates.

The views also carry the tree's insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the
comparison below does not judge on their own. The figures under Clock, from the clock report, are the ones to balance
the SoC's tree against.

The SoC therefore derates the block's cell delays with its own OCV and leaves the block's checks alone. In OpenSTA,
with the block placed as ``u_kdbf``:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_cells u_kdbf]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_kdbf]

A plain ``set_timing_derate -early 0.95`` and ``-late 1.05`` on the whole design does the same for the block, since
it derates cell and net delays and not checks. A ``-cell_check`` derate on the block counts the derates twice in its
setup and hold arcs. The top applies the partition's views in the same way: its constraints derate every cell delay,
the partitions' included, and no check.

``make handoff-views`` holds the views to this convention. It times each port group's worst setup and hold path flat,
on both levels' netlists and the parasitics above with the block's derates, and through the view in a wrapper with
the two commands above, at the slow, typical and fast corners, and requires each arc class at each corner to read at
most 0.010 ns above flat and 0.025 ns below. The figures, from the ECO layout of release 1.1 on run 41:

==========  ======================  =======  ===============  ===============
corner      arc class               paths    most above flat  most below flat
==========  ======================  =======  ===============  ===============
slow        setup                   3        0.000 ns         0.000 ns
slow        hold                    3        0.000 ns         0.000 ns
slow        clock to output, late   4        0.000 ns         0.014 ns
slow        clock to output, early  4        0.000 ns         0.000 ns
typical     setup                   3        0.000 ns         0.000 ns
typical     hold                    3        0.000 ns         0.000 ns
typical     clock to output, late   4        0.000 ns         0.008 ns
typical     clock to output, early  4        0.000 ns         0.000 ns
fast        setup                   3        0.000 ns         0.000 ns
fast        hold                    3        0.000 ns         0.000 ns
fast        clock to output, late   4        0.000 ns         0.003 ns
fast        clock to output, early  4        0.000 ns         0.001 ns
==========  ======================  =======  ===============  ===============

A copy of the views whose clock-to-output arcs hold the late derate as well (``tests/cases/view_arc_class.py``) fails
the comparison at every corner: its outputs read up to 0.415 ns below flat for setup and 0.349 ns above it for hold
(``runs/checks-bad-inputs.rst``).

ECO of release 1.1
------------------

Release 1.1 rejects a PULSE whose short-gate count S is over 512, with a BAD_PARAM status word, as release 1.0.1
already rejects one whose gate count N is 0 or over 512 (:doc:`plan`, Descriptors). A controller that never sends S
over 512 sees no change. The block's layout is that of release 1.0.1, route 18, with six cells added by a functional
ECO (``eco/plan.rst`` at commit 020b8fc, ``runs/kdbf-eco.rst``). Pins, outline, grid, clock tree and every cell of
route 18 stay where they were, and the partition is unchanged.

==========================  ======================================================================================
item                        change
==========================  ======================================================================================
cells added                 ``u_dec.pulse_short_nor0`` to ``nor2`` (sg13g2_nor3_1), ``u_dec.pulse_short_nand3``,
                            ``u_dec.pulse_short_nand2`` and ``u_dec.pulse_short_and2``, beside the descriptor
                            decoder's parity gates at x = 1,257 to 1,287 um, y = 393 to 469 um
fill                        6 fill cells removed under the new cells and 10 added in what they left
nets routed again           ``u_dec.head_word[0]`` to ``[9]``, the decoder's N-check net ``_20487_``, and the six
                            new nets; no other net changed
==========================  ======================================================================================

Slack of the touched paths, worst of each group, on the ECO stage's own extraction:

================================  ===========  ===========  ===========  ===========
path                              slow setup   fast hold    slow setup   fast hold
                                  1.0.1 (ns)   1.0.1 (ns)   1.1 (ns)     1.1 (ns)
================================  ===========  ===========  ===========  ===========
into ``u_dec.word_gates_ok``      4.328        0.409        4.445        0.395
through ``u_dec.head_word[9:0]``  3.946        0.242        3.994        0.255
through the six new nets          none         none         5.480        0.395
================================  ===========  ===========  ===========  ===========

The hand-off set of release 1.1 against that of release 1.0.1, file by file (``scripts/handoff_diff.py``):

=================================================  =================================================================
files                                              against release 1.0.1
=================================================  =================================================================
``kdbf.lef``                                       equal, byte for byte
``kdbf.gds``                                       changed: the six cells, the fill and the rerouted nets
``kdbf.v``                                         changed: the six cells and nets, and the register's D pin
``kdbf.spef``, ``kdbf_slow.spef``,                 changed: the 17 routed nets, and the coupling of the wires
``kdbf_fast.spef``                                 beside them
``kdbf_slow.lib``, ``kdbf_typ.lib``,               changed in numbers only, by at most 0.055 ns (the setup arc of
``kdbf_fast.lib``                                  ``desc_valid``, slow, which needs 0.055 ns less), through the
                                                   coupling of the rerouted ``head_word`` nets beside the
                                                   descriptor port's paths in the south strip
``kdbf.func.sdc``, ``kdbf.shift.sdc``              equal but for the layout digest in their header
``kdbf_clock_sinks.txt``,                          changed in numbers only, by at most 0.002 ns
``kdbf_part_budgets.txt``
``kdbf_views_against_flat.txt``                    changed: the views still meet flat timing in all 12 arc classes
every ``kdbf_part`` and ``slink_phy`` file         equal, byte for byte
=================================================  =================================================================

An SoC that has integrated release 1.0.1 therefore keeps its floorplan, pins, grid connections and LEF, and takes the
new GDS, netlist, parasitics and Liberty views of the block.

Open
----

* The neighbours' insertion at the fast corner is not given by the specification and is taken to scale with this
  block's tree. The port delays carry the slow corner's offset at every corner.
* The top's whole sign-off leaves the kit's extra DRC rules out, as it may above 10,000 cells. They ran in a variant
  of its configuration (``signoff/kdbf-extra.toml``) on the GDS of route 13, of route 18 and of the ECO of release
  1.1 and found no marker
  (``runs/kdbf-signoff.rst``, DRC with the extra rules). The density rules have not been run at the top. LVS takes
  the partitions and the PHY as black boxes, the partition being checked in its own sign-off and the PHY having no
  devices.
* Power and IR drop are estimates, since the PHY's figures come from its views and glitch power is left out.
* Flat timing and the per-placement budgets cover the slow and fast corners, and the views against flat timing the
  typical corner as well. The clock report covers mode ``func`` only.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and new layouts of both levels, synthesized from the 1.1 RTL, which hold
spare cells for later fixes in the metal layers alone (:doc:`plan`, Spare cells). ``LANES`` stays 4 and the latency
59 to 62 cycles. The abstracts that the SoC has integrated stay as they are.

Abstracts
~~~~~~~~~

The sign-off of each level holds ports, pins, pin order and outline to release 1.1's final layout of that level
(``frozen``, 0 changes each). The hand-off LEFs were compared with release 1.1's rule by rule
(``scripts/lef_compare.py``, ``runs/release-1.2.rst``):

======================================  ==========================================  ==========================================
rule                                    ``kdbf``                                    ``kdbf_part``
======================================  ==========================================  ==========================================
size and class                          equal, 3,012 x 2,264.32 um, BLOCK           equal, 1,255 x 1,090 um, BLOCK
pin names and order                     equal, 148 pins                             equal, 133 pins
pin direction and use                   equal                                       equal
signal pin shapes                       equal, 144 pins on Metal2 and Metal3        equal, 131 pins on Metal3
supply pin shapes                       equal, 4 pins (VDD, VSS, AVDD, AVSS)        equal, VDD and VSS on TopMetal1
obstructions                            equal, one rectangle a layer                equal, one rectangle a layer
antenna values                          changed on 131 of 148 pins                  changed on 129 of 133 pins
======================================  ==========================================  ==========================================

The antenna values describe the wires inside the block behind each pin, which the new layouts route differently.
An SoC that has integrated release 1.1 keeps its floorplan, pins and grid connections, and takes the new LEF for its
antenna figures along with the new GDS, netlists, parasitics and timing views.

Timing views
~~~~~~~~~~~~

The views of both levels hold the same arcs as release 1.1's, class by class, with tables that moved with the new
placement and clock tree (``scripts/lib_compare.py``, the largest change of any table entry, slow and fast corners):

======================  =====  ===================  ===================  =====  =====================  =====================
arc class               top    top slow (ns)        top fast (ns)        part   partition slow (ns)    partition fast (ns)
======================  =====  ===================  ===================  =====  =====================  =====================
setup                   64     1.263 (``rst_n``)    0.486 (``rst_n``)    85     0.850 (``cfg_start``)  0.338 (``cfg_start``)
hold                    63     0.812                0.325                85     0.757                  0.295
clock to output         70     1.034                0.341                44     0.657 (``cq_valid``)   0.223 (``cq_valid``)
clock insertion, late   1      0.059                0.041                1      0.019                  0.033
clock insertion, early  1      0.247                0.128                1      0.042                  0.016
======================  =====  ===================  ===================  =====  =====================  =====================

The largest changes sit at the tables' far corners of input slew and load. The views are held to flat timing of
both levels in every arc class (``kdbf_views_against_flat.txt`` in the hand-off set), and the per-placement budgets
to 4.0 ns (``kdbf_part_budgets.txt``).

Spare cells
~~~~~~~~~~~

======================  ============================  ============================
figure                  ``kdbf`` (own cells)          ``kdbf_part`` (each)
======================  ============================  ============================
clusters                58                            58
spare cells             638, 1.66% of the level's     638, 2.27% of the level's
tie cells               232                           232
spare flip-flops        58, on ``clk`` leaves         58, on ``clk`` leaves
farthest cell           136.6 um from a cluster       93.5 um from a cluster
======================  ============================  ============================

The 290 spare flip-flops of the block (58 at the top, 232 in the four placements) are core-clock sinks, so the clock
report counts 15,915 sinks where release 1.1 counted 15,625. Each level's spare map in the hand-off set
(``kdbf_spares.txt``, ``kdbf_part_spares.txt``) lists every cluster with its centre and every cell with its master,
place, orientation and the nets on its pins.

Release 1.3
-----------

Release 1.3 sends one BAD_PARAM for a run of rejected PULSEs (:doc:`plan`, Descriptors). The change is a metal-only
ECO on the routed top of release 1.2 (``eco/plan.rst`` at commit 898cf6f, ``runs/kdbf-eco-1.3.rst``): every cell,
fill cell included, keeps its master, place and orientation, and the fix is wired from seven spare cells of cluster
``spare_c36``, at about (1,508, 698) um, north of the descriptor decoder. The partition is release 1.2's, file for file.

Masks
~~~~~

Only Metal1, Via1, Metal2, Via2 and Metal3 change, on 20 nets: 12 of release 1.2 and 8 new. The sign-off's frozen
check holds the base layers, Via3 to TopMetal2, the ports, pins, pin order, outline and clock tree to release 1.2's
final layout. An SoC that has taped out release 1.2 needs new masks for those five layers alone.

Changes against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Function: a rejected PULSE that follows a rejected PULSE sends no BAD_PARAM. REPORT's lost-word count keeps its
  meaning: a run's BAD_PARAM is counted once if it finds the queue full, and the later PULSEs of the run count
  nothing.
* Scan: the spare flip-flop ``spare_c36_sdfrbp_1_0`` holds the run and stands in chain 25 between
  ``u_dec.in_phy`` and ``u_dec.free_hold[6]``, so chain 25 shifts 603 flip-flops. The longest chain, and so the
  shift count of 810, is unchanged. The test patterns of release 1.2 need the new flip-flop in chain 25, as
  ``kdbf_scan_chains.txt`` in the hand-off set lists it.
* Spare map: ``kdbf_spares.txt`` marks the seven cells of ``spare_c36`` as used, and 631 of the top's 638 cells stay
  spare on their ties. The partition's map is unchanged.
* Clock: the flip-flop was a sink of ``clknet_leaf_175_clk`` from release 1.2 on, so the clock tree and the count of
  15,915 sinks stay as they were.
* Views: the top's LEF equals release 1.2's, and its timing views hold the same arcs (``runs/release-1.3.rst``).

Release 1.4
-----------

Release 1.4 is a new layout of both levels from RTL with lower power (``runs/release-1.4.rst``). For the SoC it
changes the following, and nothing else:

=============================  ======================================================================================
item                           change against release 1.3
=============================  ======================================================================================
LEF of both levels             equal but for antenna values: 130 of 133 partition pins and 134 of 148 top pins
                               (``make compare-1.3``); size, class, pins, pin order, shapes and obstructions equal
ports, pins, outline           0 changes at both levels, held by both sign-offs against release 1.3's layouts
power                          the block draws 160.0 mW from VDD (133 mA) against 178.5 mW, a partition 31.5 mW
top's timing views             the same arcs; clock insertion up to 0.068 ns apart, port arcs up to 1.08 ns
partition's timing views       the same arcs; clock insertion up to 0.250 ns later at the slow corner
clock                          latest sink 5.001 ns (5.045 ns on the kit's later cell Liberty), spread 0.464 ns
GDS, netlists, SPEF            new
SDC                            the same constraints
=============================  ======================================================================================

The testbench, the workload case and every interface are release 1.3's. Inside the partition a coefficient word is
now written as two half-word writes in consecutive cycles. The partition therefore takes ``cfg_coef_we`` in no two
consecutive cycles, which the top's decoder meets, since each coefficient word takes two descriptor words
(``doc/interface.rst``).


Release 1.5
-----------

Release 1.5 is a new layout of both levels that signs off at two grades of ``clk``, 8.0 ns and 7.5 ns
(``runs/release-1.5.rst``). For the SoC it changes the following, and nothing else:

=============================  ======================================================================================
item                           change against release 1.4
=============================  ======================================================================================
grade 133                      ``clk`` at 7.5 ns with every other constraint as at 8.0 ns; the SDC of each level, mode
                               and grade in the hand-off (``kdbf.func.133.sdc`` and so on), and the partition's port
                               budgets at half the period, 3.75 ns, with a table for each grade
latency                        one cycle more at 7.5 ns: 60 or 61 cycles, 62 or 63 for a window's gate 0
                               (:doc:`interface`, Latency); the controller tags range gates by its grade's count
LEF of both levels             equal but for antenna values: 130 of 133 partition pins and 134 of 148 top pins
                               (``make compare-1.4``); size, class, pins, pin order, shapes and obstructions equal
ports, pins, outline           0 changes at both levels, held by both sign-offs against release 1.4's layouts
timing views                   the same arcs at both levels
power                          159.8 mW from VDD (133 mA) at 8.0 ns, against 160.0 mW; about 169.3 mW (141 mA)
                               at 7.5 ns
clock                          latest sink 5.002 ns (5.040 ns on the kit's later cell Liberty), mean 4.655 ns,
                               spread 0.742 ns at the fast corner
GDS, netlists, SPEF            new
=============================  ======================================================================================

The RTL, the testbench, the workload case and every interface are release 1.4's. At grade 133 the testbench's
latency window (59 to 60 cycles, its count at 8.0 ns) fails every run, so that grade's sign-off is open on the checks
that need those runs; every timing, clock, grid and layout check of grade 133 passes.
