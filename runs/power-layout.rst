=====================================
Power layout: release 2.1 at 7.40 ns
=====================================

Release 2.1 was laid out from its frozen RTL (92c53f2) with the flow of 3e9bff8: clock gates at
their registers' centroid, the SRAM advance asked at 1.15 ns, and the power recovery stage after
routing. The figures below are from ``make signoff`` in the working build at ed3861c (flow,
constraints and RTL as committed there), both configurations and the project's checks, and from
``make array-power`` on its two power runs. The release run on a clean clone is in run record
release-2.1.

.. image:: power-layout.png
   :alt: Final layout of release 2.1

Power
=====

Counted as in run record power-baseline, on release 2.0's workload, case file and window:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Typical corner
     - Release 2.0, 7.40 ns
     - Release 2.1, 7.40 ns
     - Release 2.0, 8.51 ns
     - Release 2.1, 8.51 ns
   * - Block power, counted (mW)
     - 51.120
     - **41.951** (-17.9%)
     - 45.144
     - **37.070** (-17.9%)
   * - Target (10% under release 2.0)
     -
     - 45.9 or less
     -
     - 40.6 or less
   * - Sign-off power (mW)
     - 45.453
     - 30.329
     - 40.115
     - 26.924
   * - Counted array power (mW)
     - 27.481
     - 22.065
     - 24.330
     - 19.540
   * - Array reads (share of each array's clock edges)
     - 0.269
     - 0.133
     - 0.274
     - 0.136

The memory test's figures are in the section below.

Breakdown at 7.40 ns, from sign-off's instance table with the arrays counted:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - 2.0 cells
     - 2.0 mW
     - 2.1 cells
     - 2.1 mW
   * - Arrays (counted)
     - 8
     - 27.486
     - 8
     - 22.071
   * - Flip-flops, clock pins included
     - 9,180
     - 12.424
     - 9,228
     - 9.755
   * - Clock gates
     - 262
     - 0.627
     - 321
     - 0.596
   * - Clock tree buffers and inverters
     - 2,343
     - 6.592
     - 2,128
     - 5.582
   * - Other buffers and inverters
     - 12,776
     - 2.589
     - 12,374
     - 2.561
   * - Logic
     - 24,451
     - 1.402
     - 24,587
     - 1.386

By unit (mW, 2.0 then 2.1): u_loader 3.487, 3.395; u_tiles without the arrays 3.137, 2.847; top
level 2.340, 2.262; u_profile 1.874, 1.881; u_fit 1.712, 1.143; u_sampler 1.475, 1.426;
u_sequencer 1.247, 0.869; u_model 0.947, 0.089; u_control 0.437, 0.266; u_ring 0.321, 0.070.

Each lever's estimate before the layout against what it gave (7.40 ns, counted):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Lever
     - Estimate
     - Gave
   * - Array read reuse
     - 3.5 to 5 mW (plan); 5.29 mW from the read count on the RTL (122,283 reads asked, 60,548 made)
     - reads 10.478 to 5.188 mW: 5.29 mW
   * - A_REN only for reads
     - 0.13 mW
     - idle clocks 0.129 to 0 mW: 0.13 mW
   * - Clock gating of every register with a hold, coarse gates, tile buffer and memory test gates
     - about 2.0 mW (0.48 fit engine, edge and profile; 0.96 to 1.13 control, ring, loader and
       sequencer; 0.5 tile buffer and memory test), flop and gate clock pins only
     - flip-flops 2.67 mW, clock gates 0.03 mW
   * - Clock tree: gates at their registers, SRAM advance asked at 1.15 ns
     - on release 2.0's netlist +0.09 mW (fewer buffers, more wire on the ungated trunk)
     - clock tree 1.01 mW, with the new gating (2,298 to 2,031 clk tree buffers, 45 to 97 on
       ring_clk, whose gates are new)
   * - Power recovery after routing
     - about 0.03 mW on release 2.0's layout
     - 1,852 cells downsized, 0 grown; other buffers and logic 0.04 mW together
   * - One-hot steering selects
     - +0.15 mW (39 more sideband flops)
     - inside u_tiles, which fell 0.29 mW in all

Timing and checks
=================

Both configurations passed every check of the sign-off command but ``record`` (the figures had
moved from release 2.0's, and runs/signoff.csv was written again with ``--record`` on this layout),
30 passed each:

.. code-block:: text

   tusker_cge-f135: SIGNOFF FAIL (not signed off): 30 passed; failed: record
   figures: power_mw=30.329 setup_slack_ns=0.179 hold_slack_ns=0.061
   tusker_cge:      SIGNOFF FAIL (not signed off): 30 passed; failed: record
   figures: power_mw=26.924 period_ns=8.51 setup_slack_ns=1.289 hold_slack_ns=0.061

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at 7.40 ns, slow / typical / fast (ns)
     - +0.284 / +0.906 / +1.158
     - +0.179 / +0.762 / +1.054
   * - Hold, slow / typical / fast (ns)
     - +0.319 / +0.185 / +0.091
     - +0.317 / +0.171 / +0.061
   * - Setup at 8.51 ns with the 117.5 MHz product's SDC (ns)
     - +1.394 (run record power-baseline)
     - +1.289
   * - SRAM advance at slow, at A_CLK and A_BIST_CLK (ns)
     - 1.263 to 1.278
     - 1.188 to 1.235
   * - SRAM input hold, slow / fast (ns)
     - +0.577 / +0.216
     - +0.521 / +0.215
   * - Static drop on the workload at 7.40 ns, VDD / VSS
     - 0.157% / 0.110%
     - 0.152% / 0.130%
   * - clk flops behind a gate
     - 7,929 of 8,883 (89.3%)
     - 8,631 of 8,931 (96.6%)
   * - ring_clk flops behind a gate
     - 0 of 217
     - 207 of 217
   * - Logic cells (size check)
     - 36,681
     - 36,632
   * - Utilization at the floorplan
     - 53.78%
     - 53.93%

The worst setup paths at slow, 7.40 ns, from sign-off's report:

.. code-block:: text

   0.179 u_fit.u_core.instruction[33] -> u_fit.u_core.u_multiplier.sum1_q[24]
   0.180 u_fit.u_core.instruction[27] -> u_fit.u_core.u_multiplier.shift1_q[5]
   0.192 u_fit.u_core.instruction[37] -> u_fit.u_core.u_multiplier.sum1_q[15]
   0.200 u_tiles.g_bank[4].capture[16] -> u_sampler.mid_bot[17]

and hold at fast:

.. code-block:: text

   0.061 u_loader.g_port[2].port_address[5] -> u_tiles.g_bank[6].bank_data[31]
   0.077 u_profile.g_bin[31].bin_q[6] -> u_fit.u_store.g_entry[13].flags_q[2]

The project's checks in the same ``make signoff`` passed: floorplan (53.93%, spare islands, the
memory test fence, 9 scan chains), SRAM clock, scan shift, reset check on the RTL and both
netlists, slices (1,712 registers on their sites), clock gating (no register with an enable and
no gate outside ``scripts/ungated_registers.txt``, which lists ``u_loader.tile_req_valid`` and the
eight ``kept_valid`` bits with their reasons) and tile pin loads (at most 10.3 fF).

Routing
-------

Global routing did not end free of overflow, and this record left that out when it was first
written. The router's last iteration gave 1,826 tracks over the derated capacity on 837 gcell
edges, none short of tracks, with the tightest area at 121% of what detailed routing can fill, at
(1,137.6, 460.8) um, the top of the middle gap of the SRAM row. Of the 553 congested gcell edges in
its report, 501 lie in the SRAM row, most in the middle gap (``scripts/congestion_summary.py``,
run since). Detailed routing then cleared all of it: no violation at its end, and sign-off's
routing check passed. The figures come from the global route log of the working build, which was
made again for release 3.0 from the same sources with the same final DEF.

Steering path
=============

Placement figures are the slow corner with ideal clocks and the SRAM advance as a pin latency, from
the flow's placed design before the setup repair that follows the clock tree
(``flow/report_steering.tcl``):

.. code-block:: text

   release 2.0: worst setup slack from the 35 steering select registers -1.121 ns
   release 2.0: 2156 cells in their fan-in, 473 of them repair cells (fanout 44 load_slew 93 rebuffer 336)
   release 2.1: worst setup slack from the 64 steering select registers -0.384 ns
   release 2.1: worst setup slack into mid_top and mid_bot -0.495 ns at u_sampler.mid_top[16]
   release 2.1: 2242 cells in their fan-in, 574 of them repair cells (fanout 37 load_slew 54 rebuffer 476 wire 7)

The one-hot selects took 0.74 ns off the path that limited release 2.0 at placement, and the
worst path into the sampler now starts at a read capture register (-0.495 ns placed, +0.200 ns
routed). The repair cells in the sampler's fan-in did not fall: the capture registers each feed up
to four pixels' AND-OR, and placement rebuffers them. After routing the worst path into mid_top and
mid_bot is +0.200 ns against release 2.0's +0.284 ns from the sideband.

Memory test
===========

``make mbist-power`` and ``make array-power`` on the memory test's window (420,235 to 507,451 ns):

.. code-block:: text

   sign-off run build/mbist-power/run: 47.353 mW over 87216.0 ns
   counted array power: 44.569 mW (writes 23.848, reads 18.603, idle clocks 0.000, input transitions 2.118)
   block power counted: 55.654 mW (sign-off 47.353 mW)
   drop/VDD 0.14517 %, drop/VSS 0.1165 %

Release 2.0 counted 60.956 mW (sign-off 52.654 mW), so the memory test takes 8.7% less. The test's
own array accesses are those of release 2.0; the saving is the logic's.

What was not done
=================

* The clock tree's levels were counted on release 2.0's netlist only (14 to 13 with the new flow);
  on release 2.1 the buffers are counted (2,031 on clk, 97 on ring_clk) and their power reported.
* The setup repair after the clock tree still sizes the whole design. It started from 809 failing
  endpoints at -0.723 ns, mostly the fit engine's register file and instruction register behind the
  coarse gate and their fine gates (release 2.0: 28 at -1.242 ns on the sampler), and resized 9,260
  cells, 6,506 of them up (release 2.0: 6,972, 4,410 up), with 1,500 buffers inserted (1,566). The
  router's repair limited to failing paths left -1.06 ns on 34 endpoints on release 2.0's netlist,
  so that repair stays as it was, and the plan's "no design-wide upsizing" is not met. The power
  recovery stage downsized 1,852 cells afterwards.
* A typical-corner timing view is not written; power is the sign-off command's typical figure.
