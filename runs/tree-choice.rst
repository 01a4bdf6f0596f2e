========================================================================
Release 4.2 layouts: the clock tree's choice and the placement's repair
========================================================================

Release 4.1's layouts (run record fit-corrections) fell behind release 4.0's: both clock trees were
one level deeper, counted power missed its budget on both outlines, sign-off's skew rose on both,
and the full outline's placement repair on its trial tree sized nothing at -0.829 ns, so that the
repairs after the tree changed about 2,900 cells. Release 4.2 finds the causes in the flow and
mends them there. The RTL, the netlist (release 4.1's synthesis, unchanged), the outlines, pins,
budgets and limits are release 4.1's. The figures of the layouts are from the working build at
f06bdb6 (final DEFs sha256 0ae08314... full, cff6eb6a... compact) and its sign-off runs with ``--record``; the trials below were made in sessions of
their own on the placed designs of release 4.1's working build and of this one, with the flow's
own tree arguments, at the slow corner.

.. image:: tree-full-layout.png
   :alt: Final layout of the full outline, release 4.2

.. image:: tree-compact-layout.png
   :alt: Final layout of the compact outline, release 4.2

The deeper trees
================

The netlist is not their cause. The clock tree builder's result for one placed design moves far
with small changes of what it is asked. The SRAM clock advance that the flow asks for (a latency on
the 16 SRAM clock pins, which the builder builds as skew) was moved in steps of 0.01 ns on the
placed designs of release 4.1 and release 4.0, everything else as the flow has it. The whole tree's
power is counted here with each clock gate's output activity from the 7.40 ns sign-off run of
release 4.1 (the workload), and buffers are those of clk's tree:

.. code-block:: text

   advance asked (ns)            1.10        1.14        1.15        1.16        1.17        1.18        1.19        1.20
   4.1 full, mW / buffers    5.017/2280  4.329/2052  5.061/2277  4.195/2052  4.285/2059  4.121/2045  4.186/2047  5.121/2282
   4.1 compact               4.817/2296  4.378/2064  4.697/2256  4.474/2257  4.248/2045  4.259/2030  4.268/2253  4.360/2253
   4.0 full                  4.686/2196  4.910/2216  4.789/2205  5.181/2362  5.340/2379  5.493/2390  4.843/2203  4.783/2198
   4.0 compact               4.294/2162  4.801/2204  4.434/2172  5.112/2376  4.309/2176  4.374/2177  4.353/2177  4.774/2206

Over the eight asks release 4.1's placements give no dearer trees than release 4.0's (means 4.54
and 4.44 mW against 5.00 and 4.56), but at the 1.15 ns that the flow asked release 4.0 drew a cheap
tree on both outlines and release 4.1 a dear one on both. In the dear ones the builder takes the
SRAM pins one level further down, behind a weaker trunk: on release 4.1's full outline the SRAM
path runs through a buf_8 root, a buf_4 and three more buffers to 1.21 to 1.26 ns, where release
4.0's ran through four buf_16 to 0.88 to 0.93 ns. Every flop branch is built 1.15 ns later than
the SRAMs, so each was padded by about 0.33 ns more (latency 1.194 to 2.398 ns against 0.849 to
2.069), and the padding lies in the part of the tree above the clock gates, which runs at every
clock edge while the gated branches run at their enables' rates (7.8% of the clock on average in
the workload). Without the SRAM advance the same placed design gives a tree of 1.56 to 1.69 ns and
4.03 mW: the advance costs 0.1 to 1.1 mW of clock power, depending on the draw.

The ring_clk tree, whose logic did not change, is one level deeper for another reason: its
registers were placed further from the ring_clk port on the west edge (mean x 668 against 321 um
on the full outline, 624 against 217 um on the compact), since the units around them moved with
the new netlist. It draws a few microwatts at 25 MHz.

Two things that looked like mends were tried on release 4.1's full placement and left out: a hand
built SRAM branch from the port (dont_touch cells and nets) is timed as ideal by the builder, which
then gives the SRAMs no advance, and without dont_touch nets the builder rebuilds it (4.81 mW);
a tree of buffers alone, or with buf_8 and buf_16 only, drew 4.43 to 5.68 mW and changed the
gated branches most.

The flow now builds a trial tree for each advance of 1.15 to 1.20 ns, takes each back with the
router's trials, and keeps one (``flow/pre_cts.tcl``, ``tools/trials.tcl``). The part of a tree
above the clock gates toggles at the clock's own rate, so its power needs no workload; its figure
on release 4.1's full placement followed the whole tree's (2.63 to 3.34 mW against 4.12 to 5.12).

Skew
====

Sign-off's skew is the spread of the clock's arrival over the registers (SRAMs apart). The tree's
own estimates do not foretell it. On a full-outline layout of this work with the tree chosen by
power alone it was 0.143 ns on the tree's estimates after the clock tree stage, 0.245 ns at global
route and 0.268 ns extracted after detailed routing, and sign-off read 0.287 ns: routing the clock nets adds 0.01 to 0.08 ns to
the registers' arrivals, most on the branches with the longest routes (on one of the compact's trial
trees, +0.076 ns on u_loader's stash entries). Trees whose spread on their own estimates lay
between 0.126 and 0.159 ns gave 0.136 to 0.211 ns at global route on the compact's placed design,
in no order. The clock tree stage therefore routes each trial tree globally and reads the spread
there, and of the trees whose part above the gates draws at most 5% more than the least keeps the
one with the least spread at global route. The placement's trial tree and the trial-tree timing
report route nothing and keep the least power.

The router's own repair that evens out a routed clock tree was tried as well: on the full outline it
changed 715 clock cells and took the SRAM clock advance to 1.045 to 1.084 ns, under its 1.1 ns
floor, and on the compact it kept no round, so it is not in the flow.

The placement's repair on its trial tree
========================================

The placement repair on the trial tree takes the router's few-cells steps, which change one or a
few cells at a time and keep a change only where it times better. On the full outline the trial
tree read -0.90 ns on 736 ends: the sampler's interpolation behind the tile buffer's capture
registers (the capture register drives two buf_2 rebuffers and a nor2_1 at 0.71 ns of slew, and
its clock comes 0.25 ns after the sampler's), and the fit core's instruction register into its
register file and multiplier (642 and 72 ends). No single change timed better, so the repair sized
nothing and moved only cells off sagging rails (-0.815 ns). Everything after the tree then had to
make up for it. The trial tree now falls back, where the few-cells repair leaves the placement
more than 5% of the period short, on a repair that only sizes cells up, with no buffers (which
would not carry over to the placed design) and no cell sized down (``flow/trial_tree.tcl``). In a
session of its own the same repair with cells sized down too resized 3,733 cells and added 391
buffers, and one sizing alone 1,634 cells.

The power stage
===============

The power recovery's attempts that the repair takes back leave the nets that they changed
without their detailed wires, as the router warns. Where no attempt was kept, routing those nets again took
0.04 ns from the full outline's setup (0.108 ns before, 0.070 ns after), and the setup rounds
then routed 3,837 nets again, upsizing 1,272 cells and adding 608 buffers. The recovery now runs in a
trial, and one that keeps no change is taken back with its wires, so that the stage leaves the
design as it came (``flow/recover_power.tcl``). The routed repair's slew repair can take the setup
slack back under the floor of 0.1 ns when its nets are routed again (0.101 to 0.066 ns on the full
outline), and the setup rounds now run again after it (``flow/routed_repair.tcl``).

The choices on the final layouts
================================

The clock tree stage's trial trees on the placed designs of f06bdb6 (``4_1_cts.log``); the power is
that of the cells above the clock gates at the slow corner, the spread that of the registers'
arrivals at global route:

.. code-block:: text

   advance asked (ns)      1.15          1.16          1.17          1.18          1.19          1.20
   full, mW / ns      2.833/0.195   2.768/0.196   2.750/0.150   2.802/0.156   2.725/0.165   2.696/0.176   kept 1.17
   compact            3.048/0.136   3.124/0.165   2.916/0.199   2.899/0.187   2.958/0.211   3.099/0.148   kept 1.18

The placement's trial trees kept 1.18 ns on both outlines (least power). The full outline's
placement on its trial tree read -0.902 ns, -0.819 ns after the few-cells repair (which moved cells
only) and +0.158 ns after sizing 1,748 cells up; the compact's -0.296 ns and +0.081 ns after the
few-cells repair (60 cells).

Stages
======

``python3 scripts/stage_changes.py BUILD --reference BUILD`` against release 4.1's working build:

.. code-block:: text

   full outline                         resized  buf in  buf out   hold   area um2 | 4.1: resized  buf in   area um2
   placement buffering                      346     796        0      0     +11694 |         346     796     +11694
   clock tree and repair after it             4       0        0    277     +40325 |           0       0     +35936
   global route repair                        0       0        0      0      +3224 |           0       0      +3493
   repair on extracted wires                 29       3        0    469      +3507 |         183       4      +9320
   routed repair                             38      15        0      -       +472 |        1938     966     +13296
   power recovery                             0       0        0      -         +0 |        2903       4     -15890

   compact outline
   placement buffering                      201     717        0      0     +20809 |         201     717     +20809
   clock tree and repair after it             0       0        0    253     +28020 |           3       0     +37047
   global route repair                        0       0        0      0      +2914 |           0       0      +3748
   repair on extracted wires                 65       0        0    443      +3309 |           0       0         +0
   routed repair                             53       3        0      -       +292 |          44       2       +220
   power recovery                          2007       3        0      -     -13081 |           0       0         +0

On the full outline the routed repair started at -0.131 ns and its few-cells round reached +0.113
ns, so the power recovery, which keeps 0.11 ns at least, kept no change and was taken back; the
compact's recovery sized 1,992 cells down. The placement's trial-tree sizes are not in these rows.
The clock trees: clk path depth 4 to 14 on both outlines (release 4.0: 4 to 15, release 4.1: 5 to
16), 2,212 buffers and 0.983 to 2.232 ns of latency on the full outline, 2,030 and 1.002 to 2.285
ns on the compact. ring_clk: 64 buffers on the full outline (as in release 4.1) and 98 on the
compact (64).

Global route: 2,769 tracks over the adjusted capacity on 1,194 gcell edges of the full outline
(release 4.1: 1,218 on 770), 728 of the congestion report's 792 edges in the SRAM row, most of
them at x 500 to 600 and 1,000 to 1,100 um over the upper SRAM row; 70 on 62 on the compact. No
edge is short of tracks, and detailed routing ended with no violation on both.

Sign-off
========

The four whole runs (``make signoff SIGNOFF_RUN_OPTIONS=--record``) each gave SIGNOFF PASS with 30
checks passed. Of the project's steps all passed on both outlines but ``layout-targets`` on the
compact (its skew). Full outline first, compact second:

.. code-block:: text

                                          release 4.2                release 4.1                release 4.0
   setup at slow, 7.40 ns                 +0.189 / +0.171 ns         +0.187 / +0.173            +0.188 / +0.171
   setup at slow, 8.51 ns                 +1.299 / +1.281 ns         +1.297 / +1.283            +1.298 / +1.281
   hold at slow / fast                    +0.295, +0.093 / +0.215, +0.079   +0.325, +0.090 / +0.170, +0.053   +0.234, +0.070 / +0.245, +0.082
   clock skew (release 3.0: 0.206 / 0.151) 0.190 / 0.182 ns          0.238 / 0.153              0.208 / 0.130
   power, sign-off, 7.40 / 8.51 ns        30.58, 27.14 / 29.87, 26.51 mW    31.29, 27.75 / 30.41, 26.98    30.80, 27.33 / 30.07, 26.68
   power counted, 7.40 ns                 42.200 / 41.493 mW         42.909 / 42.033            42.423 / 41.688 (budgets 42.371 / 41.913)
   power counted, 8.51 ns                 37.281 / 36.661 mW         37.899 / 37.126            37.476 / 36.825 (budgets 37.441 / 37.027)
   power counted, memory test             55.894 / 55.445 mW         56.596 / 55.861            55.894 / 55.581 (budgets 56.211 / 55.894)
   static drop, workload, worst rail      0.125% / 0.141%            0.142% / 0.132%            0.152% / 0.127%
   static drop, memory test, worst rail   0.091% / 0.119%            0.175% / 0.159%            0.180% / 0.144%
   SRAM clock advance at slow             1.183 to 1.242 / 1.235 to 1.273 ns   1.120 to 1.167 / 1.158 to 1.207   1.151 to 1.183 / 1.165 to 1.202
   wire                                   3.49 / 3.31 m              3.52 / 3.32                3.52 / 3.31

``make layout-targets`` on these layouts, and on release 4.1's working build (the same reports),
where it fails as it should:

.. code-block:: text

   release 4.2, full     6 of 6 met: 42.200, 37.281, 55.894 mW; skew 0.1904 ns; trial tree +0.158 ns; 89 cells after the tree
   release 4.2, compact  5 of 6 met: 41.493, 36.661, 55.445 mW; skew 0.1820 ns (FAIL, at most 0.151); +0.081 ns; 139 cells
   release 4.1, full     0 of 6 met: 42.909, 37.899, 56.596 mW; 0.2375 ns; -0.829 ns; 3,104 cells
   release 4.1, compact  3 of 6 met: 42.033 and 37.126 mW (FAIL), 55.861; 0.1526 ns (FAIL); +0.081 ns; 49 cells

What failed or was not run
==========================

* The compact's skew: 0.182 ns against release 3.0's 0.151, which the release plan and the
  layout targets hold (the design review's bound for the compact, 0.206 ns in case 37, is met). Its trial trees with the least spread at global
  route (1.15 ns: 0.136, 1.20: 0.148) draw 5.1% and 6.9% more above the clock gates than the least
  and fall outside the 5% that the choice gives up; the tree of 1.15 ns is release 4.1's, which
  counted 42.03 mW (budget 41.91) and read 0.1526 ns. The kept tree (1.18 ns) read 0.187 ns at
  global route. Counted with the workload's gate activities, the 1.20 ns tree's whole clock tree
  drew 4.611 mW against the kept one's 4.253 (slow corner), which puts its counted power near the
  budget. No tree of the six asks meets both on this placement. In a session of its own, asks of
  1.21 and 1.22 ns gave 0.148 and 0.152 ns at global route, but asks above 1.20 ns would take the
  compact's SRAM clock advance past its 1.3 ns ceiling (1.235 to 1.273 ns at 1.18 ns).
* The kit's extra DRC rules (``make extra-drc``) were not run on the full outline's layout. On the
  compact's they passed, 3 of 3 items (70 min), with the SRAMs as black boxes and density not
  checked.
* The compact's final netlist was not run in the memory test and control benches; ``make
  extra-bench-gates`` and ``make reset-seeds`` take the full outline's (verification record).
