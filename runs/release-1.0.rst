===========
Release 1.0
===========

Release 1.0 is commit 92a6c7f. We cloned it into an empty folder with the specification's locked
limits beside it, pointed ``build`` at an empty folder, and ran the two release targets one after
the other on 15 cores:

.. code-block:: text

   make signoff      15 min 24 s
   make release      12 min 32 s

``make signoff`` rebuilt the block from the RTL to GDS and the hand-off views, ran the sign-off
command's whole run and the project's own checks. ``make release`` ran the sign-off command again
with its release bars (``--release``) on the same build. The final DEF is the same file, byte for
byte, as in run record signoff-final (sha256 fc5881b5...), so the run records of that layout
(drc-extra-rules, views-corners, views-integration) hold for the release.

Verdicts
========

.. code-block:: text

   make signoff:  SIGNOFF PASS tusker_cge: 30 passed; not applicable: frozen, rebuilt, levels, faults
                  PASS floorplan-check, sram-clock-final, scan-sim, reset-xcheck, slices-check,
                  clock-gating
   make release:  SIGNOFF PASS tusker_cge: 30 passed; not applicable: frozen, rebuilt, levels, faults
                  (report.json: release true, nothing not run)

The two runs gave the same items and figures. The release run adds one note to drc: ``the kit's
extra rules were not run: this is a release of over 10,000 cells``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
   * - Setup slack, functional (ns)
     - +0.790
     - +1.824
     - +2.193
   * - Hold slack, functional (ns)
     - +0.291
     - +0.140
     - +0.045
   * - Recovery slack, shift (ns)
     - +3.654
     - +5.568
     - +6.639
   * - Worst slew, capacitance
     - 0.232 ns, 264 fF
     - 0.142 ns
     - 0.090 ns

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Static IR drop
     - 0.082% on VDD (0.988 mV), 0.076% on VSS (0.915 mV)
   * - Power, workload at typical
     - 37.99 mW
   * - Cells
     - 36,812 synthesized, 35,056 logic cells
   * - Die
     - 2,189.04 x 1,368.15 um, outline goals 7 of 7
   * - Bench
     - 64x8 caliper 537 cycles, refit 218 cycles for 8 calipers (overhead 26)
   * - Coverage, mutants
     - 99.6% lines, 98.3% branches; 29 of 30 and 19 of 20 caught
   * - DRC, LVS
     - 0 markers on the main rules, LVS 10 of 10
   * - SRAM clock advance
     - 0.964 to 0.985 ns at slow, 0.411 to 0.441 ns at fast
   * - Scan
     - 9 chains, 1,171 shifts at 20 ns without a wrong bit
   * - Clock gating
     - 7,716 of 8,565 clk flops (90.1%)
   * - Sliced registers
     - 1,712 in 73 columns, on their sites and FIXED

Views
=====

``make views`` wrote the 16 files listed in ``build/layout/views/CONTENTS.txt``, headed
``tusker_cge hand-off views, release 1.0, commit 92a6c7f``: GDS and DEF, LEF with antenna figures,
Liberty and SPEF at slow and fast, the netlist with and without supplies, the functional and shift
SDCs at each corner, and the slice placement script with its column table and site table. Its
checks ended with:

.. code-block:: text

   antenna: 252 pins written (171 inputs, 81 outputs), 20 unread inputs without a figure
   netlists: 46617 instances, 332568 fill cells left out, 93242 supply pins connected
   1712 registers in 73 columns, worst 0.000 um from its site, tolerance 0.001 um, all FIXED
   model matches block within 0.03 ns at slow, fast
   wrapper_model matches model within 0.01 ns at slow, fast
   wrapper_model matches block within 0.03 ns at slow, fast
   wrapper_flat matches block within 0.03 ns at slow, fast

CI (``make check``) on a clean clone of 92a6c7f with an empty HOME: 6 passed, 0 failed, 6 min.

Not run
=======

* The kit's extra DRC rules are left out of both runs, as the sign-off command does at a release
  of over 10,000 cells. They ran on the same DEF with their own configuration and found no marker
  (run record drc-extra-rules).
* The SRAMs are black boxes in DRC and LVS, and metal density was not checked.
* No typical-corner view was built, the wrapper was timed in functional mode only, and no LVS
  tool read the supply netlist (run record views-integration).
