Project checks
==============

The project's own checks hold the design to the targets of :doc:`plan` that the sign-off command does not measure.
A four-state simulation shows that no control output is unknown after reset, a scan shift simulation runs a pattern
through every chain of a stitched netlist, a script reads a placed DEF with the flow's settings and holds it to the
floorplan and scan targets, and flat timing and a clock report read both levels' routed netlists together. The scripts are in ``checks/``, their make targets in ``checks/checks.mk``, and
their outputs in ``build/checks/``. The simulator's command line is ``SIM_GATES`` in ``tools/sim.mk``.

Every rule prints one line that starts with PASS or FAIL and gives its figure. A check fails on any FAIL line, and an
input that is missing or cannot be read is a FAIL line of its own. A rule whose key ``signoff/pending`` lists prints
OPEN with the row's reason in place of FAIL, and a row under which nothing fails prints a FAIL line of its own, so
that a mended miss leaves the list (``checks/pending.py``). A simulation passes only on the simulator's exit
status together with the bench's closing PASS line.

=============================  ====================================================================================
target                         input
=============================  ====================================================================================
``check-xprop``                the RTL of ``designs/kdbf.json``, or netlists named in ``XPROP_NETLISTS``
``check-scan-kdbf_part``       the newest stitched DEF of the partition (``3_place`` to ``6_final``)
``check-scan-kdbf``            the newest stitched DEFs of the top and of the partition
``check-scan-sample``          ``tests/cases/scan_sample.v``, or the netlist named in ``SCAN_SAMPLE``
``check-floorplan-kdbf_part``  the newest stitched DEF of the partition, ``flow/kdbf_part/config.mk``, the chain report
``check-floorplan-kdbf``       the newest stitched DEF of the top, ``flow/kdbf/config.mk``, the chain report
``check-flat``                 both levels' final netlists and SPEF, in modes ``func`` and ``shift``
``check-clock``                both levels' final netlists and SPEF, mode ``func`` at the slow corner
``report-interface``           both levels' final netlists and SPEF, in modes ``func`` and ``shift``
``check-budgets``              both levels' final netlists and SPEF: the top's share of every partition port at each
                               placement against its budget (:doc:`budgets`, Per-placement budgets)
``checks``                     all of the above but the sample
``check-supplies``             the top's LVS extraction from its last whole sign-off and its final DEF, after
                               ``make signoff``
``kdbf_part-capture-fault``    the partition's final database with one capture flop clocked early (SRAM capture
                               clocks)
=============================  ====================================================================================

Reset check
-----------

``checks/kdbf_reset_tb.sv`` holds every input of ``kdbf`` at a known value, with the descriptor stream idle, the
output stream ready and the PHY model sending no words. It asserts ``rst_n`` 2 ns into the run, releases it at the
falling clock edge after 16 cycles and runs 400 cycles more. From the fifth falling edge on, each control output is
sampled at every falling edge, and the check fails if any of its bits is X or Z.

==========================  ===========================================================
level                       control outputs
==========================  ===========================================================
``kdbf``                    ``desc_ready``, ``out_valid``, ``out_tag[7:0]``, ``scan_out[27:0]``
each ``kdbf_part``          ``st_free``, ``st_idle``, ``cq_valid``
==========================  ===========================================================

``checks/sim_files.py`` writes the file list. It takes the RTL from the design file, puts the PHY model
(``tb/slink_pkg.sv``, ``tb/slink_phy_model.sv``) in place of the empty ``slink_phy``, and adds the kit's cell and SRAM
models, which the clock gate, clock mux and SRAM wrappers instantiate. Every netlist in ``XPROP_NETLISTS`` replaces the
RTL files whose modules it defines, so the synthesized netlists of both levels run as::

   make check-xprop XPROP_NETLISTS="build/kdbf/1_synth.v build/kdbf_part/1_synth.v"

The cell models run without their specify blocks, so a netlist starts from X and sees no timing. The check covers
reset with idle interfaces only. Traffic and the resets of one domain alone are left to the testbench.

Scan shift
----------

``checks/chain_trace.py`` reads the structural netlist and follows each chain from ``scan_in[c]``. It passes through
buffers, delay cells and inverters, counts the inverters, and descends into a partition where the netlists define
it. A chain fails when it is broken or forks, when it ends anywhere but ``scan_out[c]``, when it holds no flop or more
than 1,000, and when its last flop is a synchronizer's first stage. Those are the ``first`` registers of every
``kdbf_sync`` and ``kdbf_reset_sync`` instance that the RTL of the design file names. The traced chains must also
equal the flow's chain report (``build/<level>/scan_chains.txt``) in members and order, for every chain that the report
lists.

``checks/scan_shift_tb.sv`` then holds ``scan_en``, ``scan_mode`` and ``rst_n`` at 1 and shifts random bits into every
chain at once on a 40 ns clock, for the longest chain's length plus 128 cycles. After the rising edge k, ``scan_out[c]``
must show the bit sent before edge k - L + 1, where L is the traced length of chain c, inverted when the chain holds an
odd number of inverters. At least 128 bits must arrive intact on every chain, so a chain whose real length differs from
the traced one fails as well. Functional inputs are left open, since every flop takes its scan input while
``scan_en`` is high.

The netlist is written by the router from the stitched DEF (``checks/def_netlist.tcl``), so the check runs from the
first placement on. The top is simulated with the partition's netlist in each of the four instances and the PHY
model, so its chains 0 to 15 are checked through the partitions.

Floorplan and scan targets
--------------------------

``checks/floorplan_check.py`` reads a placed DEF, the cell and macro LEFs, and the flow's settings, which
``checks/config_values.mk`` prints from the level's ``config.mk``. Macros are found by instance name and pins by port
name. No coordinate is taken from the flow's scripts.

Partition rules:

=====================  ===============================================================================================
rule                   passes when
=====================  ===============================================================================================
outline                the die is a rectangle equal to ``DIE_AREA``
die budget             four outlines, the spine, the plain channel and the south strip of :doc:`plan` (Floorplan)
                       make a die within the reservation; the figure also gives that die's aspect
placement              every standard cell is placed
utilization            logic cell area, fill and decaps excluded, over the row area less the SRAMs and their
                       ``MACRO_HALO`` is at least the partition target
sram A0 to C           each SRAM has the orientation of the column in :doc:`plan`
sram order             A0, A1, B0, B1 and C stand in that order from the top
sram west edge         every SRAM has the same west side, within one halo of the outline
sram channels          the gaps below A0 to C are the plan's channels (0 um under A1 and B1) within 0.05 um
sram column height     A0 ends below the top row
sram keep-outs         no standard cell lies within ``MACRO_HALO`` of an SRAM
lane column density    no 100 um square window, stepped by 50 um over the column between the SRAMs' halo and the
                       core's east edge, holds more cell area than the lane column limit
pin side               every signal pin touches the east edge
supply pins            the supply pins are on TopMetal1 alone
signal layers          the top of ``SIGNAL_LAYERS`` is at most Metal5
signal pin layers      every signal pin is at most on Metal5
grid layers            the supply wiring uses nothing above TopMetal1
chains                 four chains, each as in the scan shift check, without the simulation
=====================  ===============================================================================================

Top rules:

=====================  ===============================================================================================
rule                   passes when
=====================  ===============================================================================================
outline                the die is a rectangle whose aspect rounds to 1.3
partition u_part0..3   each is placed at its corner of the die with the orientation of :doc:`plan` (R0 in the west,
                       MY in the east)
channel                the gap between the upper and lower partitions is at most 25 um
phy                    ``u_phy`` stands on the south edge between the partition columns
phy keep-out           no instance lies within 20 um of the PHY's west, east and north sides
pin sides              ``desc_*`` on the west edge, ``out_*`` on the east, clock, reset and scan on the north,
                       ``phy_rx_*`` on the south
analog supply pins     ``AVDD`` and ``AVSS`` are on the south edge
signal layers          the top of ``SIGNAL_LAYERS`` is at most TopMetal1
signal pin layers      every signal pin is at most on TopMetal1
grid layers            the supply wiring uses nothing above TopMetal2
chains                 28 chains. Chains 0 to 15 run from ``scan_in[4p+c]`` to chain c of ``u_part<p>`` and back to
                       ``scan_out[4p+c]`` with no flop of the top, and chains 16 to 27 are judged as in the partition
=====================  ===============================================================================================

Spare rules, at both levels (``checks/spares.py``, with the settings ``SPARE_*`` of the level's ``config.mk``):

=========================  ===========================================================================================
rule                       passes when
=========================  ===========================================================================================
spares present             at least one cluster of cells named with ``SPARE_PREFIX``
spare contents             every cluster holds exactly the cells of ``SPARE_CELLS`` and at least one tie cell
spares tied                every input of an unused spare sits on a tie net of its own cluster (``RESET_B`` high,
                           the rest low) within the tie fanout, or is a flip-flop's clock on the ``clk`` tree, and
                           every output is open
spares out of the chains   no unused spare flip-flop stands in a chain
used spares in the chains  every spare flip-flop listed in ``SPARE_USED`` stands in a chain (only when the list
                           names one)
spares where planned       every cluster of ``spare_plan.txt`` exists, its centre within 40 um of its plan, and no
                           other cluster does
spares held                every spare and tie cell stands where the spare stage placed it (``3_2_spares.def``)
spare reach                every other standard cell's centre lies within ``SPARE_REACH`` of a cluster's centre
=========================  ===========================================================================================

The density window is a choice of this check. A window of 100 um holds about 450 cells at the limit, which is small beside a
lane and large beside a placement bin. The top's die area is a goal of the sign-off command and is not repeated here.

Limits
------

The checks read what the flow wrote and do not judge the flow's own steps. The scan check proves that the chains
shift, not that capture works or that the patterns reach any coverage. The floorplan check reads placement, pins and
supply wiring, and routed signal wires are left to the sign-off command. Chain lengths of the partitions are judged at
the partition, and the top's own report lists only chains 16 to 27.

Bad inputs
----------

Each check was seen to fail on an input that breaks one of its rules.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``XPROP_NETLISTS=tests/cases/xprop_unreset_part.sv``, a partition whose ``st_free`` register has no reset
     - ``FAIL u_part0.st_free unknown from cycle 5`` and the same for the other three, 4 of 16 outputs
   * - ``SCAN_SAMPLE=tests/cases/scan_broken.v``
     - ``FAIL chain 1: broken after u_phy_ctrl.u_lock_sync.first[0]$_DFF_PP0_``
   * - ``SCAN_SAMPLE=tests/cases/scan_sync_end.v``
     - ``FAIL chain 1 last flop: ... is a synchronizer's first stage``
   * - ``SCAN_SAMPLE=tests/cases/scan_gate_closed.v``, a clock gate whose ``SCE`` is tied low
     - the trace passes, and the shift fails with 129 of 129 bits wrong on chain 0
   * - ``SCAN_SAMPLE=tests/cases/scan_long.v``, a 1,001-flop chain
     - ``FAIL chain 0 length: 1001 flops of at most 1000``
   * - the partition's ``3_place.def`` with ``u_ct.u_a1.u_macro`` turned from ``FS`` to ``N`` by sed
     - ``FAIL sram A1: u_ct.u_a1.u_macro R0 at (2.88, 577.04), MX wanted``

``scan_long.v`` builds its long chain from blocks of ten flops nested three deep, with one flop behind them. The
trace of the same netlist without that flop passes the rule at 1,000 flops. The turned DEF was made with::

   sed 's/^\(    - u_ct.u_a1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
     build/kdbf_part/3_place.def > build/checks/bad/turned.def

Flat timing
-----------

``checks/flat_timing.tcl`` times the top and the four partitions as one design. It reads the final netlists of both
levels (``build/kdbf/6_final.v`` and ``build/kdbf_part/6_final.v``) and links the top with ``u_part0`` to
``u_part3`` kept as hierarchical instances. The top's SPEF is read for the top, and the partition's SPEF once for
each instance under its path, so a net that crosses a partition pin carries the wires of both levels. The
constraints are the top's sign-off modes, ``constraints/kdbf.func.sdc`` and ``constraints/kdbf.shift.sdc``, with
their 5% derates, uncertainties and port delays. The clocks are propagated, and the port delays count from the mean
clock arrival of the whole design. Each mode is timed at the slow and at the fast corner, each in a session of its
own, on the extraction that each level's flow scaled for that corner (``6_final_slow.spef`` and
``6_final_fast.spef``).

==============  ==================================================================================================
views           source
==============  ==================================================================================================
cells           the flow platform's copy of the kit's Liberty (revision 0.1.3), which the sign-off reads, or with
                ``CELL_LIB_REVISION=kit`` the kit's own later files (0.1.4), whose wider pin capacitance ranges
                read slower, into ``build/flat/<grade>/kit``
SRAMs           the kit's Liberty, the fast view characterized at -55 C
PHY             ``views/slink_phy``
==============  ==================================================================================================

=========================  ===========================================================================================
rule                       passes when
=========================  ===========================================================================================
parasitics                 every driver on a net has parasitics, and they reach all of its loads; an output pin on
                           no net, such as a spare cell's, is counted as open
``<mode> <corner> setup``  the worst setup slack is 0 or more
``<mode> <corner> hold``   the worst hold slack is 0 or more
=========================  ===========================================================================================

Each setup and hold line also gives the total negative slack, the number of failing endpoints and the worst slack of
the paths through a partition pin other than its clock. ``build/flat/<grade>/<mode>_<corner>/summary.txt`` lists the worst of
those paths into and out of the partitions with the level at each end. The files beside it hold the worst paths in
full, overall (``setup.txt``, ``hold.txt``) and across the partition edge (``setup_into.txt``, ``setup_out_of.txt``
and the same for hold).

Clock sinks
-----------

``checks/clock_report.tcl`` loads the same design in mode ``func`` at the slow corner and follows ``clk`` from its
port through the trunk, the tree buffers, the clock gates and the partitions' clock pins to every sink. A sink is
the clock pin of a flip-flop at either level, the clock pin of an SRAM, or the PHY's ``CCLK``. The PHY's 1.1 ns of
internal insertion is added to the arrival at ``CCLK`` as its view gives it, without a derate.

The arrivals carry the 5% derates of the constraints. The latest arrival is the largest late arrival at any sink,
and the earliest is the smallest early one. The spread is taken over every pair of sinks as the late arrival at one
less the early arrival at the other, less their common-path credit. The credit is the late less the early arrival
at the last clock driver that the two sinks share, as the timer credits it between a launching and a capturing
register. The derates are then set to 1.0, and the sinks outside the window of 4.45 to 4.85 ns are counted. The
window is reported, not judged.

==============  ======================================================================================================
rule            passes when
==============  ======================================================================================================
parasitics      as in flat timing
sinks           every register that ``clk`` reaches is one of the sinks
macros          the clock pins of every SRAM of the design and the PHY's ``CCLK`` are among the sinks
latest          the latest arrival is at most 5.1 ns
spread          the spread is at most 0.8 ns
==============  ======================================================================================================

``build/flat/125/clock/clock_report.txt`` gives the earliest and latest arrival of each kind of sink with and without
derates, the 20 sinks furthest outside the window, the clock loads that are neither tree cells nor sinks, and the
arrivals at the registers that meet the ``desc_`` and ``out_`` ports against the 5.1 ns of the neighbours'
registers. ``sinks.txt`` lists every sink with its early and late arrival with and without derates.

Running the timing checks
-------------------------

``make check-flat`` runs the four sessions of flat timing at grade 125 (``GRADE=133`` or ``make check-flat-133`` at
7.5 ns), and ``make check-clock`` the clock report, whose arrivals do not depend on the period. Both are part
of ``make checks``, and so of ``make ci`` and ``make signoff``, after the top's final stage. Both read only
the files that the flows wrote and write into ``build/flat/<grade>``, and each session runs in the layout tool
(``PNR_RUN`` of ``tools/tools.mk``) on 4 threads, in under 10 s. Their inputs and limits are variables of
``checks/timing.mk``, so that another netlist, constraint file or output folder can be named on the command line.
An input that is missing fails, and so does a session that stops before its last rule.

Flat timing covers the slow and fast corners, not the typical one, on the flow's extraction rather than the
sign-off's own. The clock report covers rising edges of ``clk`` in mode ``func``. The word-clock flops and mode
``shift`` are left out.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - the top's netlist with ``clkbuf_leaf_0_clk``, the leaf buffer that drives ``u_part0/clk``, turned from
       ``sg13g2_buf_8`` into ``sg13g2_dlygate4sd3_1``
     - clock report: ``FAIL latest: 5.764 ns`` and ``FAIL spread: 1.234 ns``. Flat timing: hold fails in all four
       sessions, in ``func`` at the slow corner at -0.039 ns from ``u_dist`` into ``u_part0/bw_gate_q[6]``, and in
       ``shift`` at -0.177 ns from ``scan_in[1]`` into ``u_part0``
   * - ``kdbf.func.sdc`` with a period of 7.5 ns
     - ``FAIL func slow setup: worst -0.349 ns``, with 932 failing endpoints
   * - the netlist with the delay cell above, read with the SPEF of a later layout of the top
     - ``FAIL parasitics: 3051 drivers without and 87 with incomplete parasitics``
   * - a later layout of the top, in which the clock buffer ``clkbuf_leaf_5_clk`` drives no load
     - ``FAIL parasitics: 1 drivers without and 0 with incomplete parasitics ..., such as clkbuf_leaf_5_clk/X``
   * - the partition's netlist with the ``A_CLK`` pin of ``u_coef.u_c.u_macro`` tied low, so one SRAM of each
       partition has no clock
     - clock report: ``FAIL macros: 16 of 20 SRAM clock pins and 1 PHY clock pin reached``
   * - the top's netlist with the ``CCLK`` pin of ``u_phy`` tied low
     - clock report: ``FAIL macros: 20 of 20 SRAM clock pins and 0 PHY clock pin reached``
   * - both netlists with a new output ``clk_copy`` of the partition, tied to its ``clk`` input, that clocks the
       top's register ``u_interp.g_active[0].value[35]$_DFF_PP0_`` from ``u_part0``
     - clock report: ``FAIL sinks: 6619 top flop, 8984 partition flop, 20 SRAM, 1 PHY, 1 registers of clk not
       reached``, and ``missing.txt`` names that register's ``CLK``. The walk follows ``clk`` into a partition but
       never out of one, while the timer does. The parasitics rule passes, although no SPEF holds a wire to that pin
   * - a top netlist that does not exist
     - ``FAIL input: ... cannot be read``

The delay cell has the pins of the buffer, so the SPEF still fits the netlist. The bad inputs were made and run
with::

   mkdir -p build/flat/bad/sdc
   sed 's/^ sg13g2_buf_8 clkbuf_leaf_0_clk (/ sg13g2_dlygate4sd3_1 clkbuf_leaf_0_clk (/' build/kdbf/6_final.v \
     > build/flat/bad/delayed.v
   make -k check-clock check-flat FLAT_TOP_NETLIST=build/flat/bad/delayed.v FLAT_DIR=build/flat/bad
   cp constraints/kdbf.ports.sdc constraints/kdbf.crossings.sdc build/flat/bad/sdc/
   sed 's/-period 8.0/-period 7.5/' constraints/kdbf.func.sdc > build/flat/bad/sdc/kdbf.func.sdc   # before release 1.5
   make check-flat FLAT_SDC_func=build/flat/bad/sdc/kdbf.func.sdc FLAT_MODES=func FLAT_CORNERS=slow \
     FLAT_DIR=build/flat/bad/period

On the three inputs of the sinks and macros rules every other rule of the clock report passes, and the report ends
with exit status 1. ``tests/cases/clock_faults.py`` writes them from both levels' final netlists, finding the
instances by name. They are run with::

   python3 tests/cases/clock_faults.py build/kdbf/6_final.v build/kdbf_part/6_final.v build/flat/bad/clock
   make check-clock FLAT_PART_NETLIST=build/flat/bad/clock/sram_open_part.v FLAT_DIR=build/flat/bad/sram_open
   make check-clock FLAT_TOP_NETLIST=build/flat/bad/clock/phy_open_top.v FLAT_DIR=build/flat/bad/phy_open
   make check-clock FLAT_TOP_NETLIST=build/flat/bad/clock/clock_out_top.v \
     FLAT_PART_NETLIST=build/flat/bad/clock/clock_out_part.v FLAT_DIR=build/flat/bad/clock_out

SRAM capture clocks
-------------------

The partition's own clock report (``flow/common/clock_report.tcl``) runs at the end of its clock tree stage and of its
final stage. For every SRAM it follows each data output, through buffers, to the clock pins of the flip-flops that
the output reaches, and writes the SRAM's clock arrival beside the earliest and latest of those capture flops'
arrivals to ``reports/<stage>/sram_clock.txt``. The arrivals are the latest rising ones at the slow corner. The
report stops the stage with an error, naming the SRAMs, when a capture flop is clocked before its SRAM or when no
capture flop is found. On the final layout of release 1.4 the capture flops come 0.05 to 0.21 ns after their SRAM.
The rule belongs to the partition's flow and is not part of ``make checks``.

``make kdbf_part-capture-fault`` shows the rule failing. ``tests/cases/early_capture.tcl`` reads the partition's final
database, moves the clock pin of ``u_ct.captured_a0[0]`` onto the net that feeds the leaf buffer of
``u_ct.u_a0.u_macro``, so that the flop is clocked ahead of its SRAM, and runs the report on parasitics estimated from
placement into ``build/kdbf_part/capture_fault``. The database on disk is left as it is. The target passes only when
the report stops with its own message, and fails when the report passes or the run stops for another reason. The run
is recorded in ``runs/checks-bad-inputs.rst`` (SRAM capture clocks, release 1.4).

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the partition's final layout with ``u_ct.captured_a0[0]`` moved onto ``clknet_4_5__f_clk``
     - ``clock report: capture flops clocked before their SRAM, or none found, at u_ct.u_a0.u_macro``, and the
       target prints ``PASS capture fault: the clock report fails the moved flop``

Interface report
----------------

``checks/interface_report.tcl`` loads both levels as flat timing does and prints, in each mode and corner, the worst
setup and hold slack of the PHY's settings at ``CCLK``, of the lock path and of each port group, with the settings'
worst hold path in full. It has two rules of its own:

==================  ===============================================================================================
rule                passes when
==================  ===============================================================================================
neighbours          at the slow corner, 5.1 ns less the mean clock arrival is at most the neighbours' offset that
                    the SDC adds to the port delays (:doc:`budgets`)
lock synchronizer   ``u_phy/LOCK`` drives only the D pin of ``u_phy_ctrl.u_lock_sync.first``, and that register's
                    Q only the D pin of ``u_phy_ctrl.u_lock_sync.q`` and scan data pins
==================  ===============================================================================================

``LOCK`` changes on the PHY's word clock, and the sign-off's crossing search starts at registers and inputs but not at
a macro's timed output, so its crossing table has no entry for it and the lock synchronizer is traced here instead.
The path itself is bounded by the crossing's ``set_max_delay``, which the sign-off's ``constrained`` check sees. Both
rules were seen to fail:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - a copy of the constraints with the offset at 0.40 ns
     - ``FAIL neighbours: 0.469 ns from the mean arrival to 5.1 ns, within the offset``
   * - ``tests/cases/lock_single_stage.sh``: the top's netlist with the second stage taking ``LOCK`` directly
     - ``FAIL lock synchronizer: u_phy/LOCK drives ...first$_DFF_PP0_/D, ...q$_DFF_PP0_/D, whose Q drives``

The lock rule also failed on the real netlist in its first form, which allowed no load on the first stage but the
second: the scan chain runs from that register into ``u_phy_ctrl.cfg_eq[15]``, and scan data pins are now allowed.

Supply nets
-----------

``checks/supply_nets.py`` reads the top's extraction from grade 125's LVS folder (``build/signoff/kdbf-125/lvs``)
and the final DEF. It finds each supply's pins among the extracted ports by their position, joins the extraction's
merged nodes into nets, and lists the instance pins on each supply's net. It fails when two supplies share a net, or
when AVDD or AVSS reaches any pin but its own name. ``tests/cases/supply_short.sh`` adds one merge of the PHY's
AVDD with a cell's VDD to a copy of the extraction, and the check then fails with ``FAIL AVDD: reaches VDD`` and
``FAIL VDD: shares an extracted net with AVDD``.

Equivalence proof
-----------------

``make equiv-<level>`` proves the last netlist of a level equal to its RTL in two jobs of the equivalence checker,
which meet at the synthesized netlist of the level (``build/<level>/1_synth.v``). The first job proves that netlist
against the RTL, guided by the stages that synthesis wrote. The second proves the final netlist against the
synthesized netlist register by register. A single job from the RTL to the routed top found no relation within its
budget (up to 1,662 s), because the layout's repairs rebuild the butterflies' and the interpolator's sums in a form
that no stage of synthesis holds. Both jobs run in ``tools/equiv.sh``, and the proof passes only when both end with
exit status 0. The job files and reports are written to ``build/equiv/<level>/``, the log to
``build/equiv/<level>.log``. On 4 threads the top's jobs took 14 to 21 s and 2 to 6 s on its routed netlist, and
the partition's 10 to 16 s and 1 to 2 s.

===============  ===================  ===========================================================================
job              golden, candidate    passes when
===============  ===================  ===========================================================================
``synthesized``  RTL, synthesized     every run of the synthesized netlist from power-up is a run of the RTL. At
                 netlist              the top the runs start after ``rst_n`` has been held low for 4 clock cycles,
                                      and a register that the reset leaves unset may hold any value chosen then.
                                      The checker matches the registers by their behaviour, not by name.
``layout``       synthesized          every register of the final netlist is paired by name with one of the
                 netlist, final       synthesized netlist, and from any state the next values of every pair, the
                 netlist              outputs and the pins of the boxes are equal
===============  ===================  ===========================================================================

The second job holds from any state, so every run of the final netlist is a run of the synthesized netlist that
starts in the paired state, and the first job covers that run. Together they prove the final netlist against the
RTL under the conditions of the first job. The second job expects the final netlist to be a layout of the
synthesized netlist that it is given, so a level synthesized again after its layout can fail it without a fault.

Both jobs leave out the following:

* the scan outputs, which are taken off the reference and off copies of the netlists, with ``scan_en`` held at 0.
  The scan shift check covers the chains.
* the partitions and the PHY, which are black boxes compared at their pins. The partition has its own proof.
* at the top, glitches on clocks and resets, because the word clock comes out of the PHY's box, which the checker
  does not take for a clock. Crossings are left to the sign-off's crossing check.
* where the reference holds an x (the top's output merger reads past the end of ``source_valid``), the netlist may
  take any value.
* fill cells, which have no output, and antenna diodes, which only load a net.

Release 1.3's ECO top was proved against its patched RTL in the same two jobs, with a register map that paired the
used spare flip-flop with ``u_dec.param_run``, and was compared with release 1.2's synthesized netlist
(``runs/kdbf-eco-1.3.rst``, Equivalence). The map and the comparison are kept in commit 898cf6f. From release 1.4
the register is synthesized from ``rtl/kdbf_desc_dec.sv`` under its own name, so the top is proved as above.

Each job was seen to fail on a netlist of the routed top with one cell of the first butterfly's twiddled product
turned from XNOR into XOR:

=================================================  ==============================================================
input                                              result
=================================================  ==============================================================
the final netlist with ``_39081_`` turned          ``layout`` ends with exit status 1 at the data pin of
                                                   ``u_fft.g_unit[0].u_butterfly.twiddled_re[8]``, naming
                                                   ``_39081_`` as the cell to mend, and ``synthesized`` passes
the synthesized netlist with ``_39081_`` turned    ``synthesized`` ends with exit status 2 when its budget runs out
                                                   after 908 s, giving bit 8 of the same register as a point that
                                                   differs, and ``layout`` ends with exit status 1 at that register
=================================================  ==============================================================

The cell name holds for the netlists that were checked. The inputs are made and run with::

   mkdir -p build/equiv/bad
   sed '/^ sg13g2_xnor2_1 _39081_ (/{s/xnor2_1/xor2_1/;s/\.Y(/.X(/}' build/kdbf/6_final.v > build/equiv/bad/6_final.v
   make equiv-kdbf EQUIV_DIR=build/equiv/bad/final CI_NETLIST=build/equiv/bad/6_final.v
   sed '/^  sg13g2_xnor2_1 _39081_ (/{s/xnor2_1/xor2_1/;n;s/\.Y(/.X(/}' build/kdbf/1_synth.v > build/equiv/bad/1_synth.v
   make equiv-kdbf EQUIV_DIR=build/equiv/bad/synth SYNTH_NETLIST=build/equiv/bad/1_synth.v

Testbench timing
----------------

The testbench measures the latency of :doc:`interface` (Latency) at the buffer SRAMs themselves. The probe in
``tb/kdbf_write_probe.sv`` is bound into every ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and notes each write with its
partition, taken from the instance path, its gate and the clock edge. The sign-off reads that file as part of the
SRAM's model, as it reads the PHY model, because the bench itself must not reach inside the design. The probe sits at
the macro's pins, which the partition's netlist keeps, so it serves the RTL and the netlists alike.

The PHY model notes the core cycle in which each snapshot's last word leaves, and each write is matched to the latest
snapshot of its gate that has left. A snapshot that a partition takes must be written there in exactly two pairs,
the later one 59 or 60 cycles after the last word (61 or 62 for gate 0). Windows with lane skew are left out, because
their last word leaves on a delayed lane. In the ``workload`` run every one of the 1,536 snapshots must reach all
four partitions, and the run prints the largest count as ``FIGURE latency_cycles``. The LINE_DONE time stamp is
checked as before and its latency is printed beside the figure, but the figure does not rest on it.

A COEFS packet that follows lines still in the block, with no pulse armed, is timed in the ``coef_dwell`` run. The
testbench holds ``out_ready`` high once every beam has at most three gates of those lines left, and fails the run
unless the packet's last word is taken exactly 136 cycles after their last sample, with none of their samples still
due. A COEFS held by an armed pulse (``unarmed``) is not timed, because its hold also waits for the window in
progress to end.

Each check was seen to fail on a copy of the RTL changed by one cycle, run with
``signoff run signoff/kdbf.toml --only bench`` and recorded in ``runs/bench-latency.rst``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - a register stage on every write-bus signal between ``u_dist`` and the partitions
     - all 12 runs fail, the first error in ``workload`` being ``gate 0 (snapshot 0) was written into partition 0 63
       cycles after its last word, expected 61 to 62``. The testbench before this check passes the same RTL with
       ``FIGURE latency_cycles 59``.
   * - ``IDLE_TAIL`` of the decoder 7 in place of 8
     - ``coef_dwell`` fails with ``the COEFS of case line 136 took its last word 135 cycles after the last sample,
       expected 136``, and the testbench before this check passes

Mutants
-------

The sign-off's mutant check changes one bit of the RTL at a time and runs the testbench on each mutant. The partition
is tested through the top, as its bench is. A survivor is a mutant that passes every run and that the check could not
prove harmless. Each survivor is answered below, either by the run that now fails on it or by the reason why no test
at the ports can tell it from the design. Both levels were run with
``signoff run signoff/<level>.toml --only mutants -j 4``.

=========  ====================  ====================  ====================
level      bar (all, control)    before                after
=========  ====================  ====================  ====================
partition  26 of 30, 14 of 20    27 of 30, 18 of 20    27 of 30, 19 of 20
top        26 of 30, 14 of 20    26 of 30, 17 of 20    26 of 30, 18 of 20
=========  ====================  ====================  ====================

Killed
~~~~~~

Top survivor 96 let the status queue take a pending FRAMING word in the cycle in which it takes LINE_DONE, so the
FRAMING word was lost. The ``malformed`` run now holds 24 windows of an 8-gate pulse and 10 snapshots. Behind the
first excess snapshot one lane sends a valid word without the frame strobe, in the word-clock cycle after its eighth
word. That is a framing error, because word 0 must carry the strobe, and it is found within a cycle of the line's
LINE_DONE. The word clock drifts against ``clk``, so in several of the windows both words fall due in one cycle. The
case lists one FRAMING for each window, and a lost word leaves one unmatched. On the mutant the run fails with
``status code 7 seq -- (case line 897) did not appear``.

The case record is ``stray AT LANE D``. It puts the word D word-clock cycles behind the last word of snapshot AT on
lane LANE, in the next window. The model lists one FRAMING for it, leaves the line as it is, and accepts it only behind
an excess snapshot of an armed window without skew or reset.

Partition survivor 101 dropped the output FIFO from ``st_idle``, which then rose as soon as both halves were free.
The two differ only while a partition's last samples wait in its output FIFO. The specification now counts those
samples as keeping the partition busy, in REPORT bit 27 and in the COEFS hold. The ``pause`` run ends with a
``drain`` record. The output is held over the last gates of its 128-gate line until every partition has freed its
half, and the samples are then released one word at a time, with a REPORT requested before each word while at most
two wait. For each REPORT the testbench counts the samples of every partition that had not left when the request was
taken, less those among the next four words at the port, which is all that the merger's output path can hold. A
REPORT with bit 27 set while a partition still held a sample fails the run, and so does a last REPORT with bit 27
clear after every line has left. Of the 14 REPORTs in the run, 12 are requested while samples wait in a partition. On
the mutant the ``pause`` run fails with ``REPORT 5 shows all partitions idle while partition 0 still holds 7
samples``. The cycle in which a held COEFS goes on is checked in Testbench timing.

Status hold
~~~~~~~~~~~

The status queue holds the decoder while a LINE_DONE, CUT, EXCESS, FRAMING or window word (UNARMED, OVERRUN) is
pending, because the queue takes a pending word ahead of the decoder's. If the FRAMING and window terms are joined
by AND rather than OR, the decoder is not held while one of them is pending alone, and a report that it takes in that
cycle is lost. With the testbench of release 1.6 all 12 runs pass on RTL with this one-line fault, since none has a
descriptor at the decoder in that cycle.

The ``unarmed`` run now ends its window steps with two bursts of 12 STATUS requests, each sent one per cycle. Every
request must be answered within 2000 cycles. Reports are matched to requests in order, so a lost report leaves the
last request unanswered.

* The first burst starts when the first snapshot of an unarmed window leaves the PHY model. The decoder waits in the
  cycle of the window decision, and the UNARMED word is pending two cycles later. REPORT bit 28 rises at the
  decision, so the first report with the bit set marks where the decision fell. The run fails unless at least one
  report comes before that one and at least one after it.
* The second burst runs across a framing error. Behind the last snapshot of an unarmed window, lane 0 sends a valid
  word without the frame strobe where word 0 is due. The FRAMING word is pending for one cycle. The queue sends its
  words in the order that it takes them, so the FRAMING word must leave between two reports of the burst.

The RTL testbench was built by the simulator with the kit's cell and SRAM models and the PHY model, and run at
``+period_ns=8.0``:

=====================================================  ==========================================================
RTL                                                    ``unarmed`` run
=====================================================  ==========================================================
as committed                                           passes; the decision falls after request 6 of 12, and the
                                                       FRAMING word after report 6 (after 6 and 7 at 7.5 ns)
FRAMING and window terms joined by AND                 fails: ``status burst across an unarmed window's decision:
                                                       11 of 12 REPORTs left in 2000 cycles``
the same, with the decision burst taken out of the     fails the same way in the framing burst
bench
FRAMING term left out                                  passes the decision burst, fails the framing burst
window term left out                                   fails the decision burst
=====================================================  ==========================================================

The three faults are planted by the sign-off's fault check from ``tests/faults/hold_framing_and_window.patch``,
``tests/faults/hold_without_framing.patch`` and ``tests/faults/hold_without_window.patch``. With the two bursts, the
12 runs take 35 s together on the RTL.

Not visible at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======================================================  ==========================================
survivor           change                                                  reason
=================  ======================================================  ==========================================
partition 1        the coefficient SRAM reads in every cycle without a     the tap stage loads read data only two
                   write (``read && !write`` to ``!write``)                cycles after a read that the sequencer
                                                                           issued, so no output uses the extra reads
top 20             the coefficient SRAM reads in the cycle of a write      coefficient words are written only while
                   (``read && !write`` to ``read``)                        every partition is idle, so a read never
                                                                           meets a write
partition 4, 100,  the line takes half 1 whenever both halves are free,    the halves are alike, and a line reads
top 95             or the first line after a reset takes either half       only gates that it wrote itself (gate
                                                                           g - k for k up to g), so neither the
                                                                           samples nor their order depend on the half
partition 22       ``cfg_start`` is taken with both halves busy            the top grants a line only while every
                                                                           partition has shown ``st_free`` and none
                                                                           has been granted for 90 cycles, and at
                                                                           the partition's ports ``cfg_start`` is
                                                                           allowed only while ``st_free`` is high
top 2              the active weights of beam 9 have no reset              the active set's clock gate is open while
                                                                           the core reset is asserted, and the
                                                                           shadow set then holds the same identity
                                                                           values. The synchronizer holds the reset
                                                                           for at least two clock edges.
top 107            the lanes' hunt flags have no reset                     the FIFO read sides come out of ``rst_n``
                                                                           in reset, which sets every hunt flag
                                                                           before a word can be taken
top 22             half 0's parameter clock gate runs on the inverted      the parameters are loaded half a cycle
                   clock                                                   early from the same stable values and are
                                                                           read only after the half has left FREE
top 24             the word-clock mux's ``clk`` input is inverted          it shows only with ``scan_mode`` at 1,
                                                                           which the functional runs hold at 0
=================  ======================================================  ==========================================

The reasons above are arguments from the RTL and the specification, and none of these mutants has been proved
equivalent. The top was synthesized from a copy of the RTL with survivor 2, and again with survivor 107, and each
netlist was checked against the RTL from ``rst_n`` with the top's settings of the equivalence proof. Both ended without
a verdict, having found no relation within 779 s and 754 s of a 900 s budget. A bounded check of partition survivor 1
on the coefficient store alone, with a model of the SRAM, had covered four clock cycles after 11 minutes and was
stopped. No functional run covers the word-clock mux in test mode, which is left to the scan shift check on netlists.
