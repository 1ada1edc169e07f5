Top level, clock tree
=====================

The clock tree stage hangs the 72 word-clock capture flops on a two-level branch of their own (one first-level
buffer a lane, leaves of six flops) and moves each first-level buffer onto the net of the word-clock mux's output,
builds the core and word clock trees with the partitions' and the PHY's internal insertion counted in, and then adds
delay cells between the ``clk`` port and the tree's root, spread from the north port down the spine, until the mean
arrival at the top's own flops reaches 4.65 ns without derates. The SDC is read again once the tree stands, and
setup and hold are repaired. Figures through a partition rest on its estimated abstract.

First attempt
-------------

On the first placement (31,120 logic cells) the tree added 4,066 buffers to a spine already at 99.7%, and
legalization stopped the stage:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed, 54472 sites short: fixed cells, blockages and regions leave too few
   where these cells may stand.

To try the stage at all, the same netlist was placed with a 760 um spine (die 3,680 x 2,244.82 um, 8.26 mm2) in
``build/kdbf/wide``. That is not the floorplan of the specification, and the run only exercised the clock scripts:
the spine stood at 56% after placement and 68% after the tree, the trunk took 9 cells, and global routing left 4
congested gcell edges.

Newer RTL
---------

The RTL then shrank to 28,824 logic cells and 8,416 flops, and the stage ran on the specification's floorplan. The
placement filled the spine to 93.9% (setup WNS -0.52 ns, from ``scan_mode`` to the lane receivers' resets). After
the tree the spine stands at 99.5% and the plain channels at 83%.

.. code-block:: text

   [INFO CTS-0018]     Created 2859 clock buffers.
   clock: 11 trunk cells take the mean arrival from 2.086 to 4.710 ns

Arrivals at the slow corner without derates (``reports/4_cts/clock_arrivals.txt``):

======================================  =====  ========  =====  ======
sinks                                   count  earliest  mean   latest
======================================  =====  ========  =====  ======
top flops and clock gates on ``clk``    8,416  0.973     4.481  5.208
partition clock pins                    4      3.319     3.329  3.339
PHY ``CCLK``                            1      3.658     3.658  3.658
capture flops, from ``WCLK``            72     0.973     1.002  1.043
other word-clock flops, from ``WCLK``   682    0.973     1.398  1.512
word-clock flops on ``clk``, in test    682    4.486     4.910  5.025
======================================  =====  ========  =====  ======

With the partitions' 1.07 to 1.27 ns inside and the PHY's 1.1 ns, their internal flops land at about 4.6 and
4.76 ns, inside the window of 4.45 to 4.85 ns. The top's own flops are not: the earliest at 0.97 ns are the
capture flops seen on ``clk`` through the mux in the flow's SDC, and the latest at 5.21 ns sit on the deepest
branches of a tree that is 12 buffers deep in the overfull spine. In test the word-clock flops reach 5.03 ns, over
the window. The capture branch gives 1.0 ns from ``WCLK``, most of it the wire from the PHY's pin to the mux.

Timing after the tree
---------------------

The flow's own view is WNS -4.20 ns, TNS -4,431 ns and hold -3.76 ns. The flow's SDC leaves ``scan_mode`` free,
so both ``clk`` and ``wclk`` reach the flops behind the word-clock mux, and once the trunk delays ``clk`` by 2.6 ns
the repairs see paths between those flops launched on one clock and captured on the other. Neither sign-off mode
has such a path. Setup repair added 2,654 buffers and hold repair 199 for them.

The same database timed with each sign-off mode's SDC, parasitics estimated from the placement:

=====  =========  =========  ========  =========
mode   setup WNS  setup TNS  hold WNS  hold TNS
=====  =========  =========  ========  =========
func   -3.768     -357.1     -2.081    -35.2
shift  +2.243     0          -0.117    -0.87
=====  =========  =========  ========  =========

In ``func`` the worst setup path is the output merger's round-robin grant, ``u_merge.grant[0]`` to
``u_merge.grant[1]``, 15 cells whose delays reach 0.7 to 1.1 ns each where legalization has pulled them apart.
The worst hold paths run from the lane FIFO entries (``wclk``) to the read pointers (``clk``), for example
``g_lane[2].u_lane_rx.g_entry[0].value[16]`` to ``read_binary[0]``, -2.08 ns. The crossing constraints name
these paths by the entries' ``Q`` pins, and still the timer reports them, so the exception does not reach them.

Global route
------------

A later RTL (29,463 logic cells, 8,443 flops) went through once more, up to global routing. The tree again fitted
only by filling the channels.

=================================  ==============  ==============
figure                             first tree      second tree
=================================  ==============  ==============
spine, channels after the tree     99.5%, 83.0%    99.1%, 96.8%
clock buffers, trunk cells         2,859, 11       2,862, 10
mean arrival, top flops (ns)       4.481           4.489
partition pins, PHY ``CCLK`` (ns)  3.33, 3.66      3.29, 3.55
setup WNS, hold WNS, flow's SDC    -4.20, -3.76    -5.43, -3.80
=================================  ==============  ==============

Global routing then failed:

.. code-block:: text

   Metal3          845619        158344           18.73%             8 /  0 / 13718
   Metal5         1583715        252409           15.94%             7 /  0 / 15302
   Total          4301230        860990           20.02%            15 / 15 / 33266
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 12,352 congested gcell edges, 11,459 lie over the partitions, 551 in the plain channels, 215 in the spine and
123 in the two corridors. The nets over the partitions are the spine's own (deskew words, FFT elements), which the
router pushed out of the spine, where the abstract leaves the top almost no horizontal layer. The spine is as short
of tracks as it is of rows.

Not run
-------

Detailed routing, extraction and the GDS merge did not run on a layout of the specification's floorplan. The merge
also needs the partition's routed GDS, which does not exist yet. No figure here is signed off.
