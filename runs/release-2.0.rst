===========
Release 2.0
===========

Release 2.0, the 135 MHz grade, is commit 2c75ab3. We cloned it into an empty folder with the
specification's locked limits beside it, left ``build`` empty, and ran the two release targets one
after the other on 15 cores, with an empty HOME and other jobs running beside them:

.. code-block:: text

   make signoff      23 min 1 s
   make release       9 min 51 s

``make signoff`` rebuilt the grade from the RTL to GDS and the hand-off views, ran the sign-off
command's whole run on ``signoff/tusker_cge-f135.toml`` and then on ``signoff/tusker_cge.toml`` on
the same layout, and the project's own checks. ``make release`` ran the sign-off command again with
its release bars (``--release``) on the grade's configuration. The final DEF is the same file, byte
for byte, as in run record grade-layout (sha256 d4e5a0df...), so the figures of that record hold
for the release.

Verdicts
========

.. code-block:: text

   make signoff:  SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge: 31 passed; not applicable: rebuilt, levels, faults
                  PASS floorplan-check, sram-clock-final, scan-sim, reset-xcheck, slices-check,
                  clock-gating, pin-loads
   make release:  SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  (report.json: release true, nothing not run)

Both configurations passed lock, frozen (pins, pin order and outline against release 1.2, 0
changes each) and record (within the recorded figures). The 117.5 MHz configuration runs the bench
and the gate-level runs at 8.51 ns, and takes its power from the workload at the SDC's 7.40 ns. At
the release, where the extra benches do not count, the design's own bench reached 99.26% of lines
and 98.17% of branches and caught 29 of 30 and 18 of 20 mutants (survivors: the frame-width test
of the sequencer, the memory test's start_seen inverted, which its own bench catches, and the fit
engine's FINISH case held at 0). The release run adds one note to drc: ``the kit's extra rules were
not run: this is a release of over 10,000 cells``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
   * - Setup slack, functional (ns)
     - +0.284
     - +0.906
     - +1.158
   * - Hold slack, functional (ns)
     - +0.319
     - +0.185
     - +0.091
   * - Setup slack, shift (ns)
     - +3.191
     - +4.843
     - +5.765

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Static IR drop, workload
     - 0.157% on VDD (1.88 mV), 0.110% on VSS (1.32 mV)
   * - Power, workload at typical and 7.40 ns
     - 45.45 mW
   * - Cells
     - 38,443 synthesized, 36,681 logic cells, 9,100 registers; 973,426 um2 of standard cells
   * - Die
     - 2,189.04 x 1,368.15 um, outline goals 5 of 5, frozen 3 of 3
   * - Bench
     - 64x8 caliper 537 cycles, refit 224 cycles for 8 calipers (overhead 32), memory test
       11,786 cycles (11,787 at 8.51 ns)
   * - Coverage, mutants
     - 99.73% lines, 98.90% branches; 29 of 30 and 19 of 20 caught
   * - DRC, LVS
     - 0 markers on the main rules, LVS 10 of 10
   * - SRAM clock advance
     - 1.263 to 1.278 ns at slow, 0.516 to 0.527 ns at fast
   * - Scan
     - 9 chains, 1,211 shifts at 20 ns without a wrong bit
   * - Clock gating
     - 7,929 of 8,883 clk flops (89.3%)
   * - Tile pin loads
     - at most 10.5 fF in the slow model
   * - Sliced registers
     - 1,712 in 73 columns, on their sites and FIXED

Views
=====

``make views`` wrote the 17 files listed in ``build/layout/views/CONTENTS.txt``, headed
``tusker_cge hand-off views, release 2.0, commit 2c75ab3``, the spare cell table among them. The
LEF's die and its 274 pins with their 332 shapes equal release 1.2's (``make lef-compare`` against
release 1.2's hand-off LEF, run on the same layout before the release commit; the antenna figures
differ on 251 pins, as the cells behind them differ).

Continuous integration
======================

CI (``.ci/run``, the README's test command) on a clean clone with the lock beside it and an empty
HOME: 6 passed, 0 failed in 6 min 23 s at b3f7330, and again in 5 min 53 s at a3df6cf, after the
release commit, whose later commits hold records and documents only.

Earlier releases
================

A clean clone of release 1.2's commit, 9cefd77, with no locked files beside it and ``build`` empty,
ran ``make signoff`` at a lower priority beside the grade's runs (50 min 35 s). It rebuilt releases
1.0, 1.1 and 1.2 with their final DEFs byte for byte as recorded (fc5881b5..., 96f0dc2f...,
6c668d10...), and signed off all three:

.. code-block:: text

   SIGNOFF PASS tusker_cge: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tusker_cge-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS tusker_cge-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

with every project check of the three releases passing. The lock is not applicable there, since
the clone has no locked files beside it. ``make release`` was not run at 9cefd77 in this record.

Not run
=======

* The kit's extra DRC rules are left out of both runs, as the sign-off command does at a release
  of over 10,000 cells. They ran once on the same DEF with their own configuration and found no
  marker (run record drc-extra-rules).
* The SRAMs are black boxes in DRC and LVS, and metal density was not checked.
* No typical-corner view was built, and the wrapper was timed in functional mode only.
