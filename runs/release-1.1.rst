===========
Release 1.1
===========

Release 1.1 is commit 6fa0a95: release 1.0 with the memory test of the eight SRAM arrays, added as
an ECO on the release 1.0 routed database (specification, "Memory test"; run record eco1-layout).
We cloned f50077f into an empty folder with the specification's locked limits beside it, pointed
``build`` at an empty folder and ran ``make signoff`` on 15 cores. It rebuilt release 1.0 from the
RTL to GDS and its hand-off views and signed it off with its own configuration and project checks,
then applied the patches in ``eco/`` to copies of the RTL, bench and cases, resynthesized the
patched RTL with the frozen script, computed and proved the netlist patch, ran the ECO's layout
stages on the 1.0 final database and built the 1.1 views. The sign-off of
``signoff/tusker_cge-eco1.toml`` then failed on design, bench, coverage, mutants, gatesim, macros,
power, ir, goals and record: the patched bench and cases had never been made, because the ECO's
targets asked only for the patched RTL (``there is no file build/eco1/src/tb/tusker_cge_tb.sv``).
In the main build they had been made by the bench runs, which hid the missing prerequisite.

6fa0a95 makes the ECO's sign-off and release targets build the patched bench and cases first. In
the same clone, pulled to 6fa0a95, ``make signoff-eco1`` made them and ran the ECO's whole sign-off
and project checks again, and ``make release`` ran the sign-off command on the ECO configuration
with its release bars (``--release``). Nothing that the layout reads changed between the two
commits, so make rebuilt no layout stage.

.. code-block:: text

   make signoff       (f50077f)  29 min 37 s, release 1.0 signed off, the ECO's sign-off failed
   make signoff-eco1  (6fa0a95)  12 min 48 s
   make release       (6fa0a95)  13 min 31 s

Release 1.0 rebuilt to the same final DEF as its release record (sha256 fc5881b5...), and the ECO
to the same DEF as run record eco1-layout (sha256 96f0dc2f...).

Verdicts
========

.. code-block:: text

   make signoff:       SIGNOFF PASS tusker_cge: 30 passed; not applicable: frozen, rebuilt, levels, faults
                       PASS floorplan-check, sram-clock-final, scan-sim, reset-xcheck, slices-check,
                       clock-gating
                       SIGNOFF FAIL tusker_cge-eco1 (no patched bench, see above)
   make signoff-eco1:  SIGNOFF PASS tusker_cge-eco1: 31 passed; not applicable: rebuilt, levels, faults
                       PASS eco-patch-eq, eco-sram-clock, eco-scan-sim, eco-reset-xcheck,
                       eco-slices-check, eco-clock-gating
   make release:       SIGNOFF PASS tusker_cge-eco1: 31 passed; not applicable: rebuilt, levels, faults
                       (release bars; drc notes that the kit's extra rules were not run at a release
                       of over 10,000 cells; report.json: release true, nothing not run)

Figures
=======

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
     -
     -
   * - SRAM clock advance, A_CLK and A_BIST_CLK (ns)
     - 0.887 to 0.982
     -
     - 0.383 to 0.419

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ECO against release 1.0 (frozen)
     - pins, pin order, outline and placement pass; 3,872 cells added, 641 removed as listed, 0
       moved
   * - Netlist patch
     - 1,136 cells, 675 pins reconnected, 641 cells removed; proved equal to the resynthesized 1.1
       RTL (equivalence proof: EQUIVALENT); sign-off's equiv 6 of 6 and rtl 7 of 7
   * - Static IR drop, workload
     - 1.99 mV (0.17%) on VDD, 1.19 mV (0.10%) on VSS
   * - Power, workload before the memory test, typical
     - 40.15 mW (macros 19.3, clock 7.0)
   * - Cells
     - 38,097 synthesized, 36,261 logic cells (memory test 1,058 of them)
   * - Bench
     - 64x8 caliper 537 cycles, refit 218 for 8 calipers, memory test 11,787 at the command port
   * - Coverage, mutants
     - 99.2% lines, 98.1% branches by the main bench, sram_bist fully reached by both benches;
       29 of 30 and 18 of 20 caught
   * - DRC, LVS
     - 0 markers on the main rules, LVS 10 of 10
   * - SRAM input hold (960 pins)
     - +0.279 ns slow, +0.105 ns fast
   * - Scan
     - 9 chains (clk 1,108 to 1,112, ring_clk 217), 1,212 shifts at 20 ns without a wrong bit
   * - Clock gating
     - 7,929 of 8,883 clk flops (89.3%)
   * - Sliced registers
     - 1,712 in 73 columns, on their sites and FIXED

Memory test
===========

The workload run of the main bench ends with a full test of every array after its 1.0 checks and
prints ``FIGURE mbist_cycles 11787`` (counted at the command port from the hold-off of cmd_ready to
its release). From the accepted start to done the test takes 11,782 cycles, 100.3 us at 117.5 MHz:
11,776 operations and 6 cycles of start, enable set-up and read latency.

The memory test's power comes from a second configuration, ``signoff/tusker_cge-eco1-mbist.toml``,
which reads the same workload run from its FIGURE mbist_start_ns to mbist_end_ns (100.3 us) on the
ECO layout (``signoff run signoff/tusker_cge-eco1-mbist.toml --only power,ir``, at f087ddb on the
same DEF):

.. code-block:: text

   PASS  power        4 of 4 items passed
         note: activity is counted from 473833 to 574140 ns of the run's 663844
   PASS  ir           2 of 2 items passed
   figures: power_mw=48.115 (macros 31.865, clock 6.225, sequential 7.088, combinational 2.936)
   VDD  worst drop 1.83 mV, 0.15%
   VSS  worst drop 1.26 mV, 0.11%

Every array is read or written in every cycle of the test, against four reads a cycle at most in
a run, so the macros draw 31.9 mW against 19.3 mW on the functional workload. The drop stays far
under the 2% a rail, with the SoC feed assumed in the integration notes.

Views
=====

``make eco-views`` wrote the 1.0 set of files and the spare cell table into
``build/eco1/layout/views``, listed in ``CONTENTS.txt`` under ``tusker_cge hand-off views, release
1.1, commit f50077f``, the clone's commit when they were built, with the same checks as release 1.0 (netlists against the DEF, sliced
registers, models against the block, the wrapper read-back). The comparison with release 1.0's
views:

.. code-block:: text

   lef: 274 pins and 332 pin shapes, 0 changed; die SIZE 2189.04 BY 1368.15 ;
   lef: antenna figures changed on 2 pins: tile_tdata[20], tile_tdata[56]
   liberty slow: 272 pins, 136 with a capacitance change of 0.1 fF or more
     capacitance tile_tdata[0]: 167.70 -> 204.50 fF
   liberty slow: 1326 tables, 940 whose largest value moved by 1 ps or more
     tile_tdata[20] from clk (setup_rising, fall_constraint): -0.7200 -> 0.2245 ns
   liberty fast: 272 pins, 134 with a capacitance change of 0.1 fF or more
   liberty fast: 1326 tables, 915 whose largest value moved by 1 ps or more
   PASS pins, pin order, die size and the timing models' pins and arcs are those of the earlier release

The views step's own checks ended as in release 1.0:

.. code-block:: text

   antenna: 252 pins written (171 inputs, 81 outputs), 20 unread inputs without a figure
   netlists: 49849 instances, 316976 fill cells left out, 99706 supply pins connected
   1712 registers in 73 columns, worst 0.000 um from its site, tolerance 0.001 um, all FIXED
   model matches block within 0.03 ns at slow, fast
   wrapper_model matches model within 0.01 ns at slow, fast
   wrapper_model matches block within 0.03 ns at slow, fast
   wrapper_flat matches block within 0.03 ns at slow, fast

The pins, their shapes, their order and the die are those of release 1.0. The timing models keep
every pin and arc. The tile inputs load more, because the ECO's routing runs beside their long
nets near the middle of the SRAM row, and their setup requirement at the pin grew by up to 0.95 ns
on tile_tdata[20] and tile_tdata[56], whose antenna figures changed too. Sign-off still meets the
tile budget with the budgets' driver.

CI (``make check``) on a clean clone of f50077f with an empty HOME: 8 passed, 0 failed, 10 min 14 s.

Not run
=======

* The kit's extra DRC rules are left out of both runs, as at release 1.0. They ran later on the
  same ECO DEF (sha256 96f0dc2f...) in a drc run of their own, 862 rules, 0 markers, 96 minutes
  (run record drc-extra-rules, "Release 1.1 layout"; ``make extra-drc-eco1``).
* The SRAMs are black boxes in DRC and LVS, and metal density was not checked.
* A_BIST_EN has no timing check in the SRAM's Liberty. The controller keeps an idle cycle on each
  side of its changes, which the bench asserts on every macro.
* The memory test bench runs on the RTL only: sign-off's gate-level runs take the main bench, whose
  workload run holds one full test, and not the second bench.
* No typical-corner view was built, the wrapper was timed in functional mode only, and no LVS tool
  read the supply netlist, as at release 1.0.
