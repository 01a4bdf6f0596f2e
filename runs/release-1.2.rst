===========
Release 1.2
===========

Release 1.2 is commit 9cefd77: release 1.1 with STATUS[2] made write-1-to-clear and the revision
0x12 in STATUS[31:24], made as a metal-only ECO on the spare cells of the release 1.1 routed
database (interface specification, Register map; run record eco2-layout). We cloned 9cefd77 into an
empty folder with the specification's locked limits beside it, with an empty HOME, and ran ``make
signoff`` and then ``make release`` on 15 cores. ``make signoff`` rebuilt release 1.0 from the RTL
to GDS and its views and signed it off, rebuilt release 1.1 from the 1.0 database and signed it
off, then applied the 1.1 and 1.2 patches to copies of the RTL, model, bench and cases, wrote the
cases again from the patched model, resynthesized the 1.2 RTL, ran the metal-only stages on the 1.1
final database, built the 1.2 views and signed 1.2 off with its project checks. ``make release``
ran the sign-off command on the 1.2 configuration with its release bars (``--release``).

.. code-block:: text

   make signoff  (9cefd77)  39 min 30 s, releases 1.0, 1.1 and 1.2 signed off
   make release  (9cefd77)  9 min 56 s

Every final DEF came out byte for byte as recorded: release 1.0 sha256 fc5881b5..., release 1.1
96f0dc2f..., and release 1.2 6c668d10..., the DEF of run record eco2-layout. The views'
comparison with 1.1 came out the same as the main build's.

An earlier clone, of 2d54de2 with try 2 of the mapping (run record eco2-layout), signed off 1.0 and
1.1 but failed 1.2's sign-off on size, equiv, gatesim and record: ``files.synth: there is no file
build/eco2/synth/tusker_cge.v``. The metal-only layout starts from the 1.1 database and never reads
the 1.2 netlist, so nothing had made it before the sign-off run; in the main build it had been
made by hand. c1ed908 makes the 1.2 sign-off and release targets build it first, and in that clone
``make signoff-eco2`` and ``make release`` then passed (10 min 12 s and 9 min 54 s). The mapping
changed after that (try 3), so the clone above repeats everything.

Verdicts
========

.. code-block:: text

   make signoff:  SIGNOFF PASS tusker_cge: 30 passed; not applicable: frozen, rebuilt, levels, faults
                  PASS floorplan-check, sram-clock-final, scan-sim, reset-xcheck, slices-check,
                  clock-gating
                  SIGNOFF PASS tusker_cge-eco1: 31 passed; not applicable: rebuilt, levels, faults
                  PASS eco-patch-eq, eco-sram-clock, eco-scan-sim, eco-reset-xcheck,
                  eco-slices-check, eco-clock-gating
                  SIGNOFF PASS tusker_cge-eco2: 31 passed; not applicable: rebuilt, levels, faults
                  PASS eco2-change, eco2-map-eq, eco2-sram-clock, eco2-scan-sim,
                  eco2-reset-xcheck, eco2-slices-check, eco2-clock-gating
   make release:  SIGNOFF PASS tusker_cge-eco2: 31 passed; not applicable: rebuilt, levels, faults
                  (release bars; drc notes that the kit's extra rules were not run at a release of
                  over 10,000 cells; report.json: release true, nothing not run)

Figures
=======

From the whole sign-off run of tusker_cge-eco2 in ``make signoff``, with the project's own reports on the same
layout (``build/eco2/layout/final/reports``).

.. list-table::
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
   * - Setup slack, functional (ns)
     - +0.439
     - +1.663
     - +2.036
   * - Hold slack, functional (ns)
     - +0.270
     - +0.146
     - +0.046
   * - Setup slack, shift (ns)
     - +2.416
     - +4.745
     - +6.069
   * - Setup and hold slack at the four rewired registers (ns)
     - +1.871 / +0.938 and above
     -
     - +6.032 / +0.365 and above
   * - SRAM clock advance, A_CLK and A_BIST_CLK (ns)
     - 0.887 to 0.983
     -
     - 0.383 to 0.419

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Frozen against the 1.1 final DEF
     - base_layers, pins, pin_order and outline: 0 changes
   * - ECO goals
     - cells_added, cells_removed, cells_moved, cells_resized 0; nets_rerouted 30 (at most 40);
       bench_mbist_cycles 11,787 (at most 11,800)
   * - Equivalence of the layout with the resynthesized 1.2 netlist
     - equiv 6 of 6 (scan_en at 0, scan_out not compared), rtl 7 of 7
   * - Changed registers (``make eco2-change``)
     - the 1.1 and 1.2 netlists differ at refused_sticky, access_status_q[1], reg_rdata[25] and
       reg_rdata[28] alone, exactly those that ``eco/status-spares.csv`` rewires
   * - Connected netlist before routing (``make eco2-map-eq``)
     - EQUIVALENT to the 1.2 netlist, register by register
   * - GDS XOR against 1.1
     - Metal2, Metal3, Metal4, Metal5 and Via1 to Via4 differ; no other layer
   * - Wiring against 1.1
     - 17 nets of 1.1 and the 13 new ones changed, all of them touched by the change; every other
       net's wiring is the same
   * - DRC and LVS
     - 0 markers of 590 KLayout rules; LVS 10 of 10, 366,825 instances and 50,198 nets compared
   * - Power and drop, workload
     - 40.15 mW at the typical corner; 0.17% on VDD (1.98 mV), 0.10% on VSS (1.19 mV)
   * - Power and drop, memory test (``signoff/tusker_cge-eco2-mbist.toml --only power,ir``, main
       build, same DEF)
     - 48.12 mW; 0.15% on VDD (1.83 mV), 0.11% on VSS (1.26 mV)
   * - Bench, coverage and mutants
     - 12 main and 11 memory-test runs pass; 99.6% of lines and 98.7% of branches; 29 of 30 and
       19 of 20 mutants; the control draw at seed 5, 30 of 30 and 17 of 20 (CI)
   * - Gate-level runs
     - every main-bench run on the 1.2 netlist and the final netlist from three random starts and
       all ones
   * - Scan shift, reset, slices, clock gating
     - 9 chains (1,108 to 1,112 and 217 flops) without a wrong bit; every output known after both
       resets in RTL, netlist and final netlist; 1,712 sliced registers on their sites; 7,929 of
       8,883 clk flops gated (89.3%)
   * - Views
     - 17 files, ``CONTENTS.txt`` naming release 1.2 and commit 9cefd77; LEF pins, pin shapes,
       antenna figures and die equal to 1.1's; Liberty: every pin and arc kept, 22 pins (slow) and
       25 (fast) with a capacitance 0.1 to 0.3 fF larger, and the scan_in[4] constraints moved by
       up to 3.6 ps (slow) and 1.2 ps (fast)

Not run, or run elsewhere
=========================

* The kit's extra DRC rules ran on the main build's 1.2 layout, whose DEF is the release's, with
  ``make extra-drc-eco2``, not in the clone: 862 rules, 0 markers, 85 minutes (run record
  drc-extra-rules, "Release 1.2 layout").
* The memory test's power and drop ran on the main build's layout, which has the same DEF.
* The gate-level runs take the main bench, whose workload holds one full memory test, not the
  memory-test bench with its STATUS runs; those run on RTL only.
* CI (``.ci/run``, ``make check``) on clean clones with an empty HOME: 12 passed, 0 failed, in
  17 min 0 s at 5a6ac37, 16 min 55 s at 427317f and 13 min 38 s at 5130d1a (after the release
  commit, with the final mapping list), with the 1.2 synthesis, change list, bench and control
  mutant draw in it.
