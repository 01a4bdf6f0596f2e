==========================================
Compact layout: release 3.0 at 7.40 ns
==========================================

The compact outline was laid out from release 2.1's synthesized netlist (RTL frozen at 92c53f2,
38,526 cells) with arrangement C of run record compact-trials and the compact's flow settings:
edge bands at the array and pin edges, the setup repair after the clock tree limited to failing
paths, no repair at global route, and slew and capacitance repair with the port buffers' sizing
in the power recovery stage. The figures below are from the working build at 5bdfe1d (flow,
constraints and settings as committed there, final DEF sha256 fa1f33d2...), from ``make
signoff-outline OUTLINE=compact``, whose two sign-off runs and project steps are quoted, and from
the sign-off runs with ``--record`` that wrote the compact's rows of runs/signoff.csv on the same
layout. The release run on a clean clone is in run record release-3.0. The full outline's figures
are release 2.1's (run records power-layout and release-2.1).

.. image:: compact-layout.png
   :alt: Final layout of the compact outline

Sign-off
========

.. code-block:: text

   tusker_cge-c135: SIGNOFF PASS tusker_cge-c135: 31 passed; not applicable: rebuilt, levels, faults
   tusker_cge-c117: SIGNOFF PASS tusker_cge-c117: 31 passed; not applicable: rebuilt, levels, faults

Both whole runs passed every check, record included (the rows written by the runs with
``--record``). The project's steps of the same ``make signoff-outline OUTLINE=compact`` (32 min 50 s)
all passed: floorplan-check (every check of ``--outline compact`` and the strap check), sram-clock-final,
scan-sim (8 clk chains of 1,116 or 1,117 flops and the ring_clk chain of 217), reset-xcheck (RTL,
synthesized and final netlists), slices-check (1,712 registers on their sites), feed-points
(156 and 156 points), clock-gating (8,631 of 8,931 clk flops, 96.6%), pin-loads (largest 10.0 fF
at tile_req_ready), array-power, array-power-117, mbist-power and array-power-mbist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Full outline (release 2.1)
     - Compact outline
   * - Die, core (um)
     - 2,189.04 x 1,368.15, 2,128.80 x 1,307.88
     - 2,018.16 x 1,261.35, 1,957.92 x 1,198.26
   * - Die area (um2)
     - 2,994,936
     - 2,545,606 (85.0%)
   * - Utilization at the floorplan (floorplan check)
     - 53.93%
     - 64.00%
   * - Utilization after routing, sign-off's cell area and SRAMs over the core
     - 57.9% (973,426 + 637,759 um2)
     - 69.7% (996,612 + 637,759 um2)
   * - Wire length, sign-off (m)
     - 3.44
     - 3.27
   * - Global route: overflow, tightest area
     - 1,826 tracks on 837 edges (0 short), 121%
     - 66 tracks on 56 edges (0 short), 102%
   * - Setup at 7.40 ns, slow / typical / fast (ns)
     - +0.179 / +0.762 / +1.054
     - +0.177 / +0.756 / +1.059
   * - Setup at 8.51 ns, slow / typical / fast (ns)
     - +1.289 / +1.872 / +2.164
     - +1.287 / +1.866 / +2.169
   * - Hold, slow / typical / fast (ns)
     - +0.317 / +0.171 / +0.061
     - +0.306 / +0.178 / +0.100
   * - Sign-off's clock skew figure (ns)
     - 0.206
     - 0.151
   * - Tree builder's skew among the flops (ps)
     - 143.0 (routing may add 68.6)
     - 127.6 (routing may add 71.2)
   * - SRAM advance at slow, at A_CLK and A_BIST_CLK (ns, make sram-clock-final)
     - 1.188 to 1.235
     - 1.165 to 1.184
   * - SRAM input hold, slow / fast (ns)
     - +0.521 / +0.215
     - +0.513 / +0.174
   * - Static drop on the workload at 7.40 ns, VDD / VSS
     - 0.152% / 0.130%
     - 0.128% / 0.095%
   * - Sign-off power at 7.40 ns / 8.51 ns (mW)
     - 30.33 / 26.92
     - 29.88 / 26.51
   * - Instances other than SRAMs and fill in the final DEF
     - 48,638
     - 49,110

Power counted
=============

Counted as in run record power-baseline, on release 2.0's workload, case file and window, with
``make array-power`` on each power run of the same ``make signoff-outline``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Typical corner
     - Full outline (release 2.1)
     - Compact outline
     - Bar
   * - Block power counted at 7.40 ns (mW)
     - 41.951
     - **41.498**
     - at most 41.95
   * - Block power counted at 8.51 ns (mW)
     - 37.070
     - **36.660**
     - at most 37.07
   * - Memory test, counted (mW)
     - 55.65
     - **55.341**
     - at most 55.65
   * - Sign-off power at 7.40 ns, 8.51 ns, memory test (mW)
     - 30.329, 26.924, 47.35
     - 29.875, 26.514, 47.039
     -
   * - Static drop, workload at 7.40 ns, VDD / VSS
     - 0.152% / 0.130%
     - 0.128% / 0.095%
     - at most 2%
   * - Static drop, memory test, VDD / VSS
     - 0.145% / 0.117%
     - 0.162% / 0.102%
     - at most 2%

By group at 7.40 ns (mW, full then compact): arrays counted 22.071, 22.070; flip-flops 9.755,
9.784; clock gates 0.596, 0.585; clock tree buffers 5.582 (2,128 cells), 5.354 (2,267 cells);
other buffers and inverters 2.561 (12,374), 2.338 (12,823); logic 1.386, 1.367. The arrays and
flops are the same netlist's, and the compact saves 0.45 mW in its clock tree and buffers through
shorter wires. The compact's drop on VDD during the memory test is higher than the full outline's,
with fewer feed points (156 against 196 on VDD), and still under a tenth of the limit.

Repair by stage
===============

``scripts/stage_changes.py`` reads the flow's logs of a build. Areas are the flow's design area
(cells and SRAMs) after each stage, the change from the stage before, and include the clock tree
in the second row; the power recovery stage reports cells, not area.

.. code-block:: text

   Full outline (release 2.1), build/layout
   stage                               resized  buf in  buf out   hold   area um2  total um2
   reset and scan enable trees                    2809     4155
   placement buffering                     370     853        0      0     +21090    1589557
   clock tree and repair after it         9260    1500     1463    174     +29364    1618921
   global route repair                     106     163        0     76       +822    1619743
   repair on extracted wires                 0       0        0      0         +0    1619743
   power recovery                         1858       0        0   (1852 down, 0 up, 6 same width)

   Compact outline, build/compact
   stage                               resized  buf in  buf out   hold   area um2  total um2
   reset and scan enable trees                    2809     3887
   placement buffering                     227     629        0      0     +20094    1587984
   clock tree and repair after it            0       0        0    235     +33496    1621480
   global route repair                       0       0        0      0      +3124    1624604
   repair on extracted wires                78       0        0    176      +1537    1626141
   power recovery                         1645     551        0   (215 down, 1418 up, 12 same width)

The repair after the clock tree found 295 endpoints at -0.710 ns, all but four in the fit engine's
multiplier behind its two levels of clock gates. Limited to failing paths a few cells at a time,
it changed none of them and left only the 235 hold buffers. With the global route's repair off,
the repair on extracted wires resized 78 cells, and the power recovery stage, which times the
views' RC corners (capacitance at 1.12 times the extraction at slow), found -0.240 ns there and
upsized 1,418 cells and added 551 buffers in all (546 in its setup round) to reach its 0.1 ns
floor, and downsized 215 cells.
Its slew repair resized one cell, and seven port buffers on nets over 500 um took the tree
buffer's size (below). In all, the compact's layout stages after placement changed or added about 2,700
cells, against about 14,600 in release 2.1, but the setup repair still happens on many cells, now
in the power stage rather than after the tree.

Placement with ideal clocks read -0.553 ns at slow (112 endpoints), and the steering paths
+0.084 ns into mid_top and mid_bot with 467 repair cells in their fan-in (release 2.1: -0.384 ns
from the selects, 574 repair cells).

Last violations
===============

The first sign-off of this flow (without the slew repair in the power stage) failed electrical on
one pin: ``_1672_/S 0.7554 ns (at most 0.74)`` at the slow corner. The net is test_mode's, driven
by its port buffer (a buf_2, dont_touch) from the west edge to the reset bypass mux 1.1 mm away and
to the ring's mux. The router's slew repair leaves dont_touch cells alone and saw the net under the
limit even with a 20% margin, so the power stage now also gives the tree buffer's size
(sg13g2_buf_8) to every port buffer that drives more than 500 um of net. On the rebuilt layout
electrical passed (19 of 19).

Not done
========

* The plan asked for timing at placement read with the clock gates' latency in view. Placement is
  read with ideal clocks and the SRAM advance as a pin latency, as in release 2.1. A repair at
  placement limited to failing paths changed nothing there either, and the repair was limited
  after the tree instead.
* The setup repair is not a repair of few cells in total: the power stage's setup rounds upsized
  1,418 cells on the views' slow RC corner.
