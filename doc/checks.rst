Project checks
==============

Three checks of the project's own hold the design to the targets of :doc:`plan` that the sign-off command does not
measure. A four-state simulation shows that no control output is unknown after reset, a scan shift simulation runs a
pattern through every chain of a stitched netlist, and a script reads a placed DEF with the flow's settings and holds
it to the floorplan and scan targets. The scripts are in ``checks/``, their make targets in ``checks/checks.mk``, and
their outputs in ``build/checks/``. The simulator's command line is ``SIM_GATES`` in ``tools/sim.mk``.

Every rule prints one line that starts with PASS or FAIL and gives its figure. A check fails on any FAIL line, and an
input that is missing or cannot be read is a FAIL line of its own. A simulation passes only on the simulator's exit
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
``checks``                     all of the above but the sample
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

==============================================================  ====================================================
input                                                           result
==============================================================  ====================================================
``XPROP_NETLISTS=tests/cases/xprop_unreset_part.sv``, a         ``FAIL u_part0.st_free unknown from cycle 5`` and
partition whose ``st_free`` register has no reset               the same for the other three, 4 of 16 outputs
``SCAN_SAMPLE=tests/cases/scan_broken.v``                       ``FAIL chain 1: broken after
                                                                u_phy_ctrl.u_lock_sync.first[0]$_DFF_PP0_``
``SCAN_SAMPLE=tests/cases/scan_sync_end.v``                     ``FAIL chain 1 last flop: ... is a synchronizer's
                                                                first stage``
``SCAN_SAMPLE=tests/cases/scan_gate_closed.v``, a clock gate    the trace passes, and the shift fails with 129 of
whose ``SCE`` is tied low                                       129 bits wrong on chain 0
the partition's ``3_place.def`` with ``u_ct.u_a1.u_macro``      ``FAIL sram A1: u_ct.u_a1.u_macro R0 at (2.88,
turned from ``FS`` to ``N`` by sed                              577.04), MX wanted``
==============================================================  ====================================================

The turned DEF was made with::

   sed 's/^\(    - u_ct.u_a1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
     build/kdbf_part/3_place.def > build/checks/bad/turned.def

The rule that a chain holds at most 1,000 flops has not been seen to fail on an input.
