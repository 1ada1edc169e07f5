Interface
=========

This chapter describes what is seen at the ports of ``kdbf`` and ``kdbf_part``, and the outcome wherever two requests
can meet on one resource. The data formats and the rules for windows, pulses and lines are in :doc:`plan`.

Top level ports
---------------

========================  ===  =====  ===================================================================
port                      dir  edge   description
========================  ===  =====  ===================================================================
``clk``                   in   north  core clock, 125 MHz (25 MHz in mode ``shift``)
``rst_n``                 in   north  asynchronous reset of both domains, active low
``scan_en``               in   north  scan shift enable; opens every clock gate
``scan_mode``             in   north  test mode: ``clk`` for the word-clock domain, reset synchronizers
                                      bypassed
``scan_in[27:0]``         in   north  chain inputs; 0 to 15 partition chains, 16 to 27 top chains
``scan_out[27:0]``        out  north  chain outputs
``desc_data[31:0]``       in   west   descriptor word
``desc_valid``            in   west   descriptor word valid
``desc_ready``            out  west   the decoder takes the word in this cycle if valid is high
``out_data[31:0]``        out  east   compressed sample or status word
``out_tag[7:0]``          out  east   kind, beam or status code, sequence number bits
``out_valid``             out  east   output word valid
``out_ready``             in   east   the data-out block takes the word in this cycle if valid is high
``phy_rx_p[3:0]``         in   south  link pads, straight to ``u_phy/RX_P``
``phy_rx_n[3:0]``         in   south  link pads, straight to ``u_phy/RX_N``
========================  ===  =====  ===================================================================

The supplies are VDD and VSS, fed at the west and east ends of the TopMetal2 straps, and AVDD and AVSS, which enter
on the south edge and reach only the PHY.

Both streams are valid/ready. A word is transferred at a rising edge of ``clk`` at which valid and ready are both
high. The sender holds its word and valid until the transfer, and ready may change at any time. Every descriptor and
output port goes straight to or comes straight from a register at the port.

Timing at the ports, from the specification's limits:

==============  ===========================  ==============================================================
interface       budget                       note
==============  ===========================  ==============================================================
``desc_*``      3.2 ns input and output      from the abutting controller, whose registers sit at 5.1 ns
``out_*``       4.0 ns input and output      across a channel to the data-out block, also at 5.1 ns
==============  ===========================  ==============================================================

The budgets count from the mean clock arrival at the block's registers, and the SDC adds the neighbours' later clock
to them as described in :doc:`budgets`.

Partition ports
---------------

All four copies of ``kdbf_part`` are the same module with no parameter override. Every input goes to a register at
the port and every output comes from one, except ``cq_ready``, which passes through the FIFO read logic.

=========================  ===  ================================================================================
port                       dir  description
=========================  ===  ================================================================================
``clk``                    in   core clock
``rst_n``                  in   reset, already synchronized by the top, taken synchronously, active low
``scan_en``                in   scan shift enable
``scan_mode``              in   test mode
``scan_in[3:0]``           in   chain inputs
``scan_out[3:0]``          out  chain outputs
``bw_valid``               in   a steered-beam pair is written this cycle
``bw_pair``                in   0: local beams 0 and 1 into A, 1: local beams 2 and 3 into B
``bw_gate[8:0]``           in   gate index, the SRAM address; with ``cfg_coef_we``, the tap index in bits 5:0
``bw_data[63:0]``          in   two complex samples, the lower beam in bits 31:0, I in the low half of each;
                                with ``cfg_start`` the line parameters, with ``cfg_coef_we`` a coefficient word
``cfg_start``              in   one cycle: a new line opens in a free half
``cfg_abort``              in   one cycle: the line being written is discarded and its half freed
``cfg_coef_we``            in   coefficient word write
``cq_valid``               out  compressed sample valid
``cq_ready``               in   the merger takes the word in this cycle if valid is high
``cq_data[31:0]``          out  compressed sample, I in bits 15:0
``cq_beam[1:0]``           out  local beam
``cq_last``                out  the sample is gate N-1 of its line
``cq_seq[1:0]``            out  sequence number bits stored with the line
``st_free``                out  a buffer half is free for the next line
``st_idle``                out  both halves free, no line being written, waiting or compressed, and the output
                                FIFO empty
=========================  ===  ================================================================================

The write bus (``bw_gate`` and ``bw_data``) also carries the parameters of a new line and the coefficient words,
because neither meets a beam write. ``bw_valid``, ``cfg_start`` and ``cfg_coef_we`` are never high in the same cycle.

=================  ===========  =================================================================================
qualifier          bus          content
=================  ===========  =================================================================================
``cfg_start``      ``bw_data``  bits 9:0 N, 19:10 S, 24:20 output shift, 26:25 low bits of the sequence number,
                                63:27 zero
``cfg_coef_we``    ``bw_gate``  bits 5:0 tap index k, 8:6 zero
``cfg_coef_we``    ``bw_data``  bits 31:0 long-pulse tap k, 63:32 short-pulse tap k, each with the real part in
                                the low half
=================  ===========  =================================================================================

The partition ignores ``bw_pair`` and ``bw_gate`` with ``cfg_start``, and ``bw_pair`` with ``cfg_coef_we``.

Sequence of one line at a partition's ports:

1. ``cfg_start`` with the line's parameters on ``bw_data``, while ``st_free`` is high. The partition takes the free
   half; if both are free it takes the one that it did not write last.
2. For every gate ``g`` from 0 to N-1, ``bw_valid`` with ``bw_pair`` 0 and then, in the next cycle, with ``bw_pair``
   1, both with ``bw_gate`` = ``g``. Gates may follow at any spacing, back to back included. A write presented
   before rising edge E is in the SRAM after edge E+1.
3. The write of pair 1 at gate N-1 completes the line. It is compressed as soon as the other half's compression, if any,
   has ended, and the half is free again when its compression ends.
4. ``cfg_abort`` instead of the last writes discards the line. It comes only between whole gates and never with
   ``bw_valid``.

Coefficient words are written only while ``st_idle`` is high in all four partitions, and no line opens until the last
word has been written. A word presented before rising edge E has its long-pulse tap in the coefficient SRAM after
edge E+1 and its short-pulse tap after edge E+2. ``cfg_coef_we`` is never high in two consecutive cycles.

A partition is idle only once its last compressed sample has been taken by the merger. Samples that wait in the
output FIFO, for example while ``cq_ready`` is held low, keep ``st_idle`` low, because they were computed with the
coefficients in use and have not left the partition yet.

``st_free`` and ``st_idle`` are registered and lag the events that change them by at most two cycles. A ``cfg_start``
taken at edge E counts as a line being written from E on, so ``st_idle`` is low from edge E+1. The top makes its
decisions at least 40 cycles apart, so the lag is never seen. The compressed samples of one gate leave in local beam
order, and a gate starts only when the FIFO has room for its samples and those of the gate before it, so backpressure
on ``cq_ready`` stalls the compression between gates and never loses a sample.

Latency
-------

The latency of a gate is counted in rising edges of ``clk``. It starts after the PHY has put the last of the
snapshot's words on its lane, and it ends with the edge at which the partitions' B SRAM takes the gate's second pair
(local beams 2 and 3), the last steered beams written for that snapshot. All four partitions take the pair at the
same edge, and the first pair one edge earlier.

=====================  ====================  ====================
gate                   ``clk`` at 8.0 ns     ``clk`` at 7.5 ns
=====================  ====================  ====================
0, the window start    61 or 62              62 or 63
1 to N-1               59 or 60              60 or 61
=====================  ====================  ====================

Gate 0 waits two cycles in the deskew for the decoder's window decision. The word clock is asynchronous to ``clk``,
so each count depends by one cycle on the phase at which the lane FIFO's write pointer reaches the core domain. Every
other stage has a fixed length. The lane FIFO takes a word on the word clock's second edge after the PHY puts it out,
about 40 ns, which takes four or five core-clock edges at 8.0 ns and five or six at 7.5 ns, so the count at the faster grade is one
cycle more. The controller tags range gates by the count of its grade. The specification's limit of 100 cycles is held
against the largest count, 63.

Coefficient changes
-------------------

A COEFS packet writes the taps of all four partitions while none of them holds a line, so every line is compressed
with one set of taps. Every line of a PULSE taken before the COEFS header uses the old taps. The first line
compressed with the new taps is the line of the first PULSE that follows the COEFS packet on the descriptor stream.

With ``out_ready`` high over the last gates of the lines before the packet, and ``desc_valid`` high throughout it,
the packet's last word is taken exactly 136 cycles after the last compressed sample of those lines has been taken at
the output. Under backpressure, samples that have left the partitions do not hold the packet, so up to four samples
of the old taps can still wait in the output path when the new taps are written.

A pulse that a held COEFS disarms has no line, so the new taps then apply from the line of the next PULSE.

Where requests meet
-------------------

=======================================  ==========================================================================
case                                     outcome
=======================================  ==========================================================================
COEFS against a line in any state        COEFS waits at its header until no line is armed, received, waiting or
                                         compressed and every partition shows ``st_idle``. The taps apply from the
                                         line of the next PULSE, as in Coefficient changes.
WEIGHTS against a pending dwell copy     WEIGHTS waits at its header until the copy has been made at the window
                                         start of the dwell PULSE.
WEIGHTS or COEFS held for 131,072        The armed pulse is disarmed, its dwell copy made, DISARMED sent, and the
consecutive cycles behind an armed       packet goes on. A running window restarts the count.
pulse with no window running
PULSE against a running window           The PULSE arms the next window; the running window keeps its parameters.
PULSE at a window start                  A PULSE taken before the cycle in which REPORT would show the window
                                         running arms that window. In that cycle the decoder decides and takes no
                                         word, and a later PULSE arms the next window.
PULSE against an armed PULSE             The new PULSE replaces the armed one, the dwell flags are ORed, and
                                         REPLACED is sent.
PULSE out of range against an armed      The PULSE is consumed and rejected. The armed pulse stays armed and writes
PULSE                                    its window with its own N, S, shift and sequence number. Out of range is N
                                         of 0 or over 512 or, from release 1.1, S over 512.
rejected PULSE after a rejected PULSE    From release 1.3 only the first PULSE of a run of rejected PULSEs sends
                                         BAD_PARAM, with its own sequence number. An accepted PULSE, a taken header
                                         of another type, a header error or the core reset ends the run, and the
                                         next rejected PULSE sends BAD_PARAM again. Up to release 1.2 every rejected
                                         PULSE sends BAD_PARAM.
word-clock reset in a run of rejected    A loss of LOCK leaves the run open, and the next rejected PULSE sends
PULSEs                                   nothing. The PHY packets that set and clear the link reset end a run, as
                                         any header of another type does.
core reset in a run of rejected PULSEs   The run ends. The first rejected PULSE after the reset sends BAD_PARAM,
                                         also when its header is offered in the first cycle in which
                                         ``desc_ready`` is high.
run's BAD_PARAM against a full queue     The word is lost and counted in REPORT once. The later PULSEs of the run
                                         send nothing and count nothing.
window start against full halves         The pulse is dropped in all four partitions and one OVERRUN is sent, so a
                                         pulse leaves with all 16 beams or none.
window start with no armed pulse         The window is discarded whole and UNARMED is sent.
output backpressure against compression  Compression stalls between gates. The halves stay occupied, so a long stall
                                         ends in OVERRUN at a later window start.
status words against a full queue        The word is lost and counted in REPORT.
PHY packet with link reset               The word-clock domain is held in reset until a PHY packet clears the bit; a
                                         line in progress is cut.
lock loss against a running window       As for link reset, for as long as LOCK is low.
descriptor in the first cycle after      Taken normally if ``desc_ready`` is high; it is low throughout the reset.
reset
samples and status in one cycle          The merger serves sources round-robin, so the order between the beams of
                                         different partitions and the status words is free. Within one beam's line
                                         gates leave in order. A LINE_DONE may leave before or after the samples of
                                         its own pulse.
=======================================  ==========================================================================

Registers
---------

The block has no register map. Its settings are written by descriptors:

=======================  ================  ======================  =========================================
setting                  written by        reset value             effect
=======================  ================  ======================  =========================================
shadow weights 16 x 3    WEIGHTS           w1 = 1.0, w0 = w2 = 0   copied to the active set by a dwell PULSE
active weights 16 x 3    dwell PULSE       w1 = 1.0, w0 = w2 = 0   used by the interpolator
coefficients 64 x 2      COEFS             none (SRAM)             used by the lanes from the next PULSE
``CFG_LINK_RST``         PHY bit 31        0                       resets the word-clock domain while 1
``CFG_LANE_EN[3:0]``     PHY bits 27:24    0xF                     PHY lane enables
``CFG_POLARITY[3:0]``    PHY bits 23:20    0x0                     PHY lane polarity
``CFG_EQ[15:0]``         PHY bits 15:0     0x0000                  PHY equalizer setting
armed pulse              PULSE             none armed              N, S, shift, sequence number, dwell flag
rejected-PULSE run       rejected PULSE    no run                  from release 1.3, holds back BAD_PARAM
=======================  ================  ======================  =========================================
