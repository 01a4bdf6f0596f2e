===========
Release 4.0
===========

Release 4.0, the edge point readout, is commit 6cf0abe. We cloned it twice into empty folders with
the specification's locked limits beside each, left ``build`` empty, and ran ``make signoff`` in
one and ``make release`` in the other at the same time on 15 cores, with an empty HOME. The
working build's whole runs of the continuous integration clone ran beside them for part of the
time, so the durations are longer than on a quiet machine:

.. code-block:: text

   make signoff      77 min 40 s
   make release      41 min 16 s

``make signoff`` built each outline from the RTL to GDS and the hand-off views, the full outline
first, and ran on each the sign-off command's whole run on both of its configurations, one after
the other on the same layout, and the project's own checks, the array power count of the three
power runs included. ``make release`` built both outlines again in its own clone and ran the
sign-off command with its release bars (``--release``) on ``tusker_cge-f135`` and
``tusker_cge-c135``.

Both clones built the same final DEFs as the working build of run record readout-layout: full
outline sha256 aaa7b20b..., compact 9b989a9b..., so that record's figures hold for the release.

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

Every configuration passed lock, frozen (pins, pin order and outline against release 1.2 for the
full outline, pin order for the compact) and record (the figures of runs/signoff.csv, written by
the working build's runs with ``--record``).

Figures
=======

From the reports of ``make signoff`` in the clone, full outline first and compact second:

.. code-block:: text

   setup slack at slow, 7.40 ns          +0.188 / +0.171 ns
   setup slack at slow, 8.51 ns          +1.298 / +1.281 ns
   hold slack (fast)                     +0.070 / +0.082 ns
   clock skew                            0.208 / 0.130 ns (release 3.0: 0.206 / 0.151)
   power, sign-off, 7.40 and 8.51 ns     30.801 and 27.330 / 30.066 and 26.679 mW
   power counted, 7.40 ns                42.423 / 41.688 mW (release 3.0: 41.951 / 41.498)
   power counted, 8.51 ns                37.476 / 36.825 mW (37.070 / 36.660)
   power counted, memory test            55.894 / 55.581 mW (55.654 / 55.341)
   static drop, workload at 7.40 ns      0.152% / 0.127% (worst rail)
   wire                                  3.52 / 3.31 m

These equal the working build's to the last digit, and the full outline's power and skew stay the
misses listed in the README and run record readout-layout.

Continuous integration
======================

``.ci/run`` on a clean clone of 881a8a2 (the release commit with the records that followed it, no
change to a file that the continuous integration reads) with an empty HOME: 9 passed, 0 failed, in
14 min 25 s, beside the two release clones. On 7b61d93, main but this line, alone: 9 passed, 0
failed, in 10 min 4 s.

The kit's extra DRC rules ran once on each outline's layout in the working build (``make
extra-drc`` and ``make extra-drc OUTLINE=compact``, the same DEFs): ``PASS  drc  3 of 3 items
passed`` on both, in 90 and 52 minutes, with the SRAMs as black boxes and density not checked.

Not run for this release: releases 1.0 to 3.0 from their commits.
