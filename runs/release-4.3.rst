===========
Release 4.3
===========

Release 4.3, release 4.2's layouts with the clock skew trimmed in the power stage (run record
skew-trim), is commit bd60b4a. We cloned it into an empty folder with the specification's locked
limits beside it, left ``build`` empty, and ran ``make signoff`` with an empty HOME on 15 cores,
beside the working build's release runs, extra benches, reset seeds and the kit's extra DRC runs
(a load of about 10 to 28). The sign-off command's release runs (``--release``) ran in the working
build on the layouts of run record skew-trim, which the clone built again byte for byte:

.. code-block:: text

   make signoff (clone)            94 min 36 s
   --release on tusker_cge-f135    about 13 min (working build)
   --release on tusker_cge-c135    about 17 min (working build)

``make signoff`` built each outline from the RTL to GDS and the hand-off views, the full outline
first, and ran on each the sign-off command's whole run on both of its configurations, one after
the other on the same layout, and the project's own checks, the array power count of the three
power runs and the layout targets included.

The clone built the same final DEFs as the working build: full outline sha256 867bb0ba...,
compact cbbfcf53..., so that the figures of run record skew-trim hold for the release.

Verdicts
========

.. code-block:: text

   make signoff:  OUTLINE full
                  SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge: 31 passed; not applicable: rebuilt, levels, faults
                  PASS floorplan-check, sram-clock-final, scan-sim, reset-xcheck, slices-check,
                  feed-points, clock-gating, pin-loads, array-power, array-power-117, mbist-power,
                  array-power-mbist, layout-targets
                  OUTLINE compact
                  SIGNOFF PASS tusker_cge-c135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge-c117: 31 passed; not applicable: rebuilt, levels, faults
                  PASS the same 13 steps, layout-targets 6 of 6 on each outline
                  (make signoff exit status 0)
   --release:     SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge-c135: 31 passed; not applicable: rebuilt, levels, faults
                  (release true, no check failed or pending)

The ``record`` check passed in every run: the figures agree with ``runs/signoff.csv`` as written by
the working build's runs with ``--record``.

Continuous integration
======================

``.ci/run`` on a clean clone with an empty HOME: 98de7d4 (the flow of the release and its run
record) 11 passed, 0 failed in 23 min 20 s, beside the release clone; 085bd9b (the records) 11
passed, 0 failed in 16 min 25 s; 855c831 (main but this line, after the trim's comment) 11
passed, 0 failed in 16 min 43 s, the two side by side.

Not run
=======

* Releases 1.0 to 4.2 were not rebuilt from their commits.
