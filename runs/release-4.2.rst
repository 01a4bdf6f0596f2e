===========
Release 4.2
===========

Release 4.2, release 4.1's netlist laid out again with the mended flow of run record tree-choice, is
commit 6a80add. We cloned it into an empty folder with the specification's locked limits beside it,
left ``build`` empty, and ran ``make signoff`` with an empty HOME on 15 cores. The sign-off command's
release runs (``--release``) ran in the working build on the layouts of run record tree-choice,
which the clone built again byte for byte, beside the clone for part of its run, with the
continuous integration clone and one of the kit's extra DRC runs (a load of about 20 to 30):

.. code-block:: text

   make signoff (clone)            86 min 1 s
   --release on tusker_cge-f135    about 23 min (working build)
   --release on tusker_cge-c135    about 22 min (working build)

``make signoff`` built each outline from the RTL to GDS and the hand-off views, the full outline
first, and ran on each the sign-off command's whole run on both of its configurations, one after
the other on the same layout, and the project's own checks, the array power count of the three
power runs and the layout targets included.

The clone built the same final DEFs as the working build: full outline sha256 0ae08314...,
compact cff6eb6a..., so that the figures of run record tree-choice hold for the release.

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
                  PASS the same 12 steps before it
                  FAIL layout-targets: 5 of 6 met, sign-off clock skew 0.1820 ns (at most 0.151)
   --release:     SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge-c135: 31 passed; not applicable: rebuilt, levels, faults
                  (release true, no check failed or pending)

``make signoff`` therefore ends with one failed step, the compact's skew, which the README and run
record tree-choice list as open. The ``record`` check passed in every run: the figures agree with ``runs/signoff.csv`` as written by
the working build's runs with ``--record``.

Continuous integration
======================

``.ci/run`` on a clean clone with an empty HOME: f06bdb6 (the flow's last change) 11 passed, 0
failed in 16 min 34 s; b9f34b2 (the records since are documents) 11 passed, 0 failed in 20 min 11 s
beside the release clone; 9a60435 (main but this line) 11 passed, 0 failed in 11 min 36 s on a
quiet machine.

Not run
=======

* The kit's extra DRC rules on the full outline's layout (about three hours at this size).
  On the compact's layout they passed in the working build (3 of 3 items, run record tree-choice).
* Releases 1.0 to 4.1 were not rebuilt from their commits.
