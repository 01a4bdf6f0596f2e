===========
Release 4.1
===========

Release 4.1, the fit engine corrections, is commit 5016890. We cloned it twice into empty folders
with the specification's locked limits beside each, left ``build`` empty, and ran ``make signoff``
in one and ``make release`` in the other at the same time on 15 cores, with an empty HOME. The
continuous integration clone and one of the kit's extra DRC runs ran beside them for part of the
time (a load of about 30), so the durations are longer than on a quiet machine:

.. code-block:: text

   make signoff      131 min 13 s
   make release      69 min 23 s

``make signoff`` built each outline from the RTL to GDS and the hand-off views, the full outline
first, and ran on each the sign-off command's whole run on both of its configurations, one after
the other on the same layout, and the project's own checks, the array power count of the three
power runs included. ``make release`` built both outlines again in its own clone and ran the
sign-off command with its release bars (``--release``) on ``tusker_cge-f135`` and
``tusker_cge-c135``.

Both clones built the same final DEFs as the working build of run record fit-corrections: full
outline sha256 0788191a..., compact 797b825c..., so that record's figures hold for the release.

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

   setup slack at slow, 7.40 ns          +0.187 / +0.173 ns
   setup slack at slow, 8.51 ns          +1.297 / +1.283 ns
   hold slack (fast)                     +0.090 / +0.053 ns
   clock skew                            0.238 / 0.153 ns (release 3.0: 0.206 / 0.151)
   power, sign-off, 7.40 and 8.51 ns     31.286 and 27.753 / 30.410 and 26.980 mW
   power counted, 7.40 ns                42.909 / 42.033 mW (release 3.0: 41.951 / 41.498)
   power counted, 8.51 ns                37.899 / 37.126 mW (37.070 / 36.660)
   power counted, memory test            56.596 / 55.861 mW (55.654 / 55.341)
   static drop, workload at 7.40 ns      0.142% / 0.132% (worst rail)
   wire                                  3.52 / 3.32 m

These equal the working build's to the last digit. The misses against the power budgets and release
3.0's skew are those listed in the README and in run record fit-corrections.

Continuous integration
======================

``.ci/run`` on a clean clone of 5016890 with an empty HOME: 11 passed, 0 failed, in 26 min 15 s,
beside the two release clones and an extra DRC run. On e522dd4, main but this line, alone: 11 passed,
0 failed, in 16 min 59 s.

The kit's extra DRC rules ran once on each outline's layout in the working build (the same DEFs):
``signoff run`` of ``signoff/tusker_cge-f135-extra-rules.toml`` and
``signoff/tusker_cge-c135-extra-rules.toml`` with ``--only drc`` (what ``make extra-drc`` runs):
``PASS  drc  3 of 3 items passed`` on both, in 171 and 76 minutes beside the other runs, with the
SRAMs as black boxes and density not checked.
