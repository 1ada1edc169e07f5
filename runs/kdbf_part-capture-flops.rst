Partition: SRAM capture flops at their pins
===========================================

The worst setup path after placement (RTL 471d2f9, 1,460 um outline) ran from an SRAM read to its capture flop,
through a chain of four inverters that repair had added over a long wire:

.. code-block:: text

   6.80 ^ u_ct.u_a0.u_macro/A_DOUT[28] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.88 v rebuffer5258/Y (sg13g2_inv_8)
   ...
   7.17 ^ u_ct.captured_a0[28]$_DFF_P_/D (sg13g2_sdfrbpq_2)
   0.25   slack (MET)

The read takes 6.4 to 6.6 ns of the 8 ns period, so the capture flop must sit at its pin. The placer had drawn
some capture flops away from the macro, towards the lane logic that reads them, and the density limit in the
channels left them less room near the pins.

Fix
---

``flow/common/capture_flops.tcl`` now finds, after the scan swap, the flop that each macro output drives and
fixes it in the three rows nearest the macro's pin edge, at the pin's x where that row is free. All 320 capture
flops were placed so. The clock tree then put each SRAM and its capture flops within the same 0.1 ns.

=========================  ==========  ==========
figure                     before      after
=========================  ==========  ==========
setup WNS at placement     +0.246 ns   +0.667 ns
setup WNS after the tree   +0.218 ns   +0.529 ns
setup WNS at global route  not taken   +0.224 ns
global route overflow      894         1,020
=========================  ==========  ==========

The figures after the tree and at global route were read on placement and global-route estimates. The capture
flops still arrive up to 0.05 ns before their SRAM's clock pin in the tree, against the plan's rule that they are
never earlier. That is listed as open.
