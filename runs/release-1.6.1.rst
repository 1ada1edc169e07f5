Release 1.6.1
=============

Release 1.6.1 adds two steps to the testbench's ``unarmed`` run and three fault patches for the sign-off's fault
check. The RTL, constraints, flow and layouts are release 1.6's: both levels were rebuilt from commit 5107ec0 with the
final databases of release 1.6 (partition 7ce595868fad, top c9a26a457d08), and release 1.5's layouts were rebuilt by
``make release-1.5`` with their recorded digests (8a245a38371f, 9f7df6209094).

Status hold
-----------

The status queue holds the decoder while a FRAMING or a window word (UNARMED, OVERRUN) is pending, as it does for
LINE_DONE, CUT and EXCESS. With the FRAMING and window terms of ``decoder_hold`` joined by AND, all 12 runs of release
1.6's testbench passed, because no run had a descriptor at the decoder in the one cycle where one of the two words is
pending alone. The ``unarmed`` run now sends two bursts of 12 STATUS requests, one across the decision at an unarmed
window's start and one across a framing error behind an unarmed window's last snapshot (``doc/checks.rst``, Mutants,
Status hold).

RTL runs of ``unarmed`` at 8.0 ns, built by the simulator from the RTL with the kit's cell and SRAM models and the PHY
model:

================================================  =========================================================
RTL                                               result
================================================  =========================================================
as committed                                      passes: decision after request 6 of 12, FRAMING after
                                                  report 6 of 12 (6 and 7 at 7.5 ns, where the run fails on
                                                  the latency window as before)
FRAMING and window terms joined by AND            fails: ``11 of 12 REPORTs left in 2000 cycles`` in the
                                                  decision burst
the same, the decision burst taken out            fails the same way in the framing burst
FRAMING term left out                             fails in the framing burst
window term left out                              fails in the decision burst
================================================  =========================================================

The 12 runs take 35 s together on the RTL (12.0 s for ``unarmed``, 11.8 s before).

Sign-off
--------

Whole sign-off runs of commit 5107ec0, each from the checkout:

.. code-block:: text

   SIGNOFF PASS kdbf_part-125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN kdbf_part-133 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
     not applicable: rebuilt, levels, faults
   SIGNOFF OPEN kdbf-125 (not signed off): 33 passed; open: parasitics
   SIGNOFF OPEN kdbf-133 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, parasitics,
     levels, goals, faults

The top's fault check at grade 125, the three new items (excerpt of ``report.json``):

.. code-block:: text

   PASS  faults       9 of 9 items passed, 176 s
   hold_framing_and_window  caught by bench:run/test=unarmed: BENCH FAIL: 2 errors in run unarmed, after: BENCH ERROR
     at cycle 150169: status burst across an unarmed window's decision: 11 of 12 REPORTs left in 2000 cycles
   hold_without_framing     caught by bench:run/test=unarmed: BENCH FAIL: 2 errors in run unarmed, after: BENCH ERROR
     at cycle 151659: status burst across a framing error: 11 of 12 REPORTs left in 2000 cycles
   hold_without_window      caught by bench:run/test=unarmed: BENCH FAIL: 2 errors in run unarmed, after: BENCH ERROR
     at cycle 150169: status burst across an unarmed window's decision: 11 of 12 REPORTs left in 2000 cycles

The figures equal release 1.6's: grade 125 power 31.600 mW (partition) and 184.27 mW (top), setup and hold +0.593
and +0.108 ns (partition) and +0.796 and +0.059 ns (top); grade 133 setup +0.093 ns (partition) and +0.296 ns (top).
The sign-off's ``parasitics`` check at the top was run again and still fails on the 8 link nets without wire, which
stay in ``signoff/pending`` with their 'tool:' reason. The layout with a wire inside each receiver pin, which stopped
the extraction in release 1.6, was not tried again.

``make checks`` on the same layouts: 381 PASS lines, none FAIL or OPEN. ``make check-supplies``: PASS.

CI trial: ``.ci/run`` in a fresh clone of 5107ec0 with an empty home folder gave 416 passed, 0 failed in 9 minutes,
with one item open in ``signoff/pending``, and rebuilt both final databases with the same digests.

No ``--release`` run and no ``make signoff`` from a fresh clone were made.
