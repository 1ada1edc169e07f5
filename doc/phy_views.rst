PHY views
=========

The sample-link PHY ``slink_phy`` is a black box of 380 by 360 um that stands at the south edge of the spine, placed
at R0. Its digital pins face north toward the lane receivers, its receiver inputs face south toward the pads, and it
blocks Metal1 to Metal5. ``scripts/phy_views.py`` writes every view of it from one set of figures into the folder
that it is given (``build/slink_phy/`` in the build, by ``make views``). The LEF and the three Liberty files are also
committed in ``views/slink_phy/``, and only ``make views-update`` (the script's ``--update``) writes those copies.
``scripts/phy_views.py --check`` regenerates the LEF and Liberty in memory and fails on any difference from the
committed files, and the top's sign-off compares the committed copies with the built ones (its ``rebuilt`` check).

``rtl/slink_phy.sv`` holds the module's ports and no logic, so that the top's RTL elaborates around the black box.

Abstract
--------

The LEF macro is ``CLASS BLOCK`` with ``SYMMETRY X Y`` and its origin at the lower left corner. Every signal pin is a
Metal2 rectangle 1 um deep at the edge. Pin centres sit on multiples of 3.36 um, the smallest step that lies on both the
0.48 um Metal2 pitch of the technology LEF and the 0.42 um Metal2 tracks of the flow platform. The pins therefore land
on Metal2 tracks when the macro's x origin is a multiple of 3.36 um.

North edge, west to east (x of the pin centre in the macro's frame):

=======================  ===================  ================================================================
pins                     x (um)               order
=======================  ===================  ================================================================
``CCLK``                 10.08
``CFG_*``                16.80 to 97.44       ``CFG_LINK_RST``, ``CFG_LANE_EN[0:3]``, ``CFG_POLARITY[0:3]``,
                                              ``CFG_EQ[0:15]``
``WCLK``                 107.52
``LOCK``                 114.24
lane 0                   124.32 to 181.44     ``LANE0_VALID``, ``LANE0_FRAME``, ``LANE0_DATA[0:15]``
lane 1                   188.16 to 245.28     as lane 0
lane 2                   252.00 to 309.12     as lane 0
lane 3                   315.84 to 372.96     as lane 0
=======================  ===================  ================================================================

Pins are 0.26 um wide and 3.36 um apart within a group. One empty slot lies between ``CCLK`` and the settings,
between ``WCLK`` and ``LOCK`` and between the lanes, and two lie before ``WCLK`` and before lane 0.

On the south edge ``RX_P[n]`` lies at x = 47.04 + 94.08 n um and ``RX_N[n]`` 3.36 um east of it, one pair in each
quarter of the width. These pins are 1 um wide, ``USE ANALOG`` and ``DIRECTION INPUT``.

Supplies, all on TopMetal1:

========  ==================================================================================
net       shapes (um, macro frame)
========  ==================================================================================
VDD       four straps 6 wide centred at x = 23.75, 118.75, 213.75, 308.75 from y = 72 to 352,
          joined by a bar from y = 346 to 352
VSS       four straps 6 wide centred at x = 71.25, 166.25, 261.25, 356.25 from y = 60 to 340,
          joined by a bar from y = 60 to 66
AVDD      bar from y = 4 to 14, x = 1 to 379
AVSS      bar from y = 20 to 30, x = 1 to 379
========  ==================================================================================

Each supply is one connected shape, so a single via from the top's grid ties it. The analog band ends 30 um above the
macro's south edge and the digital supplies start at 60 um. A die-wide TopMetal2 strap of VDD or VSS must lie wholly
above y = 30 um of the macro, and the top's AVDD and AVSS straps run over their own bars.

Obstructions cover the whole outline on Metal1, Metal4 and Metal5. On Metal2 and Metal3 they stop 2 um short of the
north and south edges, which leaves the strip where the router reaches the pins. TopMetal1 holds only the supply
pins, and the router may use the rest of it and all of TopMetal2.

Every input pin has ``ANTENNAGATEAREA 0.2`` and every output ``ANTENNADIFFAREA 0.8`` on Metal2, with the pin's own
metal as ``ANTENNAPARTIALMETALAREA``, so the top's antenna check and repair see the nets into the macro.

Timing
------

Each Liberty file names its library after the kit's corner, so that it pairs with the standard cells of that corner.

======  =============================  =======  =================  =================  ============
file    library                        VDD (V)  lane delay (ns)    transition (ns)    leakage (mW)
======  =============================  =======  =================  =================  ============
slow    ``slink_phy_slow_1p08V_125C``  1.08     1.46 to 1.60       0.05 to 0.25       16.2 + 24.0
typ     ``slink_phy_typ_1p20V_25C``    1.20     0.80 to 0.91       0.04 to 0.18       18.0 + 24.0
fast    ``slink_phy_fast_1p32V_m40C``  1.32     0.40 to 0.49       0.03 to 0.13       19.8 + 24.0
======  =============================  =======  =================  =================  ============

The lane delay is the ``rising_edge`` arc from ``WCLK`` to every ``LANEn_DATA``, ``LANEn_VALID`` and ``LANEn_FRAME``
pin and to ``LOCK``, which changes on the word clock like the lanes. Its table spans a ``WCLK`` transition of 0.01 to 0.4 ns and a load of 1 to 100 fF, the outputs'
``max_capacitance``, so the delay stays within the specified 0.4 to 1.6 ns at every corner. Leakage is given per
``related_pg_pin`` as 15 mA from VDD at the corner's voltage and 20 mA from AVDD, which is 1.2 V at every corner.

These figures are the same at every corner:

==========================================  =====================================================
item                                        value
==========================================  =====================================================
``CCLK`` insertion                          1.1 ns, as ``min_clock_tree_path`` and ``max_clock_tree_path``
setup of every ``CFG_*`` pin to ``CCLK``    2.0 ns
hold of every ``CFG_*`` pin to ``CCLK``     1.4 ns
pin capacitance                             ``CCLK`` 8 fF, ``CFG_*`` 4 fF, ``RX_*`` 50 fF
max transition                              ``CCLK`` 0.3 ns, every other pin 0.5 ns
area                                        136,800 um2
==========================================  =====================================================

Setup and hold count from the ``CCLK`` pin, and the timer does not add the insertion to them. The specification
gives 2.0 ns of setup and 0.3 ns of hold without saying where they count, and each view takes the stricter reading:
the setup at the pin, and the hold at the internal flops, which are clocked 1.1 ns after the pin, so the pin is held
for 0.3 + 1.1 = 1.4 ns. Both stay the same at every corner, although the tree that drives the pin is faster at the
fast corner. The insertion reaches
the clock tree builder and ``report_clock_skew -include_internal_latency``, which shows it as the internal clock delay
of ``u_phy/CCLK``.

``WCLK`` has no arc, and the timer sees an ideal edge there. A path from ``LOCK`` starts on ``wclk`` like a lane
path and is timed under the crossing's ``set_max_delay`` into the lock synchronizer. The ``RX_*`` pins carry
capacitance and their related supplies, and no timing.

OpenSTA warns on every lane arc (1212 and 1214, timing group from output port) because ``WCLK`` is an output of the
cell. The arcs are still built, and a lane path starts at ``u_phy`` clocked by ``wclk``.

Layout and netlist
------------------

The GDS cell ``slink_phy`` holds its outline on layer 189/4 and each pin as metal (datatype 0), pin (datatype 2) and a
label on the text datatype 25 of its layer: Metal2 (10) for the signal pins and TopMetal1 (126) for the supplies. It
holds no device and no obstruction shape, so DRC of the top sees only real metal, and LVS compares the macro at its
pins with VDD, VSS, AVDD and AVSS as four nets. The SPICE file holds ``.SUBCKT slink_phy`` with all 112 pins and no
device. Both files are written again on every build and are not committed.

Checks
------

Run on the views as committed:

========================================================  ===========================================================
check                                                     result
========================================================  ===========================================================
``--check`` on the committed files                        passes, exit 0
``--check`` with one Liberty value changed, LEF removed   fails, exit 1, with a diff or the missing file
OpenROAD ``read_lef`` with the kit's technology LEF       112 pins, 5 obstruction layers, no warning
small routed design around the macro (R0, x origin        0 router DRC violations, 0 antenna violations, pins
on the 3.36 um step)                                      reached on both edges
OpenSTA ``read_liberty`` and a small netlist, each        lane arcs, setup, hold and leakage as in the tables above
corner
KLayout DRC of the kit on the GDS, density rules off      0 violations
Magic extraction of the GDS                               112 ports, four separate supply nets
========================================================  ===========================================================

The density rules are left to the top, since a cell that holds only pins cannot meet them and the top's fill covers
it. KLayout's LVS of the cell alone extracts no circuit from a layout without devices, so it is not a check here.
OpenSTA 3.1.0's ``report_lib_cell`` crashes on any cell with clock tree path arcs, its own ``write_timing_model``
output included, so the arcs were reported through the small netlist. That check ran before ``LOCK`` had its arc and
while the hold was 0.3 ns, and was not run again. The views as they stand are read by flat timing of the routed top,
where the ``LOCK`` path and the 1.4 ns hold of every ``CFG_*`` pin are timed (``runs/kdbf-phy-interface.rst``), and by
the top's sign-off.
