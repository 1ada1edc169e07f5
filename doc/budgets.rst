Port budgets
============

Every signal port of ``kdbf_part`` except ``cq_ready`` meets a register on both sides of the partition edge. The
partition registers each input at its port (``rst_n`` included) and drives each output from a register, and the top
launches and captures the same signals in registers in the spine. ``cq_ready`` leaves the grant register of
``kdbf_out_merge`` through one compare and one AND gate, and enters the partition's FIFO read logic. Each of these
paths is split at the partition pin, and the top's share is written into the partition's constraints as an input or
output delay. Flat timing of both levels on extracted parasitics is the final check of every such path.

Reference and terms
-------------------

The delays count from the mean clock arrival at the partition's own registers, so a budget holds for whatever tree
the partition is given. The top's registers are clocked in the same window as the partition's (4.45 to 4.85 ns from
the ``clk`` port at the slow corner, without derates), so a register of the top can be clocked up to 0.4 ns later or
earlier than that mean. The 5% late derate on the roughly 2 ns of the top's clock path that the partition does not
share adds 0.1 ns.

=================================  ===============  ==================================================================
term                               value            source
=================================  ===============  ==================================================================
period                             8.0 ns           specification
setup uncertainty                  0.24 ns          specification
clock term                         0.5 ns           window of 0.4 ns, plus 0.1 ns of derate
clock to output                    0.30 ns          ``sg13g2_sdfrbpq_1`` into a repeater, slow Liberty
setup at D                         0.41 ns          ``sg13g2_sdfrbpq_1``, slow Liberty
buffered route                     0.42 ns per mm   two ``sg13g2_buf_8`` stages of 500 um on the flow's average
                                                    signal wire (2.07 ohm/um, 0.173 fF/um), slow Liberty
=================================  ===============  ==================================================================

The flip-flop and route figures were measured in OpenSTA on the kit's slow Liberty, the route with a hand-written
parasitic file. The route lengths below come from the floorplan, so the top's shares are estimates until the first
routed top.

=====================================================  ========  =====================================================
route                                                  longest   reason
=====================================================  ========  =====================================================
``kdbf_beam_dist`` output stage to a partition pin     1,000 um  spine registers stand at most 1,000 um apart
decoder or merger to a partition pin                   1,500 um  keep-out edge to the upper partitions' bottom channel
                                                                 (870 um), half the spine (220 um) and a pin group
                                                                 (up to 400 um)
north edge or reset synchronizer to a partition pin    2,200 um  die height less the south strip
=====================================================  ========  =====================================================

Budgets
-------

Each budget is half the core clock's period in both directions: 4.0 ns at the specification's 8.0 ns, and 3.75 ns at
grade 133 (7.5 ns). The top's share of every port stays below it, and the partition keeps 8.0 - 4.0 - 0.24 = 3.76 ns
for its side of the path at 8.0 ns, or 7.5 - 3.75 - 0.24 = 3.51 ns at 7.5 ns, setup or clock to output included. The
constraints take the period from ``PERIOD`` (8.0 ns when it is unset), so one file serves both grades, and mode
``shift`` keeps the same delays. The table gives the budgets at 8.0 ns. In the first
synthesized partition the longest such side is the FIFO read logic behind ``cq_ready``, at 1.6 ns on the slow Liberty
without wires.

====================================  ===  ======================================  ========  =============  =======
ports                                 dir  far end in the top                      route     top share      budget
====================================  ===  ======================================  ========  =============  =======
``bw_*``, ``cfg_start``,              in   second register stage of                1,000 um  1.22 ns        4.0 ns
``cfg_abort``, ``cfg_coef_we``             ``kdbf_beam_dist``
``cq_ready``                          in   grant register of ``kdbf_out_merge``,   1,500 um  1.73 ns        4.0 ns
                                           compare and AND (0.3 ns)
``cq_valid``, ``cq_data``,            out  merge register of ``kdbf_out_merge``,   1,500 um  2.74 ns        4.0 ns
``cq_beam``, ``cq_last``, ``cq_seq``       behind the grant select and skid
                                           select (1.2 ns)
``st_free``, ``st_idle``              out  ``part_free`` and ``part_idle``         1,500 um  1.54 ns        4.0 ns
                                           registers of the top
``rst_n``                             in   core reset synchronizer, its scan       2,200 um  2.42 ns        4.0 ns
                                           bypass (0.3 ns) and fanout (0.4 ns)
``scan_in``                           in   top port at 2.0 ns                      2,200 um  3.42 ns        4.0 ns
``scan_en``, ``scan_mode``            in   top port at 2.0 ns, fanout (0.3 ns)     2,200 um  3.72 ns        4.0 ns
``scan_out``                          out  top port at 2.0 ns                      2,200 um  3.42 ns        4.0 ns
====================================  ===  ======================================  ========  =============  =======

An input's share is the clock term, clock to output and the route, plus any logic named in the table. An output's
share is the route, any logic, setup at D and the clock term. For the scan ports the top's port budget takes the place
of the launching or capturing register.

The minimum delays are 0.0 ns in both directions. An input may change from the partition's mean clock arrival on, and
the partition holds its own port registers against its skew. An output is taken by the top with no hold requirement
beyond that arrival, so hold at the capturing register is met on the top's side.

Every partition input is driven by ``sg13g2_buf_2`` (``clk`` by ``sg13g2_buf_8``, standing for a clock tree buffer),
and every output drives 20 fF, the first repeater of a spine route. The partition's timing views are written without
these driving cells, because the clock driver would otherwise count into every arc of the views.
``constraints/kdbf_part.ports.sdc`` leaves them out when the environment sets ``PORT_DRIVERS=0``.

Top-level ports
---------------

The descriptor and output budgets of the top (3.2 and 4.0 ns) are the specification's and are listed in
:doc:`interface`. Like the partition's, they count from the mean clock arrival at the top's own registers, which the
SDC takes as the arrival at the register closest to that mean. The controller and the data-out block are balanced
to 5.1 ns instead, so their registers are clocked later than the reference by an offset. A word from the controller
leaves that much later, which takes setup from the inputs, and a word to the data-out block is taken that much later,
which takes hold from the outputs. The SDC adds the offset to the input ``-max`` and subtracts it from the output
``-min`` delay of ``desc_*`` and ``out_*``. The other two delays keep their stricter values, 0.0 ns for the input
``-min`` and the full budget for the output ``-max``.

The offset at the slow corner is 5.1 ns less the mean arrival. The specification gives the neighbours' insertion
only at the slow corner. Their trees are built of the kit's cells like this one and speed up with it, so at the fast
corner the neighbours' insertion is taken as 5.1 ns scaled by the ratio of this block's fast and slow means:

=======================================  ============  ============  ======================================
figure                                   slow          fast          source
=======================================  ============  ============  ======================================
mean clock arrival of the registers      4.666 ns      1.820 ns      route 18, interface report, ``func``
neighbours' registers                    5.1 ns        1.989 ns      specification, scaled at fast
offset                                   0.434 ns      0.169 ns
offset in the SDC                        0.50 ns       0.50 ns       ``constraints/kdbf.ports.sdc``
=======================================  ============  ============  ======================================

The SDC takes 0.50 ns at every corner. That covers the slow corner's offset while the mean arrival stays at 4.60 ns
or later, and at the fast corner it also covers a neighbour whose tree speeds up less than this one. The input
``-max`` delays are then 3.70 ns (``desc_*``) and 4.50 ns (``out_ready``), and the output ``-min`` delays -0.50 ns,
which the specification's budgets allow since a larger input delay and a smaller minimum output delay are stricter.
The outputs carry hold delay for it, placed by the flow's hold repair.

The north test ports are budgeted here. ``scan_in``, ``scan_en`` and ``scan_mode`` have 2.0 ns of input delay and
``scan_out`` 2.0 ns of output delay, the most that keeps the partition's scan ports within 4.0 ns after the 2,200 um
route. ``rst_n`` is asynchronous and is bounded by a maximum delay of 8.0 ns instead. The PHY's ``LOCK`` changes on
the word clock, 0.4 to 1.6 ns after ``WCLK`` like the lane outputs, and its path into the lock synchronizer is bounded
by 8.0 ns like the other word-clock crossings. The north ports are driven by ``sg13g2_buf_2``, ``clk`` by
``sg13g2_buf_8``, and ``scan_out`` drives 20 fF.

In mode ``func`` a low ``scan_en`` leaves every scan data pin unused, so ``scan_in`` is held at 0 together with the scan
controls. The chain of word-clock flops still drives its ``scan_out`` pin from ``wclk`` in operation, and that path is
bounded by 8.0 ns like the crossings.

Test mode
---------

In mode ``shift`` the same delays apply at the 40 ns period. Shift and capture paths through the ports then have more
than 30 ns of room, and hold is checked against the same minimum delays.

Layout constraints
------------------

The layout flow reads one SDC for each level, ``constraints/kdbf.sdc`` and ``constraints/kdbf_part.sdc``, which time
both modes at once at the functional period. Both leave ``scan_en`` free, so that placement and hold repair also see
the shift paths, which are then timed at 8.0 ns instead of 40 ns.

At the top ``scan_mode`` is left free as well, so that the word-clock mux passes both of its clocks. ``clk`` is created
again as ``wclk_test`` on the mux input, and ``wclk`` and ``wclk_test`` are physically exclusive, so no path between
word-clock flops is timed from one of them to the other. The generated clock stands on the mux input and not on its
output, because two clocks created on one pin stop the tree builder. The flow's SDC adds these exceptions to those of
mode ``func``:

=====================================  ===============================================================================
false path                             reason
=====================================  ===============================================================================
from ``scan_mode``                     static in each mode, so the reset synchronizers' bypass is never timed against a
                                       running clock
``scan_en``, ``scan_in`` to ``wclk``   neither is used while ``wclk`` runs, since the word-clock flops shift only on
                                       ``wclk_test``
link reset request to ``wclk_test``    ``scan_mode`` masks the request in test
=====================================  ===============================================================================

The bound on the FIFO entries names the entry registers, so it also takes in their paths on ``wclk_test``, and hold on
those paths is judged only by sign-off's mode ``shift``.

Per-placement budgets
---------------------

Flat timing of both levels measures the top's share of every partition port at each of the four placements. The
share of an input is its latest arrival at the partition's first cell behind the pin, and the share of an output is
the time that the top takes from the partition's last cell before the pin to the capturing register, written as an
output delay. Both count from the partition's mean clock arrival, midway between early and late at its flops, as the
partition's constraints do. They include the few micrometres of partition wire between the pin and its port buffer.
The earliest column is the smallest input arrival, or the largest output delay that the top's hold requirement
allows, against the 0.0 ns minimum delay. The scan ports are timed in mode ``shift`` and the rest in mode ``func``.
``scan_mode`` is held by case analysis in both modes, so its row shows ``scan_en`` alone.

The figures come from the top's route 18 on the partition's run 41 (final databases ``081d58b8ab34`` and
``7fa026bec60d`` by the first digits of their sha256), on the sign-off's extraction corners and 5% OCV.
``make handoff-budgets`` writes the table (``checks/share_table.py``), and the hand-off holds it as
``kdbf_part_budgets.txt`` together with the budget file that the partition closes against, ``kdbf_part.ports.sdc``.
``make check-budgets`` fails on a share over its budget. Times are in ns.

=========  ==========================  ===  =====  ==========  =============  ==========  =============
placement  ports                       dir  mode   slow share  slow earliest  fast share  fast earliest
=========  ==========================  ===  =====  ==========  =============  ==========  =============
u_part0    ``bw_*``, ``cfg_*``         in   func   1.818       0.152          0.662       0.058
u_part0    ``cq_ready``                in   func   2.443       0.801          0.907       0.305
u_part0    ``cq_*`` out                out  func   3.295       1.422          1.223       0.476
u_part0    ``st_*``                    out  func   0.482       0.526          0.164       0.172
u_part0    ``rst_n``                   in   func   2.645       1.871          1.040       0.746
u_part0    ``scan_in``                 in   shift  2.669       0.077          2.254       0.028
u_part0    ``scan_en``, ``scan_mode``  in   shift  3.349       0.749          2.531       0.299
u_part0    ``scan_out``                out  shift  2.391       0.249          2.133       0.110
u_part1    ``bw_*``, ``cfg_*``         in   func   1.119       0.139          0.423       0.055
u_part1    ``cq_ready``                in   func   3.366       1.170          1.298       0.449
u_part1    ``cq_*`` out                out  func   2.580       0.616          0.887       0.221
u_part1    ``st_*``                    out  func   0.442       0.231          0.146       0.096
u_part1    ``rst_n``                   in   func   2.621       1.850          1.026       0.734
u_part1    ``scan_in``                 in   shift  2.646       0.019          2.252       0.006
u_part1    ``scan_en``, ``scan_mode``  in   shift  3.047       0.504          2.417       0.206
u_part1    ``scan_out``                out  shift  2.379       0.287          2.159       0.097
u_part2    ``bw_*``, ``cfg_*``         in   func   0.972       0.121          0.365       0.046
u_part2    ``cq_ready``                in   func   2.862       1.001          1.043       0.387
u_part2    ``cq_*`` out                out  func   2.939       0.731          0.994       0.274
u_part2    ``st_*``                    out  func   0.450       0.522          0.167       0.198
u_part2    ``rst_n``                   in   func   3.199       2.327          1.252       0.922
u_part2    ``scan_in``                 in   shift  2.881       0.240          2.361       0.082
u_part2    ``scan_en``, ``scan_mode``  in   shift  3.721       1.045          2.685       0.411
u_part2    ``scan_out``                out  shift  2.668       0.631          2.304       0.241
u_part3    ``bw_*``, ``cfg_*``         in   func   1.041       0.116          0.387       0.050
u_part3    ``cq_ready``                in   func   3.824       1.233          1.411       0.433
u_part3    ``cq_*`` out                out  func   2.750       0.701          0.954       0.252
u_part3    ``st_*``                    out  func   0.468       0.545          0.166       0.192
u_part3    ``rst_n``                   in   func   3.209       2.337          1.261       0.931
u_part3    ``scan_in``                 in   shift  2.831       0.166          2.343       0.073
u_part3    ``scan_en``, ``scan_mode``  in   shift  3.643       1.025          2.659       0.411
u_part3    ``scan_out``                out  shift  2.738       0.631          2.302       0.236
=========  ==========================  ===  =====  ==========  =============  ==========  =============

Every share stays within the 4.0 ns budget, the largest being 3.824 ns (``cq_ready`` into ``u_part3``, slow) and, in
mode ``shift``, 3.721 ns (``scan_en`` into ``u_part2``). Every earliest arrival is at or above 0.0 ns, the smallest
being 0.006 ns on ``scan_in`` of ``u_part1`` at the fast corner.

Release 1.5
~~~~~~~~~~~

On release 1.5's layouts (top 9f7df6209094, partition 8a245a38371f) every share stays within both grades' budgets.
The largest is 3.645 ns (``scan_en`` into ``u_part3``, mode ``shift``, slow), 0.105 ns under grade 133's 3.75 ns, and
the least earliest arrival is 0.072 ns (``bw_*`` into ``u_part2``, fast). The shares do not depend on the period, so
``make check-budgets`` holds one measurement to 4.0 ns and to 3.75 ns, and the hand-off carries a table for each grade
(``kdbf_part_budgets_125.txt``, ``kdbf_part_budgets_133.txt``).

Scan ports' reference
~~~~~~~~~~~~~~~~~~~~~

The scan ports' delays count from the mean clock arrival, like every other port's, and the constraints take it as the
arrival at the register nearest that mean. A fixed register cannot stand in for it, since the sign-off holds every
port's delays to the mean arrival at each corner. A register elsewhere in the design therefore moves a scan share
only by changing which register is nearest the mean: a new register clocked nearer the mean, or one whose clock moves
across it. The new pick arrives within the spacing of the arrivals at the mean, which is 1 ps or less in the flat sink report, so the
share moves through the common-path credit alone. The clock path that the reference shares with the partition's
register is credited at 10% of its delay (the 5% early and late derates), so a new pick can move a share by at most
10% of the partition clock pin's arrival less the root segment that every sink shares: 0.36 ns at the slow corner
and 0.15 ns at the fast one. Release 1.3 saw one such change, of 34 ps (``runs/release-1.3.rst``). The largest scan
share of release 1.5 keeps 0.105 ns under grade 133's budget and 0.355 ns under grade 125's, so a new pick of the
worst kind could take the slow corner's ``scan_en`` share over 3.75 ns, and ``make check-budgets`` is the check that
would show it.

Scan inputs of the lower placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to route 16 ``scan_in`` into ``u_part2`` took 4.400 ns at the slow corner in mode ``shift``. The cause was found
in the path: the 2,200 um route from the north edge ran through a port buffer and two repeaters of the smallest
sizes (``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_inv_2``), each driving 600 to 900 um of wire (93 to 136 fF) with
transitions of up to 0.87 ns, 2.11 ns in all beyond the port's 2.0 ns. Placement's repair strings such routes with the
smallest cells that keep slew within its limit, because the flow times them at 8.0 ns against the partition's view
and finds room, and the later stages' repair sizes every cell for area where paths meet. Nothing in the flow held the
budget. Three attempts were made:

=======  ===========================================================  ===============================================
route    attempt                                                      outcome
=======  ===========================================================  ===============================================
14       a maximum delay of 4.0 ns from the ports to the partitions'   the bound counted from the reference
         scan inputs in the flow's constraints                         register's clock and read -2.89 ns; not kept
15       the same bound plus the mean clock arrival                    placement's repair overfilled the fenced
                                                                       far-stage strip of ``u_part0`` and
                                                                       legalization failed (DPL-0036); not kept
17, 18   every repeater between the north test ports and a partition   route 17: the tree stage's repair took one
         pin sized for the wire that it drives, at least 2, 4, 8 or    chain back to the smallest cells, 4.606 ns into
         16 up to 100, 300 and 1,000 um and beyond                     ``u_part3``; route 18 keeps the 92 repeaters
         (``flow/kdbf/port_repeaters.tcl``), and from route 18 kept    from later repair: 2.881 ns into ``u_part2``,
         from later repair                                             every share within budget
=======  ===========================================================  ===============================================

The third attempt is kept. It sizes 72 of the 92 repeaters on these routes at placement, on ``scan_in``,
``scan_en``, ``scan_mode`` and ``scan_out`` of all four placements, and marks all 92 so that the tree and routing
stages' repair neither sizes them down nor removes them. The budget of 4.0 ns stands in mode ``shift`` as in ``func``.

The partitions' ``rst_n`` missed its budget on route 9 (4.923 ns into ``u_part2``), where the partitions hung at the
far end of the repeater chain through the top's reset pins. The reset net is split ahead of placement into a branch
for the partitions and one for the top (``flow/kdbf/place.tcl``), which brought the share to 1.69 to 2.36 ns on
route 13 and 2.62 to 3.21 ns on route 18.
