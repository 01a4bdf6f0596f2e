==========================================
Placement: buffer chains on the reset nets
==========================================

The first placements of the whole design (CALIPERS = 32, synthesized with the project's own
synthesis script from the working tree, 47,076 logic cells) missed recovery on most flops by up
to 2.2 ns. We ran them through ``make place`` and read the slow-corner reports.

Cause
=====

Timing-driven global placement repairs the netlist on trial and keeps its buffers. On the
synchronized reset it left chains of about 30 buffers in series between the reset synchronizer
and the flops:

.. code-block:: text

   u_reset_clk.stage[1]$_DFF_PN0_/Q          0.336 ^
   _1663_/X (sg13g2_mux2_1)                  0.515 ^
   rebuffer8851/X (sg13g2_buf_1)             0.613 ^
   rebuffer8742/X (sg13g2_buf_1)             0.709 ^
   ...
   rebuffer12803/X (sg13g2_buf_2)            2.563 ^
   Endpoint: u_profile.g_bin[62].bin_q[10]   -2.163 slack (VIOLATED), recovery

Fix
===

Two fixes were tried on the same netlist:

* global placement without timing (``GPL_TIMING_DRIVEN = 0``): the reset nets became trees, but
  the logic paths lost the placement's timing weights and got much worse;
* timing-driven global placement, then ``flow/unchain_resets.tcl`` in the hook after it, which
  walks back from every RESET_B pin and removes the buffers it meets (2,774 on this netlist), so
  that placement repair builds the reset nets again as fanout-limited trees.

The second is kept.

.. list-table::
   :header-rows: 1

   * - Run (slow corner, placed)
     - Reset recovery WNS
     - clk setup WNS
     - TNS
     - Failing endpoints
   * - Timing-driven placement
     - -2.163 ns
     - -0.895 ns
     - -277.4 ns
     - 424
   * - No timing-driven placement
     - +0.026 ns
     - -2.360 ns
     - -1,381.8 ns
     - 1,342
   * - Timing-driven placement, reset chains removed
     - +1.177 ns
     - -0.888 ns
     - -19.3 ns
     - 58

Not checked
===========

The reset trees have not been through clock tree synthesis, routing or extraction. Removal of
the reset is checked only at the fast corner's placement estimate (met).

Later change
============

``flow/unchain_resets.tcl`` was replaced by ``flow/rebuild_trees.tcl``, which also handles
scan_en and inverter pairs and builds the trees itself, because placement repair strung the
rebuilt nets in chains again (see the record of the first routed netlist).
