==========================================================
Release 4.1 layouts: fit engine corrections, both outlines
==========================================================

Release 4.1 mends four faults of the fit engine's solve (design review, cases 43 to 46; fit engine
description, Checks, Block scaling, Circle and Line) and drops the CLS operation, which the mended
program no longer uses. Both outlines were laid out again from the new netlist with release 4.0's
flow, unchanged: the full outline in release 1.2's frozen outline and pins, the compact in release
3.0's outline and pin order. The figures below are from the working build at a2d9648 (RTL of
ef42d99; full outline final DEF sha256 0788191a..., compact 797b825c...) and its sign-off
runs with ``--record``. Release 4.0's figures come from a build of 127409c on the same machine,
which gave release 4.0's final DEFs byte for byte (aaa7b20b... and 9b989a9b...).

.. image:: fit-full-layout.png
   :alt: Final layout of the full outline, release 4.1

.. image:: fit-compact-layout.png
   :alt: Final layout of the compact outline, release 4.1

The program and its area
========================

The mends add instructions to the circle solve (the rescaling both ways, the rounding allowance,
the range check and the centre's extra shift k) and to the line solve (the allowance), and move the
re-placement's sign rule behind the rounding. A first version of the program needed 32 registers
and failed the full outline's floorplan check at its first synthesis (54.00%, just over the band of
53 +- 1). The generator now allocates registers from each temporary's liveness over the
branches of its routine, in place of one span from its first to its last mention in program order,
which needs 30 registers where release 4.0's program needed 31. The normalizing shifts take NRM in
place of CLS and a negation, so CLS and its leading-sign count are gone from fit_core, and the
solve's constant 14 rides on the rescaling shift, so that k needs no constant of its own.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - First synthesis at 7.40 ns
     - Release 4.0
     - Release 4.1
   * - Program words, registers used
     - 443, 31
     - 453, 30
   * - Logic cells (cells with buffers and ties)
     - 36,793 (38,561)
     - 36,685 (38,265)
   * - Registers
     - 9,153
     - 9,128
   * - Area
     - 1,373,972 um2
     - 1,369,740 um2
   * - Floorplan check, full outline (band 53 +- 1)
     - 53.97%
     - 53.86%
   * - Floorplan check, compact outline (band 64 +- 1)
     - 64.05%
     - 63.91%

Cycles
======

``make fit-cycles`` walks every path of each routine with the issue rules of fit_core
(scripts/fit_cycles.py); ``make fit-cycles-sim`` compares every routine run of the workload,
geometry, limits and singular cases in the four-state simulator with the walk. On this program 694
routine runs and 17 refits matched, instruction by instruction. On release 4.0's program the walk
matched 572 routine runs of the same cases, and the runs themselves already exceeded release 1.0's
unit-testbench figures that the fit engine description gave: EDGE 77 and 54 (76 and 52), REPLACE
70, 46, 51 and 23 (67, 43, 50 and 21) and FINISH 28 for a line (27). The description now gives the
walk's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Longest path (cycles)
     - Release 4.0's program
     - Release 4.1
   * - SOLVE, circle / line
     - 133 / 110
     - 133 / 108
   * - SOLVE that fails
     - 74
     - 106 (the range check waits for the reciprocal of det)
   * - REPLACE answer, circle / line
     - 74 / 53
     - 73 / 52
   * - REPLACE final pass, circle / line
     - 47 / 25
     - 47 / 25
   * - EDGE later, circle / line; FINISH circle / line
     - 77 / 54; 20 / 28
     - 77 / 54; 20 / 28
   * - Refit share, circle / line
     - 286 / 219
     - 285 / 216
   * - Bench: refit of 8 calipers, refit overhead
     - 224, 32
     - 222, 30

The full outline's timing
=========================

Release 4.0's flow repaired the placed design on a trial tree, and the repair after the tree, at
global route and after routing then changed few cells. On the 4.1 netlist the compact outline
behaves so: its trial tree read -0.293 ns before the placement repair, which sized 58 cells to
+0.081 ns, and its routed design came in at +0.187 ns with no hold repair. The full outline did not:

.. code-block:: text

   full, placed, trial tree          -0.829 ns  u_tiles.g_bank[5].capture[2] -> u_sampler.mid_bot[16]
                                      747 endpoints, the next u_fit.u_core.instruction[30] -> g_register[19].value_q[20] at -0.62
   placement repair (few cells)       0 cells sized, -0.829 ns after it
   global route                      -1.243 ns, TNS -217 ns (release 4.0: -0.620, -3.9)
   detailed route                    -0.742 ns, hold -0.021 ns, 1,103 hold buffers at 159 endpoints (release 4.0: +0.038, 501)
   routed repair, before             -1.023 ns, 747 endpoints (release 4.0: -0.185, 27)
   routed repair, after              +0.154 ns: 1,866 cells resized, 956 buffers, 4,775 nets routed again

The steering path is release 4.0's worst path at placement too (-0.471 ns there): the tile buffer's
capture register drives a long wire to the sampler through buf_2 rebuffers and a nor2_1 at 0.71 ns
of slew, and the capture flop's clock arrives 0.25 ns before the launch flop's. The router's
few-cells repair, which the placement repair and the repair after the tree use, made no move at all
on a worst path of 11% of the period; at 6.4% (release 4.0) it sized 74 cells. We timed the same
placed design in sessions of our own: without the few-cells limit a sizing-only repair reached
+0.119 ns and resized 4,225 cells (1,762 of them down), and the full repair +0.272 ns with 6,842, so
neither was put into the flow, which avoids exactly that. The compact, with the same netlist,
needed neither.

Stages
======

``python3 scripts/stage_changes.py BUILD --reference BUILD`` against release 4.0's build:

.. code-block:: text

   full outline                         resized  buf in  buf out   hold   area um2 | 4.0: resized  buf in   area um2
   placement buffering                      346     796        0      0     +11694 |         379     898     +23605
   clock tree and repair after it             0       0        0    296     +35936 |           4       0     +34940
   global route repair                        0       0        0      0      +3493 |           0       0      +3009
   repair on extracted wires                183       4        0   1105      +9320 |          26       5      +3715
   routed repair                           1938     966        0      -     +13296 |         102      27       +570
   power recovery                          2903       4        0      -     -15890 |        2023       8     -12973

   compact outline
   placement buffering                      201     717        0      0     +20809 |         228     679     +23271
   clock tree and repair after it             3       0        0    349     +37047 |           0       0     +33810
   global route repair                        0       0        0      0      +3748 |           0       0      +2789
   repair on extracted wires                  0       0        0      0         +0 |           8       0      +1698
   routed repair                             44       2        0      -       +220 |          86      11       +621
   power recovery                             0       0        0      -         +0 |           0       0         +0

Both clock trees are one level deeper than release 4.0's, path depth 5 to 16 against 4 to 15 for
clk: 2,277 buffers, 279 mm and 1.194 to 2.398 ns of latency on the full outline (release 4.0:
2,205, 277 mm, 0.849 to 2.069 ns), 2,256, 258 mm and 1.190 to 2.415 ns on the compact (2,172,
256 mm, 0.838 to 2.076 ns). The SRAM clock advance, built as skew against the flops, follows the
flops (1.120 to 1.167 ns at slow on the full outline). The tree's builder takes the SRAM pins
from whole levels, and the extra level was not traced to a change of the netlist; the sinks are
8,927 against 8,952.

Global route
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route (congestion report, 7.2 um gcells)
     - Full outline
     - Compact outline
   * - Gcell edges short of tracks
     - 0
     - 0
   * - Tracks over (router), edges in the report, tightest edge
     - 1,218, 626, 175% (release 4.0: 956, 393, 175%)
     - 68, 55, 127% (release 4.0: 48, 41, 116%)
   * - Edges below the upper SRAM row's top (y 493 um, full outline)
     - 583 (release 4.0: 358)
     - 0
   * - Detailed routing violations
     - 0
     - 0

Sign-off
========

The four whole runs (``make signoff SIGNOFF_RUN_OPTIONS=--record``) each gave SIGNOFF PASS with 30
checks passed, and the project's twelve steps passed on both outlines. Release 4.0's figures are
those of its record (readout-layout); full outline first, compact second:

.. code-block:: text

                                          release 4.1                release 4.0
   setup at slow, 7.40 ns                 +0.187 / +0.173 ns         +0.188 / +0.171
   setup at slow, 8.51 ns                 +1.297 / +1.283 ns         +1.298 / +1.281
   hold at slow / fast                    +0.325, +0.090 / +0.170, +0.053 ns   +0.234, +0.070 / +0.245, +0.082
   clock skew (release 3.0: 0.206 / 0.151) 0.238 / 0.153 ns          0.208 / 0.130
   power, sign-off, 7.40 / 8.51 ns        31.29, 27.75 / 30.41, 26.98 mW       30.80, 27.33 / 30.07, 26.68
   power counted, 7.40 ns                 42.909 / 42.033 mW         42.423 / 41.688 (3.0: 41.951 / 41.498)
   power counted, 8.51 ns                 37.899 / 37.126 mW         37.476 / 36.825 (3.0: 37.070 / 36.660)
   power counted, memory test             56.596 / 55.861 mW         55.894 / 55.581 (3.0: 55.654 / 55.341)
   static drop, workload, worst rail      0.142% / 0.132%            0.152% / 0.127%
   static drop, memory test, worst rail   0.175% / 0.159%            0.180% / 0.144%
   SRAM clock advance at slow             1.120 to 1.167 / 1.158 to 1.207 ns   1.151 to 1.183 / 1.165 to 1.202
   wire                                   3.52 / 3.32 m              3.52 / 3.31

Both outlines now miss their power budgets (release 3.0's counted power plus 1%) at 7.40 and 8.51
ns: the full outline by 0.54 and 0.46 mW (+2.29% and +2.24%), the compact by 0.12 and 0.10 mW
(+1.29% and +1.27%). The full outline misses its memory test budget by 0.39 mW (+1.69%). Both miss
the skew of release 3.0, by 32 ps and 1.6 ps. By group at 7.40 ns the full outline's clock tree
takes 6.417 mW against 6.086 in release 4.0, and the other groups together 0.16 mW more.

The kit's extra DRC rules (``make extra-drc``'s run on each outline's final layout) passed on both,
3 of 3 items, with the SRAMs as black boxes and density not checked.

What failed or was not run
==========================

* The full outline's placement on the trial tree misses the target of 5% of the period (-0.829
  ns), and its routed repair changed about 2,900 cells; the cause of the first is found, the fix
  was not run (see above).
* The extra level of both clock trees was not traced. The ring_clk tree, whose logic did not
  change, is one level deeper too (path depth 6 to 7 against 5 to 6, 64 buffers against 56), so
  it is not the new program's gating.
* ``make control-mutants``, ``make extra-bench-gates`` and ``make reset-seeds`` were not run on the
  new netlists.
