===========
Release 3.0
===========

Release 3.0, the compact derivative, is commit e586a76. We cloned it into an empty folder with the
specification's locked limits beside it, left ``build`` empty, and ran the two release targets one
after the other on 15 cores:

.. code-block:: text

   make signoff      61 min 4 s
   make release      20 min 3 s

``make signoff`` built each outline from the RTL to GDS and the hand-off views, the full outline
first, and ran on each the sign-off command's whole run on both of its configurations, one after
the other on the same layout, and the project's own checks, the array power count of the three
power runs included. ``make release`` ran the sign-off command with its release bars
(``--release``) on ``tusker_cge-f135`` and ``tusker_cge-c135``.

The full outline's final DEF is the same file, byte for byte, as release 2.1's (sha256
1540592a...), and the compact's is the same file as in run record compact-layout (sha256
fa1f33d2...), so the figures of those records hold for the release.

A first attempt in another clone was stopped and is not counted: a sign-off run that had been
stopped there wrote its last files into the next clone made at the same path, and the compact's
first sign-off run then refused its output folder. This run was made in a new folder.

Verdicts
========

.. code-block:: text

   make signoff:  OUTLINE full
                  SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge: 31 passed; not applicable: rebuilt, levels, faults
                  PASS floorplan-check, sram-clock-final, scan-sim, reset-xcheck, slices-check,
                  feed-points, clock-gating, pin-loads, array-power, array-power-117, mbist-power,
                  array-power-mbist
                  OUTLINE compact
                  SIGNOFF PASS tusker_cge-c135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge-c117: 31 passed; not applicable: rebuilt, levels, faults
                  PASS the same 12 steps
   make release:  SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge-c135: 31 passed; not applicable: rebuilt, levels, faults
                  (report.json of each: release true, nothing not run)

Every configuration passed lock (the compact limits included), frozen (pins, pin order and outline
against release 1.2 for the full outline, pin order for the compact) and record (the figures of
runs/signoff.csv).

Figures
=======

From the reports of ``make signoff`` in the clone, full outline first and compact second:

.. code-block:: text

   setup slack at slow, 7.40 ns          +0.179 / +0.177 ns
   setup slack at slow, 8.51 ns          +1.289 / +1.287 ns
   hold slack (fast)                     +0.061 / +0.100 ns
   sign-off clock skew                    0.206 /  0.151 ns
   power counted, 7.40 ns               41.951 / 41.498 mW (sign-off 30.329 / 29.875)
   power counted, 8.51 ns               37.070 / 36.660 mW (sign-off 26.924 / 26.514)
   power counted, memory test           55.654 / 55.341 mW (sign-off 47.353 / 47.039)
   drop, workload at 7.40 ns, worst rail 0.152% / 0.128%
   drop, memory test, worst rail         0.145% / 0.162%
   wire length (sign-off)                3.44 / 3.27 m
   tile pin load, largest (slow model)   10.3 / 10.0 fF
   clk flops behind a gate              8,631 of 8,931 (96.6%) on both

Views
=====

``make views`` wrote 27 files into ``build/layout/views`` and 27 into ``build/compact/views``, each
listed in its ``CONTENTS.txt`` ("release 3.0, commit e586a76"): the GDS, DEF, LEF, the slow,
typical and fast Liberty and SPEF, the netlists, the SDCs of each mode and corner at 7.40 and
8.51 ns, the slice script and sites and the spare table.

Continuous integration
======================

``.ci/run`` (``make check``) on clean clones with an empty HOME: a8198e5 9 passed, 0 failed in
9 min 35 s; 5539134 9 passed, 0 failed in 9 min 1 s.

Not run
=======

The kit's extra DRC rules were not run on the compact layout (they ran on the full outline's
layout at release 2.1, run record drc-extra-rules). The reset runs over seeds 1 to 10, the power
logic checks and the four-state extra benches are outside ``make signoff`` and were not run again,
since the netlist is release 2.1's. Releases 1.0 to 2.1 were not rebuilt from their commits for
this release.
