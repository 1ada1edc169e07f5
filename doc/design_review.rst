Design review
=============

The plan was reviewed against the requirements before design work, and again after a later reading of the plan. Each
finding below was shown with a concrete case and has been fixed in the specification. The last column names the
testbench run or layout run that covers it, and its state as of the latest run recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A line was compressed one pulse interval after it arrived. A COEFS sent at a dwell change landed on the old
       dwell's last line, and the last line before a pause stayed in its buffer.
     - serious
     - A line is compressed as soon as gate N-1 is written. COEFS waits until no line is armed, received, waiting or
       compressed, and applies from the next PULSE.
     - bench runs ``coef_dwell`` and ``pause``
   * - R2
     - The next PULSE overwrote a line's N, S, shift and sequence number before the line was compressed, so line n
       was compressed with pulse n+1's parameters.
     - serious
     - The parameters are stored with the buffer half at gate 0.
     - bench run ``pulse_mix`` (different parameters on consecutive pulses, every tag checked)
   * - R3
     - Gate 0 depended on when the PULSE left the decoder, so an early PULSE or one behind a COEFS moved the line in
       range.
     - serious
     - The link carries only receive windows. Gate 0 is the first snapshot after a gap, and a PULSE only arms the next
       window.
     - bench runs ``pulse_mix`` (PULSE early in the gap and behind other packets) and ``unarmed``
   * - R4
     - A COEFS header with a wrong length left the decoder reading tap values as headers, one of which could decode as
       a link reset.
     - serious
     - Fixed packet lengths, a sync pattern and parity in every header, and discarding until a valid header after an
       error.
     - bench run ``malformed`` (a payload equal to a link-reset PHY packet)
   * - R5
     - A WEIGHTS packet right after a dwell PULSE overwrote the shadow set before the copy, so the dwell ran on a
       mixed set.
     - serious
     - The decoder holds WEIGHTS until the pending copy has been made.
     - bench run ``weights_dwell``
   * - R6
     - Each partition decided overrun alone, so a pulse could leave with 8 of its 16 beams.
     - serious
     - ``kdbf_desc_dec`` makes one swap-or-drop decision for all partitions at each window start.
     - bench run ``overrun`` (every pulse has all 16 beams or none)
   * - R7
     - Lock loss reset the word-clock side first, so the reader could take stale words while the write pointer
       jumped to zero.
     - serious
     - The read side is held in reset first and released last, after the synchronized write pointer has read zero
       for two cycles.
     - bench runs ``lock_loss`` and ``link_reset``, with an assertion in ``kdbf_lane_rx`` that the read side is in
       reset whenever the write side is
   * - R8
     - The south strips reached the spine through 10 um gaps with about 133 tracks for about 190 signals.
     - serious
     - Decoder and merger sit in the spine north of the keep-out, and the strips hold only the port registers.
     - first global route of the top, congestion map of both corridors
   * - R9
     - The clock window ignored the derates, so a sink at 5.1 ns read 5.36 ns.
     - serious
     - The window is 4.45 to 4.85 ns without derates, and the clock report measures with derates and common-path
       credit.
     - clock report of the routed top: on route 9 every sink within 4.49 to 4.71 ns without derates, latest
       4.94 ns with derates, spread 0.36 ns (``runs/kdbf-flat-timing.rst``)
   * - R10
     - AVDD on TopMetal2 crossed the VDD and VSS straps over the PHY.
     - serious
     - The PHY's AVDD and AVSS pins lie in a south band, and the die-wide straps start north of it.
     - LVS of the top (AVDD and AVSS as nets of their own) and the grid check of each supply
   * - R11
     - The lane column ran at 64 to 78% while the pin channels were about 20% full.
     - serious
     - Sequencer, output FIFO, lane input registers and coefficient stage move into the channels, and the column is
       held to 65% local density.
     - floorplan check on the placed partition and its congestion map; on run 39 the densest 100 um window reads
       64.6% (``runs/kdbf_part-outline.rst``)
   * - R12
     - Scan capture through ``kdbf_clock_mux`` was timed in no mode.
     - minor
     - Mode ``shift`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free.
     - shift-mode timing at both levels
   * - R13
     - A word-clock tree of about 712 sinks would miss hold at the fast corner.
     - minor
     - The 72 capture flops hang on a two-level branch, and hold behind them is repaired.
     - fast-corner hold of the top
   * - R14
     - SRAM input hold was not budgeted.
     - minor
     - About 75 hold buffers per SRAM are counted in the channel area and the cell estimate.
     - hold at the fast corner of the routed partition
   * - R15
     - The latency arithmetic was short by several cycles.
     - minor
     - The budget is 78 cycles with two interpolation units, and the workload run measures the latency against 100.
     - bench run ``workload`` (``FIGURE latency_cycles``)
   * - R16
     - The sizing rule depended on the synthesis settings.
     - minor
     - Logic cells are counted with the flow's own synthesis settings at both lane counts, and both counts are
       recorded.
     - trial synthesis record in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - PULSE 5 (N = 256) is armed, LOCK drops before its window and returns at snapshot 40. The read sides were in
       reset for longer than a gap, so snapshot 40 looked like a window start and a line 40 gates out in range was
       sent as good.
     - serious
     - The quiet count restarts when the FIFO read sides are released, and snapshots are discarded until a full
       quiet period has been seen from then on.
     - bench run ``lock_loss`` (recovery inside the window, no false gate 0)
   * - S2
     - An armed PULSE whose window never comes holds a COEFS or WEIGHTS, and the PHY packet that would repair the link
       waits behind it. Only ``rst_n`` ended this.
     - serious
     - After 131,072 cycles of such a hold the pulse is disarmed, its dwell copy made, DISARMED sent, and the packet
       goes on.
     - bench run ``unarmed`` (PULSE followed by COEFS with no window)
   * - S3
     - After one missed window every later PULSE arrived while the previous one was still armed, and the plan left
       that open. Holding the new PULSE would shift every later line's parameters by one pulse.
     - serious
     - A new PULSE replaces an armed one, the dwell flags are ORed, and REPLACED is sent. The controller sends each
       PULSE only after the previous window has started.
     - bench run ``unarmed`` (PULSE replaced before its window)

Changes after the first synthesis
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The first synthesis at full size gave 0.39 mm2 per partition and 0.69 mm2 at the top, and the first layouts
       needed a 1,460 um partition (a 7.54 mm2 die) while the top overflowed its 440 um spine into the plain channels.
     - serious
     - Lanes with three real products and whole products in one stage, an 8-word output FIFO, fewer delay flops in
       the partition and at the top, 1,255 x 1,090 um partitions with wider pin channels, a 502 um spine and a
       60 um south strip: 6.82 mm2 at an aspect of 1.33, the partition's rows 63.1% full.
     - floorplan check and ``die_area_um2`` goal of each layout run; met on the partition's run 39 and the top's
       route 9 (``runs/kdbf_part-outline.rst``)

Release 1.1
-----------

Release 1.1 rejects a PULSE whose S is over 512 (:doc:`plan`, Descriptors). The RTL change is one more term of
``word_gates_ok`` in ``kdbf_desc_dec``, and it is put into the routed top of release 1.0.1 as the functional ECO of
``eco/plan.rst`` at commit 020b8fc. This review read the change, the whole decoder and the ECO plan against the
specification and the routed netlist. Unlike the sections above, most rows record a check that found no fault, and
the last column says which runs are still to be made. The ECO's scripts and make targets named in this section are
those of that commit, and its results are in ``runs/kdbf-eco.rst``. The runs of the review are kept in
``build/review_eco`` and are not among the project's checks:

* A simulation of the decoder alone, driven by directed cases and then by random traffic round the limits, and
  compared word by word with a reference of the specification's packet rules. It ran in the simulator (four-state)
  and in Verilator, three seeds of 20,000 random packets each, on the 1.1 decoder, on the 1.0.1 decoder, on the
  1.0.1 decoder with the plan's six cells (the kit's models) and on three decoders with a planted fault. A
  behavioural model of ``sg13g2_slgcp_1`` stands in for the kit's, whose latch primitive ran at about 200 cycles a
  second.
* The plan's cells, evaluated with the kit's Liberty functions behind the routed netlist's own cone of the
  register, for every pair of N and S.
* A trial of the ECO stage (``flow/kdbf/eco.tcl`` as of this review) on ``build/kdbf/6_final.odb``, followed by
  ``flow/kdbf/eco_compare.py`` against the plan, the scan-shift check, both jobs of ``tools/equiv_eco.sh``, the
  worst slack of the top and the sign-off's frozen check.
* The sign-off's design and bench checks on the working tree, and on two of the decoders with a planted fault.

The trial against the plan's figures:

======================================  =======================  =======================================
figure                                  plan                     trial
======================================  =======================  =======================================
logic cells added                       6                        6
fill cells added, removed               at most 18, the fill     10, 6
                                        under the new cells
cells moved                             0                        0
nets routed again                       17                       17 (11 changed, 6 new)
router and antenna violations           not given                0, 0
``eco_compare.py``                      PASS                     PASS
frozen check figures                    not given                6 cells added, 0 removed, 0 moved and
                                                                 17 nets rerouted, with ports, pins, pin
                                                                 order, outline, clock tree and
                                                                 placement unchanged
setup into the register, slow           not given                4.328 ns before, 4.445 ns after
hold into the register, fast            not given                0.409 ns before, 0.395 ns after
hold through ``head_word[9:0]``, fast   not given                0.242 ns before, 0.255 ns after
worst slack of the top                  not given                0.224 ns setup and 0.073 ns hold,
                                                                 before and after
======================================  =======================  =======================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No failing case found. The cone of the register's D net ``_20487_`` in the routed netlist has nine gates
       from ``head_word[25:16]`` that end in the xor2 ``_40608_``, and ``_20487_`` has no other load. Evaluated
       for all 1,048,576 pairs of N and S, the cone equals N of 1 to 512, so the register is not inverted, and with
       the plan's cells it equals ``head_word[9:0] <= 512`` and the N check for every pair. The new term alone
       accepts S of 0 to 512 and rejects 513, 514, 767, 768, 1,022 and 1,023. ``u_dec.word_gates_ok$_DFF_P_`` is
       the only register of that name in both syntheses, with the same polarity. The difference job finds the
       trial's netlist different from the 1.0.1 netlist in that register's next state alone (N with bit 4 set, S
       with bits 9 and 8 set), and the trial equals the 1.1 netlist on all 22,822 compare points.
     - none
     - None needed.
     - the top's whole sign-off of release 1.1 (``equiv`` 6 of 6, ``rtl`` 7 of 7, ``runs/kdbf-signoff.rst``) and
       ``make check-eco`` on the ECO build (only ``u_dec.word_gates_ok`` differs, ``runs/kdbf-eco.rst``)
   * - E2
     - No failing case found on the 1.1 decoder. S of 0, 1, 511, 512, 513, 514, 767, 768 and 1,023 were sent with
       N of 20, and with each N of 0, 1, 2, 511, 512, 513 and 1,023, so N and S were out of range alone and
       together. Every rejected PULSE gave exactly one BAD_PARAM, with its own sequence number in bits 31:24 and
       its low two bits on ``decoder_seq``, and S of 512 armed. The same run on the 1.0.1 decoder fails at the
       first S of 513 (payload 0x00140201, no BAD_PARAM).
     - none
     - None needed.
     - bench run ``malformed`` (S of 0, 512, 513 and 1,023, alone and behind an armed pulse), passed in the
       review's bench run (15 of 15 items). The other values only in the review's decoder simulation.
   * - E3
     - No failing case found. Behind an armed pulse every rejected PULSE left ``win_gates``, ``win_short``,
       ``win_shift``, ``win_seq`` and ``win_copy`` as they were and sent no REPLACED, a rejected dwell PULSE did
       not set the armed pulse's dwell flag (736 such cases in seed 1), and REPORT showed the armed sequence number.
       A WEIGHTS packet behind a rejected dwell PULSE with nothing armed was not held. After a COEFS hold of
       131,072 cycles, DISARMED carried the armed pulse's number and not the rejected one's.
     - none
     - None needed.
     - bench run ``malformed`` for the parameters and REPLACED. The dwell flag only in the review's decoder
       simulation (E5).
   * - E4
     - No failing case found. Under a status-queue hold the PULSE header waited 60 cycles in one case and its
       payload 40 cycles in another, while the port's skid register filled behind them, and ``word_gates_ok`` kept
       the payload's value. In seed 1 a rejected payload was taken 1,493 times after a hold, 91 times after a
       window decision in the cycle that would have taken it, and 439 times from the skid register. A window decision on a waiting payload
       consumed the armed pulse, after which a rejected PULSE left nothing armed and a valid one armed without
       REPLACED. A reset between header and payload made the payload a header error, and HEADER_ERROR came
       directly before or after a rejection 1,466 times. Random resets and COEFS and WEIGHTS holds ran throughout.
     - none
     - None needed.
     - only the review's decoder simulation (E5)
   * - E5
     - Two planted decoder faults pass the project's bench, 15 of 15 items each in the review's bench runs. In the
       first, a rejected PULSE ORs its dwell flag into the armed pulse. The ``malformed`` case sends no rejected
       dwell PULSE, and with the shadow weights equal to the active ones a wrong copy would not show. In the
       second, ``word_gates_ok`` is clocked every cycle instead of with ``word``, so a payload that waits under a
       status-queue hold is judged on the word behind it and REPLACED is sent in place of BAD_PARAM. The review's
       decoder simulation fails on both, and on a third that rejects S of 512.
     - minor
     - The ``malformed`` case ends in two new parts (:doc:`model`, Case files). In the first, a WEIGHTS packet makes
       the shadow set differ from the active one, and two rejected dwell PULSEs (S of 600, then N of 0) each follow an
       armed plain pulse, whose window must show the active set. A dwell pulse and a plain one then show the copied
       set. In the second, two trains of PULSEs follow a PHY packet with link reset 1 among the excess snapshots of a
       window. The EXCESS word holds the decoder on the payload of a rejected PULSE (S of 513) behind an armed pulse,
       with a header behind it that passes the range checks, and the second train is one word later. The decoder
       simulation is not part of the project.
     - bench run ``malformed``, case lines 1668 to 1908 and 1909 to 2129, passed in the function run
       ``build/signoff/kdbf.function12`` (bench 15 of 15 items). On copies in ``build/bench_eco2``, the bench fails
       only in that run with each planted fault: with ``tests/faults/dwell_or_rejected.patch`` at gate 0 of pulse
       d1, which shows the shadow set, and with ``tests/faults/check_every_cycle.patch`` at REPLACED for pulse e2 in
       place of its BAD_PARAM. Both patches are faults of the top's sign-off (``signoff/kdbf.toml``), which plants
       them in every whole run.
   * - E6
     - The project's own checks still read the 1.0.1 layout. ``make -n check-scan-kdbf`` takes
       ``build/kdbf/6_final.def``, ``check-flat`` takes ``build/kdbf/6_final.v`` and its extraction, and the views
       and handoff targets read ``build/kdbf``, while the sign-off's layout files have moved to
       ``build/kdbf_eco``. Release 1.1 would pass these checks on a layout without the new term.
     - serious
     - The checks, views and hand-off read each level's final layout from one variable (``LAYOUT_kdbf`` in the
       ``Makefile``), which named ``build/kdbf_eco`` in release 1.1, and ``make checks`` gained ``check-eco``. The
       ECO plan named the checks that run again on the ECO build.
     - ``make checks`` on ``build/kdbf_eco`` (scan shift through all 28 chains, floorplan, flat timing, clock and
       interface reports, budgets, ``check-eco``), ``make check-flat check-clock CELL_LIB_REVISION=kit`` and
       ``make handoff``, all passed (``runs/kdbf-eco.rst``)
   * - E7
     - No failing case found for scan. The register keeps ``SCD`` on ``u_dec.word_phy``, its ``SCE`` net, clock and
       reset, and the new cells sit on ``D`` alone. The ten ``head_word`` nets that are routed again also carry the
       chain (each drives the scan input of another ``head_word`` flop), so they are shift paths too. The scan-shift
       check on the trial's DEF passed (28 chains, 810 shifts). Capture through the new cells is the functional
       ``D`` path that E1 proves with ``scan_en`` held at 0.
     - none
     - None needed.
     - ``make check-scan-kdbf`` on the ECO build (28 chains, 810 shifts) and the shift-mode slack of the top's
       whole sign-off of release 1.1 (setup +1.230 ns, hold +0.072 ns)
   * - E8
     - No failing case found for timing. ``head_word`` is clocked by ``u_head_gate`` and ``word_gates_ok`` by
       ``u_word_gate``, and the ECO puts the new term's four levels between them. On the trial's extraction the
       setup slack into the register rises to 4.445 ns, as the and2 now drives the long wire to the register in
       place of the xor2, and hold into it and through the ten nets stays at 0.255 ns or more at the fast corner
       (table above). The stage repairs nothing, so any negative slack would stand.
     - none
     - None needed.
     - the ECO stage's ``slack_before.txt`` and ``slack_after.txt`` (``runs/kdbf-eco.rst``), the top's whole
       sign-off of release 1.1 (setup +0.567 ns, hold +0.072 ns, as on route 18) and flat timing on both cell
       Liberty revisions
   * - E9
     - The plan's expected figures leave out timing, router and antenna violations, equivalence and scan, although
       the stage routes ten long nets from the south strip to the spine again and makes no repair. The sign-off's
       ``cells_added`` goal of 24 assumes 18 fill cells, but its frozen check counts no fill (6 in the trial), so the
       goal would let 18 unplanned logic cells through. The plan's bound of 3 fill cells for each new cell holds for
       one side of a cell only, because the stage refills the space on each side separately, so a cell can take 6.
     - minor
     - The plan's figures now hold router and antenna violations, equivalence, scan and timing, the fill bound is
       3 on either side of a new cell (36 in all in ``eco_compare.py``), and the ``cells_added`` goal is 6.
     - ``make check-eco`` (10 fill cells added, 6 removed) and the top's whole sign-off of release 1.1 (frozen 6 of
       6, goals 7 of 7, routing and antenna passed)

Release 1.2
-----------

Release 1.2 lays both levels out afresh from the 1.1 RTL with spare cells for metal-only fixes (:doc:`plan`, Spare
cells), and keeps the abstracts of release 1.1. This review read the spare plan, the spare stage and the floorplan
check's spare rules against the specification, on the partition's first layout with spares (run 7 of
``runs/spares.rst``) and on the rebuilt layouts of release 1.1. It worked through tied inputs under scan capture and
shift, the spare flip-flops' reset and clock, antenna on the tie nets, the sign-off's checks on open outputs,
equivalence and LVS, the lane column's density against the reach, and the frozen start. It found no fault in the tie
values in any mode, in reset or crossings at a flip-flop with a constant input, in antenna (86 nets repaired with
jumpers, both reports empty), in the sign-off's structure, equivalence and LVS checks, or in the partition's pins and
outline against release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A fix that uses a spare flip-flop (``spare_c00_dfrbp_1_0``, the kit's plain flop) adds a register that no
       chain reaches, so the block is no longer fully scanned, and no project check would notice.
     - medium
     - The spare flip-flop is the scan twin ``sg13g2_sdfrbp_1`` with ``SCD`` and ``SCE`` tied low, which a fix can
       stitch into a neighbouring chain in metal. A fix lists the cells it takes in ``SPARE_USED``, and the
       floorplan check then requires each used flip-flop to stand in a chain.
     - ``make check-floorplan-kdbf_part SPARE_USED=spare_c00_sdfrbp_1_0`` fails "used spares in the chains"
       (``runs/checks-bad-inputs.rst``), and the floorplan check of both 1.2 layouts passes with the scan twins
   * - P2
     - The plan clocks each SRAM capture flop from the SRAM's leaf and never earlier (:doc:`plan`, Memories). On run
       7 the 512x64 SRAMs' capture flops came up to 59 ps before their SRAM (A0: 1.249 ns against 1.308 ns), and
       no script judges ``sram_clock.txt``. Release 1.1 already clocked the coefficient SRAM's capture flops up to
       20 ps before it.
     - medium
     - Not fixed. The clock no longer passes the channel drivers, but the tree builder places the SRAM pins and
       their capture flops on different leaves, and moving each SRAM onto its earliest capture leaf made the spread
       worse (``runs/spares.rst``). The read paths are timed with the real arrivals by the sign-off. Release 1.2
       clocks capture flops up to 39 ps before their SRAM, which the README lists as a weakness.
     - the sign-off's setup check on the SRAM read paths and ``reports/6_final/sram_clock.txt`` of each partition
       run
   * - P3
     - After the routed ECO, the partition missed setup on the kit's later cell Liberty by 0.073 ns at
       ``g_lane[2].u_lane.u_mult.im_term[30]``, where release 1.1 had +0.052 ns. The density room made for the
       spares spread the lane's multiplier.
     - medium
     - The partition maps its logic on the later Liberty and repairs to 0.3 ns of setup slack, with the lane
       column capped at 59% (``runs/spares.rst``, runs 13 to 20). The released layout keeps +0.019 ns on the later
       files, less than release 1.1's +0.052 ns, which the README lists as open.
     - ``reports/5_2_eco/slack_after.txt`` and ``make check-flat CELL_LIB_REVISION=kit`` (setup +0.019 ns, hold
       +0.066 ns, ``runs/release-1.2.rst``)
   * - P4
     - The plan's figures did not match the cells or the run: 167 and 145 um2 for the eleven cells (the LEF gives
       174.2 and 152.4), 63 clusters in the partition where the run placed 65, 47 at the top where the stage's rule
       with the south strips' points gives about 55, and ``runs/spares.rst`` was missing.
     - low
     - The plan takes its areas from the LEF (190.5 and 168.7 um2 with the scan twin) and its counts from the
       released layouts (58 clusters at each level), and ``runs/spares.rst`` records the runs.
     - the spare stage's log and the floorplan check's spare count on both levels
   * - P5
     - The sign-off's ``frozen`` table compares signal ports only, so the supply pins that the SoC integrates with
       the abstract (the partition's VDD and VSS on TopMetal1, the top's VDD, VSS, AVDD and AVSS) are held by
       nothing.
     - low
     - The hand-off LEFs of release 1.2 are compared with release 1.1's pin by pin, supply pins included.
     - the LEF comparison in ``runs/release-1.2.rst``
   * - P6
     - After the first metal fix, "spares tied" fails on every input that the fix lifts off its tie, and the plan
       gives no way to take a used spare out of the spare set.
     - low
     - ``SPARE_USED`` in each level's flow settings lists the spares a fix has taken. The floorplan check no
       longer holds them to their ties or keeps them out of the chains, and the spare map marks them used.
     - ``make check-floorplan-kdbf_part SPARE_USED=spare_c00_xor2_1_0`` on a layout whose xor2 input sits on a
       logic net passes, and fails without the list (``runs/checks-bad-inputs.rst``)

Release 1.3
-----------

Release 1.3 sends one BAD_PARAM for a run of rejected PULSEs (:doc:`plan`, Descriptors) by a metal-only ECO on the
routed 1.2 top (``eco/plan.rst`` at commit 898cf6f). This review read the plan against the specification on the 1.2
netlist and DEF, and worked through the named nets' functions, reset and the first cycles after it, scan shift and
capture through the stitched flip-flop, hold on the new paths, antenna on the lifted tie nets, the status queue under
backpressure, and the equivalence proof's register pairing. It found the functions of ``_20071_``, ``_00851_``,
``_04848_`` and ``_20650_`` as the plan gave them (checked over every input), the reset branch outside the word-clock
reset, the spare's clock leaf ungated, the chain splice in order and without inversion, and REPLACED, DISARMED and
REPORT in a run as the specification states. The last three rows were found by the ECO's own runs
(``runs/kdbf-eco-1.3.rst``). The ECO's files, scripts and make targets named in this section are those of commit
898cf6f, and release 1.4 removed them from the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan gated the decoder's word at the or4 ``_40400_``, which sets only bit 1 of the queue entry's code. The
       second rejected PULSE of a run still pushed a word, REPLACED with sequence number 0x5A, and a full queue still
       counted it as lost. The queue's push comes from ``_05283_`` (BAD_PARAM or REPLACED offered).
     - high
     - The fix gates ``_05283_`` at its two loads with an a21oi of ``_20071_``, the register and the inverted
       offer, and leaves the or4 as it is.
     - the proof of the ECO'd netlist against the patched RTL, the sign-off's gate simulation of the bench on the
       ECO'd netlist
   * - E2
     - The stage's first route limited the whole router to Metal3 and rerouted 8,107 nets that had wire above it;
       extraction then failed on 107,514 violations.
     - medium
     - The changed nets are routed in a session of their own, limited to Metal2 and Metal3 by their global routes,
       with every other wire within 30 um as an obstruction, and spliced into the layout.
     - ``flow/kdbf/eco_compare.py`` against ``eco/changes.txt`` (20 nets), the sign-off's ``frozen`` check on Via3
       to TopMetal2 and the base layers
   * - E3
     - The patch held only the RTL. The 1.2 model expects one BAD_PARAM per rejected PULSE, so the ``malformed`` case,
       which holds runs (0xE2 to 0xE5, 0xF2 to 0xF5, 0xC3 and 0xC4), fails on the 1.3 RTL.
     - medium
     - The patch carries the model, its tests and the regenerated ``malformed`` case, which also ends with the runs
       of the release 1.3 rule.
     - the bench on the patched RTL (``malformed``) and ``tests/test_model.py`` in the copy
   * - E4
     - The scan check read the 1.2 chain report: chain 25 traced 603 flip-flops against 602 planned.
     - medium
     - The ECO stage writes its own chain report, the 1.2 report with the register after ``u_dec.in_phy``.
     - ``make check-scan-kdbf`` on the ECO layout (chain 25, 603 traced, 603 planned, 810 shifts)
   * - E5
     - The plan's list of differences against the 1.2 netlist named the read pointer and left out the entries' clock
       gates, and ``eco/register_map.txt`` had no reader: the equivalence checker has no key for a register map.
     - low
     - The proofs apply the map to their copy of the netlist, and the comparison with 1.2 holds the new register at
       0 and then requires it to be the one register without partner.
     - ``make equiv-kdbf ECO=1`` and ``make eco-difference``
   * - E6
     - The interface table said that a rejected PULSE taken in the first cycle after a core reset sends BAD_PARAM,
       but the earliest payload is taken in the fourth cycle after it.
     - low
     - The table says that the first rejected PULSE after the reset sends BAD_PARAM, also when its header is offered
       in the first cycle in which ``desc_ready`` is high.
     - bench run ``malformed`` (core reset in a run, then a rejected PULSE at once)
   * - E7
     - The specification said that a link reset leaves a run open, but PHY packets set and clear the link reset and a
       PHY header ends the run, so only a loss of LOCK can meet an open run.
     - low
     - The specification says so. A run can start inside a link reset and ends at the PHY packet that clears it.
     - bench run ``malformed`` (a run inside a link reset, a run across a lock loss)
   * - E8
     - The cluster's ``and2_2`` output pin lies under a Metal2 wire of ``g_lane[3].u_lane_rx.g_entry[5].value[7]`` on
       the only track that reaches it. The route left one short there, and with that wire movable it moved 11 nets
       outside the plan.
     - medium
     - The fix uses no and2: an inverter and the a21oi gate the offer, and a nor2, an or2 and the second inverter
       make the keep term (seven cells).
     - the route's report (0 violations) and the stage's comparison
   * - E9
     - The register's reset first joined ``net5498``, the reset branch of ``u_dec.in_pulse``, which already drove 8
       pins: the sign-off failed the fanout limit of 8 at ``rebuffer5510``.
     - medium
     - The register takes ``net7517``, the branch of ``u_dec.armed`` with 3 loads, and the stage fails when a net
       that the fix loads goes over the limit.
     - the sign-off's ``electrical`` check on the ECO layout
   * - E10
     - Proved register by register, the ECO'd netlist differs from the patched RTL in bit 33 of the eight queue
       entries: the or4 still gives BAD_PARAM's code bit while the run holds the word back. The entries' clock gates
       are closed in exactly those cycles, so no entry takes the bit.
     - low
     - None in the layout. The proof of the ECO's layout job reads the library clock gates as the enables of their
       flip-flops, as the sign-off's own equivalence check does.
     - ``make equiv-kdbf ECO=1`` (the ECO's layout keys in ``tools/equiv.mk`` at commit 898cf6f)

Release 1.4
-----------

Release 1.4 recovers power on a new base of both levels (:doc:`plan`, Power budget). This review read the plan and
the interface against the specification only, and worked the changes through a short-pulse line with S at 0, 1, N
and 512, the gate where the tap set changes, a line of one gate, back-to-back lines, stalls between gates, the
ping-pong swap, abort, the first cycle after each reset, a reset in mid-COEFS, scan shift and capture through the new
gates, the enables' timing at 125 MHz, hold on the gated leaves, and the 5.1 ns insertion cap. Every odd tap finds
its pair's word, the half-word writes are at least two cycles apart for every descriptor sequence, no enable spans a
change of half, and the gates' enables come from registers with over 5 ns to spare.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The capture-edge step sets only a lower bound. An SRAM clocked late in the window with its capture flops just
       after it would take a delay buffer of 0.12 to 0.16 ns and push them past the 5.1 ns insertion cap.
     - high
     - The step inserts a buffer only where the gate's own delay does not give the margin. In the final partition it
       put one buffer ahead of one capture gate, and the latest sink of the flat tree is 5.001 ns (5.045 ns on the
       later Liberty). The insertion cap is judged on every core-clock sink after routing.
     - the stage log (``capture clocks: 1 delay buffers``), the sink report of flat timing on both Liberty
       revisions
   * - R2
     - A resized leaf is 20 to 58 ps slower than its buf_8, so registers on resized leaves come later once the tree
       is balanced, up to the cap.
     - high
     - Leaves are resized right after the tree is built, ahead of the top's trunk tuning and of timing repair, so
       the trunk sets the mean with the resized leaves. Leaves over 0.2 ns of slew keep their size.
     - the sink report of flat timing on both Liberty revisions, the sign-off's ``clocks`` check
   * - R3
     - The later capture edge is taken from the path out of the capture register into the lane's input register.
     - medium
     - That path holds one mux and the lane's zero select. It is timed with the moved clocks.
     - the sign-off's ``slack`` check, flat timing on both Liberty revisions
   * - R4
     - The clock report read arrivals with derates and common-path credit while the buffer step read them without,
       so a layout that the step passed could fail the report.
     - medium
     - The step and the report read the same arrival of each pin, the late one, at the slow corner.
     - the clock report on the final layout, and ``tests/cases/early_capture.tcl``, which fails it
   * - R5
     - The interface said that a coefficient word is in the SRAM after edge E+1, but its short-pulse half is written
       one cycle later. The unit table still gave the old word organisation.
     - medium
     - The interface gives E+1 for the long-pulse tap and E+2 for the short-pulse tap, and the rule that
       ``cfg_coef_we`` is never high in consecutive cycles, which an assertion holds. The unit table is corrected.
     - the bench (every COEFS case), the partition's assertion
   * - R6
     - "Each register has a clock gate of its own" read as 256 gates, which would cost more than they save, and the
       duties given for the two halves did not add up to the lanes' 0.785.
     - medium
     - One gate for each SRAM's 64 capture registers, as built. The measured duties stand in the release record.
     - ``runs/release-1.4.rst`` (power by unit)
   * - R7
     - A tap whose sample lies before gate 0 skips its read, so the capture register keeps the last word. If the
       zero were applied by clearing that register, gates 0 to 62 would be wrong.
     - medium
     - The zero is applied at the lane's input register, after the capture register, as the plan now says.
     - the bench (every gate of every line against the model)
   * - R8
     - 10% under release 1.3's controllable power is 186.45 mW at the top, and the corner-turn SRAMs' power in the
       sign-off is below their Liberty energy per read times the reads.
     - low
     - The goal stands at 186.5 mW as specified. The SRAM figures are the sign-off's, and the estimate by access is
       given beside them.
     - ``runs/power-1.3.rst`` (What was not measured), ``runs/release-1.4.rst``

Release 1.5
-----------

Release 1.5 adds grade 133, the core clock at 7.5 ns, to the specification's 8.0 ns on the same layouts
(:doc:`plan`, Speed grade). This review read the plan, the constraints, the sign-off configuration and the flow's
changes against the specification, and worked them through the cycle of a COEFS load, a dwell change, an abort and
the ping-pong swap, the first cycle after each reset, scan shift and capture through moved clock cells, hold on the
re-skewed leaves, the insertion cap and spread, the lane column's density, the power per cycle and every constraint
with ``PERIOD`` unset. The RTL is unchanged, so no cycle between core-clock events moves, and with ``PERIOD`` unset or
8.0 every constraint is release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The locked testbench accepts a write latency of 59 to 60 core cycles (61 to 62 at gate 0). At 7.5 ns the lane
       FIFO's word-clock edge comes one core cycle later, so every run fails at grade 133, and the checks that need
       the testbench at 7.5 ns (gate-level runs, coverage, mutants, power, IR drop) cannot pass there.
     - high
     - The design keeps its latency, 60 to 61 cycles (62 to 63 at gate 0) at 7.5 ns, within the specification's 100.
       :doc:`interface` gives the count of each grade, and the controller tags range gates by its grade's count. The
       checks of grade 133 that need the testbench are listed as open, and grade 125 runs them on the same netlists.
     - ``signoff run signoff/kdbf_part.toml -D grade=133 --only bench``: in every run the first error is the
       latency judgement at the run's last cycle, after every sample, status word and pulse was checked without
       error (``runs/release-1.5.rst``)
   * - R2
     - ``make signoff`` ran only the default grade, and the supply check read the top's LVS extraction under a path
       that the grade's run name moved.
     - high
     - ``make signoff`` runs both grades, the partition's run ahead of the top's, and the supply check reads grade
       125's extraction.
     - ``make signoff`` from a fresh clone
   * - R3
     - Taking an SRAM's clock buffer up the tree moves every load of that buffer, and adds a long branch to a net
       that feeds much of the tree.
     - medium
     - The step is not kept (plan, T1): it also put the fast corner's spread over 0.8 ns.
     - the clock report's SRAM table (``sram_clock.txt``), ``make check-clock``
   * - R4
     - The capture margin is read with the late derate on both clock paths, while setup takes the capture clock
       early, so 0.12 ns measured can leave less than the read needs in its worst case.
     - medium
     - The margin is only a lower bound. The read is judged by the sign-off's setup check at 7.5 ns on the capture
       registers, with their clocks as built.
     - sign-off ``slack`` at grade 133, the stage report ``sram_clock.txt``
   * - R5
     - The top's late-leaf threshold took its mean over every clock, the word-clock flops included.
     - medium
     - The mean counts only the flops of ``clk``.
     - the stage log (``clock leaves: round``)
   * - R6
     - Nothing in the flow aimed the die's mean at 4.65 ns or its latest sink at 5.05 ns, and the checks hold only
       the specification's 5.1 ns and 0.5 ns.
     - medium
     - The partitions' clock pins are aligned against the top's flops, the PHY's pin moved up, and the trunk's
       target set; the release record gives both margins on both Liberty revisions.
     - ``make check-clock`` and ``make report-interface``, each on both Liberty revisions
   * - R7
     - The output ports meet at the top alone but are judged flat, against the die's mean arrival.
     - medium
     - Flat timing runs at both grades.
     - ``make check-flat-133``, ``make report-interface-133``
   * - R8
     - Faster, earlier or later clock leaves take hold margin from some paths, in mode ``func`` and in scan shift.
     - medium
     - Hold repair runs after every clock change at both levels.
     - sign-off ``slack`` (hold, func and shift, fast corner), ``make check-flat`` at the fast corner
   * - R9
     - The plan accepted the later Liberty 0.3 ns short at 7.5 ns.
     - medium
     - Grade 133 is signed off on the platform's Liberty, as grade 125; the later Liberty's figure at 7.5 ns is
       recorded, and its margin of +0.2 ns is held at 8.0 ns.
     - ``make check-flat CELL_LIB_REVISION=kit`` at 8.0 ns; ``make check-flat-133 CELL_LIB_REVISION=kit`` reads the
       later Liberty at 7.5 ns, a figure recorded in ``runs/release-1.5.rst`` and not a check that grade 133 passes
   * - R10
     - The larger cells and faster leaves raise the energy per cycle at 8.0 ns, where the partition's goal leaves 3%.
     - low
     - Measured at 8.0 ns on the workload; grade 133's figure is estimated from it, since its workload cannot run.
     - sign-off ``goals`` at grade 125, ``runs/release-1.5.rst``
   * - R11
     - Mode ``shift`` takes its port delays from the functional period, so grade 133 holds the scan shares to
       3.75 ns though shift runs at 40 ns in both grades.
     - low
     - Kept: the budgets stay half the functional period in every mode, and the scan shares fit 3.75 ns.
     - ``make check-budgets`` (both grades' tables)
   * - R12
     - Cycle counts that stand for word-clock time keep less room at 7.5 ns: the deskew's skew limit of 24 cycles
       leaves one cycle beyond 8 word-clock cycles of skew (three at 8.0 ns).
     - low
     - Listed as a weakness of grade 133. The testbench's skew run at 7.5 ns checks every sample and status word
       without error before the latency judgement at its end.
     - ``signoff run signoff/kdbf.toml -D grade=133 --only bench`` (run ``test=skew``)
   * - R13
     - The plan's budgets, the run records and the documents still gave 8.0 ns figures.
     - low
     - :doc:`budgets`, :doc:`interface`, ``runs/release-1.5.rst`` and ``runs/runs.csv`` give both grades.
     - this review
   * - R14
     - The spare planner's fallback can put the corner-turn buffer's cluster far from its unit, and the channels
       filled to 63% may crowd their mouths.
     - low
     - The fallback takes the movable cell nearest the unit's centre.
     - ``make check-floorplan-kdbf_part`` (spares where planned, reach), sign-off ``routing`` and ``drc``

Release 1.6
-----------

Release 1.6 mends the window-running state, a partition's ``st_idle`` while a line opens and the PHY's blockage with
the link pads (:doc:`plan`, Windows, pulses and lines, Descriptors and PHY views; :doc:`interface`, Partition ports).
This review read the specification alone and worked through a window cut by a framing error against the hold
timeout, a word-clock reset in each window state, a PULSE in the excess part and at the window-start decision, COEFS
behind an excess part that outlasts a short line, ``st_idle`` where ``cfg_start`` meets the last output word, REPORT
bits 27 and 28 in one read, and the PHY's pins, keep-out and supply straps against the drawn blockage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 8 word-clock cycles of lane skew and valid low for only one snapshot period between windows, no core
       cycle sees 40 quiet cycles, so the window never ends and the next one has no start.
     - high
     - The plan asks for 28 word-clock cycles low on every lane between windows, one snapshot period and the
       largest skew. The design is unchanged.
     - not tested: no testbench run drives the shortest gap with the largest skew
   * - R2
     - A link that keeps delivering words with ``LOCK`` high keeps a window running, so the hold timeout never
       ends and a PHY packet behind a held COEFS is never read.
     - high
     - The timeout follows the specification's rule, so the plan says that only a link that falls quiet or loses
       ``LOCK`` is repaired by a packet sent behind a hold.
     - testbench ``unarmed`` run (timeout 131,072 cycles after the window's end)
   * - R3
     - The plan said a reset after gate N-1 has been written ends the window with a complete line, while the
       deskew takes the line as complete once the snapshot of gate N-1 has completed.
     - medium
     - The plan names the completed snapshot.
     - not tested at that cycle
   * - R4
     - REPORT bit 27 had no exact meaning beside the plan's own idle rule for COEFS.
     - medium
     - Bit 27 is the AND of the four partitions' ``st_idle``.
     - the testbench's drain REPORTs, which hold bit 27 against the samples still waiting in each partition
   * - R5
     - A design that shows ``st_idle`` high for a cycle after taking ``cfg_start`` passed the two-cycle lag rule.
     - medium
     - :doc:`interface` says that ``st_idle`` is low from the edge after the one that takes ``cfg_start``.
     - testbench ``pause`` run, stand-alone partition step, and ``make check-part-idle`` at two lanes
   * - R6
     - A PULSE taken in the cycles around a window-start decision could arm that window or the next.
     - medium
     - The window runs from the decoder's decision, which takes no word in its cycle, so a PULSE taken before
       REPORT shows the window running arms it and a later one arms the next (:doc:`interface`, Where requests
       meet).
     - not tested at the decision's cycle
   * - R7
     - The integration notes said that the PHY's cell in the block's GDS holds only its outline and pin shapes, and
       neither document gave the blockage's clearances. A wire of one net that merges with the drawn blockage shows
       neither in DRC nor in LVS.
     - medium
     - Both documents give the 0.3 um and 1 um clearances, and the floorplan check holds the routed top to no metal
       inside the PHY's outline but on its pins.
     - ``make check-floorplan-kdbf`` (rules ``phy lef obstructions``, ``phy gds obstructions``, ``phy outline
       clear``), seen to fail on release 1.5's layout
   * - R8
     - "No metal inside the PHY's outline" as first written also forbade the wires that end on the PHY's north
       pins.
     - medium
     - The integration notes except the PHY's pin shapes.
     - ``make check-floorplan-kdbf``
   * - R9
     - The timeout's 1.05 ms holds only at 8.0 ns.
     - low
     - The plan gives 0.98 ms at 7.5 ns too.
     - none needed
