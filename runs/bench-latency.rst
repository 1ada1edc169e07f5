Testbench: latency at the buffer SRAMs and the time of a held COEFS
===================================================================

The latency figure of the ``workload`` run was taken from the LINE_DONE time stamp, which the design computes with a
delay line of its own beside the write bus. A stage added to the write bus without the same stage in that delay line
left the figure as it was. On a copy of the RTL with one register stage between ``u_dist`` and the four partitions,
the testbench of 997870d passed all 12 runs and printed ``FIGURE latency_cycles 59``, as on the unchanged RTL. The
cycle in which a COEFS held behind lines goes on was not checked at all, and a COEFS that went on one cycle earlier
also passed all 12 runs.

Cause
-----

The bench saw the buffer writes only through the design's own report of them. The compressed samples cannot show
either fault, because a uniform delay on the write bus leaves every sample as it was, and the hold ends long after
the last tap of the old set has been read.

Fix
---

``tb/kdbf_write_probe.sv`` is bound into every 512x64 SRAM and notes each write at the macro's pins, with its
partition, gate and clock edge. The sign-off must not see the bench reach inside the design, so the file is read as
part of the SRAM's model, as the PHY model is. The runs below were made with this entry under the SRAM's
``[[macro]]`` in ``signoff/kdbf.function.toml`` and ``signoff/kdbf_part.function.toml``::

   model = ["$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/slink_pkg.sv",
            "tb/kdbf_write_probe.sv"]

Without it the bench fails with ``0 write probes are bound to the buffer SRAMs, expected 16``. The testbench matches
every write to its snapshot and fails any count outside those of *Interface*, Latency. The ``coef_dwell`` run
holds the output ready over the last gates before its second COEFS and fails unless the packet's last word is taken
exactly 136 cycles after the last sample of the lines before it.

The probes count 59 or 60 cycles for gates 1 to N-1 and 61 or 62 for gate 0, which waits two cycles in the deskew for
the window decision. The count varies by one cycle with the phase of the word clock, and over the 1,536 snapshots of
the workload, whose word clock drifts 20 ps a snapshot against ``clk``, both values of each pair occur. The
``workload`` run of ``signoff run signoff/kdbf.toml --only lock,design,bench -j 4``:

.. code-block:: text

   buffer writes: gate 0 in 12 partition buffers after 61 to 62 cycles, later gates in 6132 after 59 to 60
   FIGURE compress_cycles 32854
   LINE_DONE stamps: latency 59 cycles
   FIGURE latency_cycles 62

The latency from the time stamps is still 59 cycles, for the last gate of each pulse, where the probes count 60. The
stamp is 0 in the first cycle after the synchronized core reset ends, at the second rising edge of ``clk`` after
``rst_n`` rises, while the testbench converts it from the first edge. The stamp itself names the cycle that the last
write starts, counted from that origin, but the old figure read one cycle low and left out gate 0.

==========================================  =============  ===================================================
figure                                      before         after
==========================================  =============  ===================================================
``FIGURE latency_cycles`` (workload)        59, stamps     62, probes
snapshots judged in the workload            3, last gates  1,536 in each of 4 partitions
one stage added to the write bus            passes, 59     all 12 runs fail
COEFS one cycle earlier                     passes         ``coef_dwell`` fails
bench, sum of run times                     24.4 s         26.1 s
==========================================  =============  ===================================================

Failing runs
------------

Each change was made in a copy of the repository outside the work tree, with the ``model`` entry above, and run with
``signoff run signoff/kdbf.toml --only bench -j 4``. A register stage on the write bus (``rtl/kdbf.sv``, in short)::

   -    .bw_valid     (bw_valid),          ... and the six other write-bus outputs of u_dist
   +    .bw_valid     (spine_valid),
   +  always_ff @(posedge clk or negedge core_rst_n)
   +    if (!core_rst_n) bw_valid <= '0; ...  else bw_valid <= spine_valid; ...
   +  always_ff @(posedge clk) begin
   +    bw_pair <= spine_pair;
   +    bw_gate <= spine_gate;
   +    bw_data <= spine_data;
   +  end

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 35 s
   BENCH ERROR at cycle 125292: gate 0 (snapshot 0) was written into partition 0 63 cycles after its last word, expected 61 to 62
   BENCH ERROR at cycle 125292: gate 1 (snapshot 1) was written into partition 0 61 cycles after its last word, expected 59 to 60
   BENCH FAIL: 5280 errors in run workload

The samples all matched, so only the new check failed. The decoder's COEFS hold one cycle shorter
(``rtl/kdbf_desc_dec.sv``)::

   -  localparam logic [3:0] IDLE_TAIL = 4'd8;
   +  localparam logic [3:0] IDLE_TAIL = 4'd7;

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 34 s
   BENCH ERROR at cycle 11444: the COEFS of case line 136 took its last word 135 cycles after the last sample, expected 136

The testbench of 997870d passes both changes.

Coverage and mutants
--------------------

``signoff run signoff/kdbf.toml --only lock,design,bench,coverage,mutants -j 4``, with the ``model`` entry above:

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
lines, branches                        99.6%, 98.9%        99.6%, 98.9%
mutants caught, all and control        26 of 30, 18 of 20  26 of 30, 18 of 20
=====================================  ==================  ==================

The survivors are the six that *Project checks*, Mutants answers (top 2, 20, 22, 24, 95 and 107), and none is new.
The mutant check took 618 s and the bench 26 s of run time.

Not checked
-----------

The probe has not been run on netlists, since no netlist was built for this change. It binds to the macro, which
the netlists keep, and takes the partition from the instance path, in which the top keeps ``u_part0`` to
``u_part3``. The partition's own bench (``signoff run signoff/kdbf_part.toml --only bench``) passed with the same
entry, and the lock check passed in the work tree. The sign-off's layout checks, which compare the SRAM's model with
its LEF and Liberty, have not been run with the longer model list. Windows with lane skew are not judged. A COEFS held by an armed pulse, as in ``unarmed``, is not timed,
because its hold also waits for the window in progress to end, and only one held COEFS (in ``coef_dwell``) is timed.
