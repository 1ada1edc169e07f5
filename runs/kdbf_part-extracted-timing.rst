Partition: timing on extracted parasitics
=========================================

The routed partitions met setup and hold by the flow's global-route estimates, and the runs below read them on
parasitics extracted from the routed wires, then by the sign-off's own extraction.

Extraction that did not reach the timer
---------------------------------------

The first final stage ran ``extract_parasitics`` and timed at once. It reported setup +0.503 ns and hold -0.763 ns
at the SRAM inputs, with no wire capacitance on any net:

.. code-block:: text

   Net net5767
    Wire capacitance: 0.0000

The extraction stays in the database unless it is written as SPEF and read back, which the final and abstract
stages now do. Run 3 (RTL 471d2f9, 1,460 um outline) then read -0.802 ns of setup and -0.045 ns of hold.

A strip that reaches the rest only round a macro
------------------------------------------------

Run 3's worst setup path ended at a lane input register in the A channel, driven by a gate that the placer had put
in the rows above A0:

.. code-block:: text

   2.87    8.86 ^ _23337_/Y (sg13g2_nor2_1)              load 0.30 pF, slew 3.77 ns
   0.15    9.01 ^ g_lane[0].u_lane.sample_re_q[0]$_DFF_P_/D
          -0.80   slack (VIOLATED)

The gate stood at (80, 1047) and its load at (47, 809). Metal2 to Metal4 are blocked over the macro, so the wire
ran east to the lane column, down and back west. The strip above the column now carries a hard placement
blockage. The same path also carries the sequencer's zero flag (``u_seq.zero_pipe[3]``) to the 256 gating gates
of the lane input registers, through a tree of 12 buffers (4.2 ns at the slow corner). That fan-out is written in
the RTL and stays under observation; it met timing in the later runs.

Sign-off views and margins
--------------------------

Run 4 used the RTL at 85a443f, the 1,330 um outline and the blocked strip, and met setup by 0.294 ns with hold
at -0.032 ns on the SRAM inputs. Run 5 read the flow platform's LEF and Liberty, which the sign-off reads too
(the kit's technology LEF names via rules that the platform's lacks, so the sign-off could not read the DEF), and
raised the hold margin to 0.15 ns. The sign-off then passed slack and clocks but failed electrical on five pins:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst load_slew1575/X 425.3 fF (at most 300)

These buffers carried the write data from the A channel to the B channel. The wire runs out of one channel into
the lane column and back into the other, and came out up to 40% heavier than its estimate. Run 6 kept 20% of the
slew and 30% of the load limits in hand in the earlier repairs, and run 7 repairs slew, load and hold once more
on the extracted routed layout and reroutes the changed nets.

========================  ==========  ==========  ==========  ==========  ==========
figure                    run 3       run 4       run 5       run 6       run 7
========================  ==========  ==========  ==========  ==========  ==========
setup WNS, extracted      -0.802 ns   +0.294 ns   +0.279 ns   +0.309 ns   +0.309 ns
hold WNS, extracted       -0.045 ns   -0.032 ns   +0.052 ns   +0.118 ns   +0.129 ns
sign-off setup slack      not run     not run     +0.091 ns   not run     +0.100 ns
sign-off hold slack       not run     not run     +0.013 ns   not run     +0.106 ns
sign-off electrical       not run     not run     5 pins      not run     pass
cell area                 0.499 mm2   0.413 mm2   0.417 mm2   0.415 mm2   0.415 mm2
========================  ==========  ==========  ==========  ==========  ==========

Run 7 also passed the sign-off's placement, macros, grid, antenna and routing checks. The sign-off runs read a
copy of the partition's configuration in which ``slink_phy`` has its LEF and Liberty, because the committed
configuration names it with a model only and every layout check stops on that. Power, drop, DRC, LVS and the
function checks were not run on this layout.

Open
----

The capture flops of C, B0 and B1 arrive up to 0.017 ns before their SRAM's clock pin, against the plan's rule
that they are never earlier. The SRAM read paths meet setup by at least 0.44 ns on extracted parasitics.
