=====================================================
Release 4.0 layouts: edge point readout, both outlines
=====================================================

Both outlines were laid out again from the release 4.0 netlist (the edge point readout, commit
5f4c3c2 for the RTL, 38,561 cells synthesized), the full outline in release 1.2's frozen outline and
pins and the compact in release 3.0's outline and pin order. The flow is the one of commit 448586e:
placement repaired on a trial tree, the repair after the tree limited to failing paths, no repair at
global route, a routed repair stage on extracted wires and a power stage that only recovers power,
on both outlines, and the power stage's slew repair of commit 1c67422. The figures below are from
the working build at ffd45fa (full outline final DEF sha256 aaa7b20b..., compact 9b989a9b...) and
the sign-off runs quoted at the end, whose power runs use release 2.1's workload (commit ffd45fa). Release 3.0's
figures come from its own build (run records compact-layout and power-layout).

.. image:: readout-full-layout.png
   :alt: Final layout of the full outline, release 4.0

.. image:: readout-compact-layout.png
   :alt: Final layout of the compact outline, release 4.0

Area at the floorplan
=====================

The readout adds 161 cells and 1,317 um2 at the floorplan, against a budget of about 1,800 um2
(specification, "Edge point readout (release 4.0)"). The floorplan check at the first synthesis,
before any layout, read the full outline at 53.97% (11 of 11 checks passed), and reads it there
still, since the timing fix below adds no logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Floorplan (check_floorplan.py, cell area over the core)
     - Release 3.0
     - Release 4.0
   * - Full outline
     - 1,501,432 um2, 53.927%
     - 1,502,749 um2, 53.974% (band 53 +- 1)
   * - Compact outline
     - 1,501,432 um2, 63.997%
     - 1,502,749 um2, 64.053% (band 64 +- 1)

Timing at its cause
===================

Release 3.0 resized 9,260 cells after the tree on the full outline, for 809 endpoints at -0.723 ns,
and upsized 1,418 cells in the compact's power stage. On the 4.0 netlist we timed the placed design
of each outline on a tree built in the report session with the flow's own clock tree arguments
(``flow/report_timing.tcl`` with TREE_ARGS) and read the failing paths with their clock paths:

.. code-block:: text

   full, placed, ideal clocks            -0.189 ns  u_tiles.g_bank[1].capture[3] -> u_sampler.mid_bot[15]
   full, placed, trial tree              -0.471 ns  same path, 55 endpoints
     launch 2.072 ns (bank capture gate), capture 1.915 ns, CRPR 0.044 ns
   full, placed, trial tree              -0.271 ns  u_fit.u_core.instruction[35] -> u_multiplier.sum1_q
     launch 2.119 ns (coarse and fetch gates), capture 1.898 ns (coarse and stage-1 gates)
   compact, placed, ideal clocks         -0.304 ns  u_fit.u_core.instruction[37] -> u_multiplier.carry1_q[22]
   compact, placed, trial tree           -0.423 ns  same path, 76 endpoints
     launch 2.068 ns, capture 1.830 ns, CRPR 0.113 ns

The cause is in the clock, not in the gates' placement. Every register behind a clock gate has its
own branch of a tree about 2 ns deep (the flops sit 1.1 to 1.3 ns behind the SRAMs by design), and
two registers behind different gates share it only down to their first common buffer. Nominally
the branches arrive within about 0.05 ns of each other, and the 5% derate then takes the late branch up
and the early one down, and CRPR gives back only what they share (0.04 ns between the tile buffer
and the sampler, 0.11 to 0.12 ns inside the fit engine). That costs 0.16 to 0.24 ns on the paths
between gated groups, which ideal clocks at placement do not show, so placement sized nothing for it
and the repair after the tree had to. The data paths themselves are release 3.0's: about 6 ns from
the instruction register through the register file read, the operand select and the Booth rows
into the multiplier's carry-save tree.

The fix puts the tree in view at placement (``flow/place_latency.tcl``, ``flow/trial_tree.tcl``).
After detailed placement a copy of the design gets a trial tree built with the clock tree stage's
arguments, the failing setup paths are repaired on it by sizing alone (the router's few-cells
repair), and the new masters are set on the placed design, which is then legalized. The copy and its
tree are thrown away. Placement is then timed on a trial tree again (make place, ``timing-tree``).
Neither the gates' placement nor the RTL changed. Cloning a gate or moving the instruction
register off the fetch gate would cost 0.3 to 1.0 thousand um2 that the full outline does not have.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Slow corner, 7.40 ns
     - Full outline
     - Compact outline
   * - Placed, trial tree, before the placement repair
     - -0.471 ns (6.4% of the period)
     - -0.423 ns (5.7%)
   * - Cells sized from the trial tree's repair
     - 74
     - 126
   * - Placed, ideal clocks
     - +0.132 ns (was -0.189)
     - +0.158 ns (was -0.304)
   * - Placed, trial tree (the target: within 5%, -0.37 ns)
     - +0.026 ns
     - +0.055 ns
   * - Repair after the tree: cells resized, buffers, hold buffers
     - 4, 0, 247 (release 3.0: 9,260, 1,500, and 1,463 removed)
     - 0, 0, 219 (release 3.0: 0, 0, 235)

Stages
======

``python3 scripts/stage_changes.py BUILD --reference BUILD`` against release 3.0's build (whose
power stage held the routed repair too):

.. code-block:: text

   full outline                         resized  buf in  buf out   hold   area um2 | 3.0: resized  buf in   area um2
   placement buffering                      379     898        0      0     +23605 |         370     853     +21090
   clock tree and repair after it             4       0        0    247     +34940 |        9260    1500     +29364
   global route repair                        0       0        0      0      +3009 |         106     163       +822
   repair on extracted wires                 26       5        0    501      +3715 |           0       0         +0
   routed repair                            102      27        0      -       +570 |           -       -          -
   power recovery                          2023       8        0      -     -12973 |        1858       0      -6488

   compact outline
   placement buffering                      228     679        0      0     +23271 |         227     629     +20094
   clock tree and repair after it             0       0        0    219     +33810 |           0       0     +33496
   global route repair                        0       0        0      0      +2789 |           0       0      +3124
   repair on extracted wires                  8       0        0    231      +1698 |          78       0      +1537
   routed repair                             86      11        0      -       +621 |           -       -          -
   power recovery                             0       0        0      -         +0 |        1645     551      +8230

On the full outline the repair at global route, which sized 6,501 cells and added 1,151 buffers in a
first run of this netlist, is left out as on the compact. The routed repair stage then upsized 95
cells and added 27 (setup -0.117 ns at the views' slow RC corner before it, +0.106 after one round,
and the port buffers on nets over 500 um at buf_8). The compact's routed repair took two rounds
(-0.007, then +0.087 and +0.110 ns) and upsized 78 cells. Its power stage found no cell to downsize:
the routed design came in at +0.110 ns, under the floor of 0.10 ns plus the smallest aim of 0.01 ns
that the recovery keeps. After placement about 2,900 cells of the full outline were changed or
added, 2,020 of them downsized by the power stage, and about 560 of the compact, against 14,600 and
2,700 in release 3.0 counted the same way.

A first full run of the new stages ended with one net over the slew limit at sign-off (the driver
rebuffer4541, a buf_1 with three loads, 0.956 ns against 0.74 ns at 8.51 ns). No stage after the
power stage repaired slew, and the power stage routes the nets of its changed cells again, which
can lengthen them. Its last step now repairs slew on those wires (commit 1c67422): 37 nets were
routed again on the full outline and none on the compact, whose recovery changed nothing.

Congestion
==========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route (congestion report, 7.2 um gcells)
     - Full outline
     - Compact outline
   * - Gcell edges short of tracks
     - 0
     - 0
   * - Tracks over, on edges
     - 956 on 393 (85 in the SRAM row), release 3.0: 1,826 on 837
     - 48 on 41, release 3.0: 66 on 56
   * - Tightest edge
     - 175% (release 3.0: 121%)
     - 116% (release 3.0: 102%)
   * - Detailed routing violations
     - 0
     - 0

The full outline's overflow sits at the mouths of the channels of the two middle SRAM pairs
(x 500 to 600 and 1,000 to 1,100 um, y 400 to 500 um), red where an edge is over by more than two
tracks. Detailed routing cleared it, as in release 3.0.

.. image:: readout-full-congestion.png
   :alt: Congested gcell edges of the full outline's global route

.. image:: readout-compact-congestion.png
   :alt: Congested gcell edges of the compact outline's global route

Worst paths at slow
===================

From the final layouts with the flow's extraction (``final/timing`` at 7.40 ns and
``final/timing-117`` at 8.51 ns of make final); launch and capture are the clock arrivals at the two
registers, the capture without the period.

.. code-block:: text

   full, 7.40 ns   instruction[35] -> u_multiplier.sum1_q[28]   launch 2.134  capture 1.934  CRPR 0.122  slack +0.254
                   instruction[35] -> u_multiplier.sum1_q[20]   launch 2.134  capture 1.903  CRPR 0.122  slack +0.262
                   smp_bin_onehot[12] -> g_bin[3].bin_q[17]    launch 2.131  capture 1.898  CRPR 0.072  slack +0.271
   full, 8.51 ns   the same paths                                                                  slack +1.364
   compact, 7.40   instruction[34] -> u_multiplier.sum1_q[39]   launch 2.109  capture 1.907  CRPR 0.113  slack +0.230
                   instruction[34] -> u_multiplier.sum1_q[27]   launch 2.109  capture 1.914  CRPR 0.113  slack +0.240
                   instruction[36] -> u_multiplier.sum1_q[20]   launch 2.120  capture 1.912  CRPR 0.113  slack +0.242
   compact, 8.51   the same paths                                                                  slack +1.340

The SRAM clock advance at slow is 1.125 to 1.156 ns on the full outline and 1.143 to 1.177 ns on
the compact (target 1.1 to 1.3 ns). A first run of the full outline, with the repair at global
route, ended at 1.097 ns on two SRAMs and failed that check; the run above passed it.

Flow faults of release 3.0
==========================

* A stage now fails when its log holds a line of the router's error pattern, and removes its
  outputs so that the next make call does not take them as made. ``make stage-error-test`` ran a
  flow session and a router session without ``-exit`` on a script that stops on an error (exit
  status 2 and 0) and a missing log: the check failed all three and passed a clean session. The
  pattern matched no line of the 124 logs of release 3.0's two builds.
* Global and detailed routing now run in folders of their own, and the routed stage's stamp hashes
  the global route's. With one folder, a change of ``flow/fastroute.tcl`` reran global routing,
  skipped detailed routing and ended without a routed database; now the same change reruns both in
  one make call.

Sign-off
========

The four whole runs, each with ``--record`` (which wrote runs/signoff.csv), one after the other on
the working build, then the project's twelve steps of each outline:

.. code-block:: text

   tusker_cge-f135 SIGNOFF PASS tusker_cge-f135: 30 passed; not applicable: rebuilt, levels, faults, record (663 s)
   tusker_cge SIGNOFF PASS tusker_cge: 30 passed; not applicable: rebuilt, levels, faults, record (568 s)
   tusker_cge-c135 SIGNOFF PASS tusker_cge-c135: 30 passed; not applicable: rebuilt, levels, faults, record (563 s)
   tusker_cge-c117 SIGNOFF PASS tusker_cge-c117: 30 passed; not applicable: rebuilt, levels, faults, record (629 s)
   PASS floorplan-check sram-clock-final scan-sim reset-xcheck slices-check feed-points clock-gating
        pin-loads array-power array-power-117 mbist-power array-power-mbist (each outline)

   drop/VDD  0.15192 % (at most 2), 1.82 mV at clkbuf_leaf_34_clk            (full, workload)
   drop/VSS  0.15108 % (at most 2), 1.81 mV at clkbuf_0_u_tiles_u_mbist__0017_
   drop/VDD  0.1055 % (at most 2), 1.27 mV at clkbuf_0_u_tiles__0286_        (compact, workload)
   drop/VSS  0.12725 % (at most 2), 1.53 mV at clkbuf_leaf_2_u_tiles__0280_

The kit's extra DRC rules ran once on the compact layout (``make extra-drc OUTLINE=compact``, the
new configuration ``signoff/tusker_cge-c135-extra-rules.toml``, 52 min): ``PASS  drc  3 of 3 items
passed``, with the SRAMs as black boxes and density not checked. The full outline's layout passed
them too (``make extra-drc``, 90 min, same result).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off, slow unless named)
     - Full 3.0
     - Full 4.0
     - Compact 4.0 (3.0)
   * - Setup at 7.40 ns, slow / typical / fast (ns)
     - +0.179 / +0.762 / +1.054
     - +0.188 / +0.792 / +1.071
     - +0.171 / +0.769 / +1.068 (+0.177)
   * - Setup at 8.51 ns, slow (ns)
     - +1.289
     - +1.298
     - +1.281 (+1.287)
   * - Hold, slow / fast (ns)
     - +0.317 / +0.061
     - +0.234 / +0.070
     - +0.245 / +0.082 (+0.306 / +0.100)
   * - Clock skew (ns)
     - 0.206
     - 0.208
     - 0.130 (0.151)
   * - Wire (m), cell area (um2)
     - 3.44, 973,426
     - 3.52, 983,432
     - 3.31, 994,035 (3.27, 996,612)

Power
=====

The power runs use ``tests/cases/power.hex``, release 2.1's workload step for step, because the
bench's workload case now reads the 32 EDGE words after each run, which added 103.6 us of idle ring
accesses to the window and took sign-off's figure from 30.80 to 24.50 mW on the full outline (a
first whole run, before commit ffd45fa). The window is 0 to 420,235 ns, as in release 3.0. Counted
power (``make array-power``, ``array-power-117``, ``array-power-mbist``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Counted (mW)
     - Full 3.0
     - Full 4.0
     - Compact 3.0
     - Compact 4.0
   * - Workload, 7.40 ns
     - 41.951
     - 42.423 (+1.13%)
     - 41.498
     - 41.688 (+0.46%)
   * - Workload, 8.51 ns
     - 37.070
     - 37.476 (+1.10%)
     - 36.660
     - 36.825 (+0.45%)
   * - Memory test
     - 55.654
     - 55.894 (+0.43%)
     - 55.341
     - 55.581 (+0.43%)
   * - Sign-off's own, workload 7.40 ns
     - 30.329
     - 30.801
     - 29.875
     - 30.066

The full outline misses its budget of 1% by 0.05 mW at 7.40 ns and 0.04 mW at 8.51 ns. By group at
7.40 ns everything is within 0.04 mW of release 3.0 but the clock tree, 6.086 mW against 5.582
(2,261 buffers against 2,128). The compact's clock tree takes 5.575 mW against 5.354.

Clock tree of the full outline
==============================

The full outline's tree for the 4.0 netlist is 7% longer than release 3.0's: 2,205 clk buffers and
277 mm of clock wire (latency 0.849 to 2.069 ns) against 2,031 and 260 mm (1.000 to 2.265 ns). The
gated subtrees hold 2,102 buffers against 1,893, spread over the gates (the fit engine's coarse
gate 68 against 42, the edge locator's held gate 36 against 22), while the ungated trunk shrank. The
same tree costs the skew figure, 0.208 ns against 0.206. We checked two causes, each by a tree built
on a copy of the flow:

* The placement repair on the trial tree: without it the tree had 2,213 buffers and 278 mm, so it
  is not the cause.
* The order in which the gates are moved to their loads' centroid (a coarse gate before its
  sub-gates had moved): with the gates moved leaf first the tree had 2,298 buffers and 273 mm, so
  that is not it either, and the script was left as it is.

The cause was not found, and both figures are listed as misses in the README.
