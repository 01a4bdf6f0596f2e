===========
Release 2.1
===========

Release 2.1, the power recovery of the 135 MHz grade, is commit 384583b. We cloned it into an empty
folder with the specification's locked limits beside it, left ``build`` empty, and ran the two
release targets one after the other on 15 cores, with other jobs running beside them (continuous integration on clean clones with an empty HOME:
25bd16d 7 passed, 0 failed in 9 min 23 s; b59d9a1 7 passed, 0 failed in 8 min 20 s):

.. code-block:: text

   make signoff      23 min 24 s
   make release      11 min 21 s

``make signoff`` rebuilt release 2.1 from the RTL to GDS and the hand-off views, ran the sign-off
command's whole run on ``signoff/tusker_cge-f135.toml`` (7.40 ns) and then on
``signoff/tusker_cge.toml`` (the 117.5 MHz product, its own SDC at 8.51 ns) on the same layout, the
project's own checks, and the array power count of both power runs. ``make release`` ran the
sign-off command again with its release bars (``--release``) on the grade's configuration. The
final DEF is the same file, byte for byte, as in run record power-layout (sha256 1540592a...), so
the figures of that record hold for the release.

Verdicts
========

.. code-block:: text

   make signoff:  SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  SIGNOFF PASS tusker_cge: 31 passed; not applicable: rebuilt, levels, faults
                  PASS floorplan-check, sram-clock-final, scan-sim, reset-xcheck, slices-check,
                  clock-gating, pin-loads, array-power, array-power-117
   make release:  SIGNOFF PASS tusker_cge-f135: 31 passed; not applicable: rebuilt, levels, faults
                  (report.json: release true, nothing not run)

Both configurations passed lock, frozen (pins, pin order and outline against release 1.2) and
record (the figures written to runs/signoff.csv from the layout of run record power-layout). The
117.5 MHz configuration times the layout, runs the bench and the gate-level runs, and takes its
power from the workload, all at 8.51 ns. At the release, where the extra benches do not count, the
design's own bench reached 99.31% of lines and 98.12% of branches and caught 28 of 30 and 16 of 20
mutants. Its survivors are the sequencer's frame-width test and the fit engine's FINISH case
(release 1.0's), a caliper entry's valid bit stuck at 1, and the three mutants that only switch the
read reuse off; the last four are caught by the extra benches in the whole runs (run record
verification). The release run adds one note to drc: ``the kit's extra rules were not run: this is a
release of over 10,000 cells``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Item
     - 7.40 ns (tusker_cge-f135)
     - 8.51 ns (tusker_cge)
   * - Setup slack, functional, slow / typical / fast (ns)
     - +0.179 / +0.762 / +1.054
     - +1.289 / +1.872 / +2.164
   * - Hold slack, functional, slow / typical / fast (ns)
     - +0.317 / +0.171 / +0.061
     - same layout, same hold
   * - Power, workload, typical: counted / sign-off (mW)
     - 41.951 / 30.329
     - 37.070 / 26.924
   * - Static drop on the workload, VDD / VSS
     - 0.152% / 0.130%
     - 0.132% / 0.115%

.. code-block:: text

   build/array-power/tusker_cge-f135/array_power.txt: ARRAY POWER COUNTED 41.951 mW (sign-off 30.329 mW)
   build/array-power/tusker_cge/array_power.txt:      ARRAY POWER COUNTED 37.070 mW (sign-off 26.924 mW)
   clock gating: 8631 of 8931 clk flops behind a gate (96.6%); 9 flops on either clock with an enable and no gate in 9 registers; 291 clk flops free-running
   slow SRAM clock advance (A_CLK and A_BIST_CLK) 1.188 to 1.235 ns
   pin loads: PASS 133 input pins tile_*, largest 10.3 fF at tile_req_ready, 0 over 15.0 fF

The memory test's power (55.65 mW counted, 47.35 mW sign-off, drop 0.145% and 0.117%) comes from
``make mbist-power`` and ``make array-power`` on the working build of the same layout (run record
power-layout); they are not part of ``make signoff``.

Views
=====

``make views`` wrote 21 files into ``build/layout/views``, listed in ``CONTENTS.txt`` ("release 2.1,
commit 384583b"): the grade's SDC for each mode and corner at 7.40 ns and the 117.5 MHz product's
at 8.51 ns beside the GDS, DEF, LEF, slow and fast Liberty and SPEF, the netlists, the slice script
and sites and the spare table. ``make lef-compare`` against release 2.0's LEF, whose pins and
outline equal release 1.2's (run record release-2.0), gave:

.. code-block:: text

   lef: PASS 274 pins and 332 pin shapes, 0 changed; SIZE 2189.04 BY 1368.15 ;; antenna figures differ on 212 pins

After the release commit
========================

The commits on main after 384583b changed records and documents, and also two files that
``make signoff`` and ``make release`` do not run: the Makefile's ``reset-seeds`` target, which
since b4725a6 also runs the memory test and control benches' reset runs, and the bench runner
``tests/bench/run_checks.py`` that it calls. The release was first reported with only
documents and records changed after it, which missed those two. No RTL, bench under ``tb/``,
constraint, flow script or sign-off configuration changed.

Not run
=======

The kit's extra DRC rules ran once afterwards in the same clone (``make extra-drc``, 97 minutes):
862 rules, no marker (run record drc-extra-rules). The reset runs over seeds 1 to 10 and the
power logic checks are outside ``make signoff`` and ran on the working build (run records
verification and power-layout).
