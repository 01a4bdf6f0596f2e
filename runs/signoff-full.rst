=====================================
Complete sign-off of the frozen RTL
=====================================

We ran the whole sign-off, every group, both modes and the slow, typical and fast corners, on the
final layout of the frozen RTL (cc77b6d, CALIPERS = 16) built by the flow at 3a1dd7e, with the
configuration at 41d9178:

.. code-block:: text

   signoff run signoff/tusker_cge.toml --record --out build/signoff-full/run2

It took 12 minutes and ended with ``SIGNOFF PASS tusker_cge: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The project's own checks passed on the same layout
(``make floorplan-check sram-clock scan-sim reset-xcheck slices-check``).

.. image:: signoff-full.png
   :width: 480

First run
=========

The first whole run (same layout, configuration at a093032) failed one check:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 30 s
           fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input":
           cmd_data[10], cmd_data[11], cmd_data[12], cmd_data[13], cmd_data[14] and 15 more

Bits 27 to 8 of a command word are ignored by the interface specification, so synthesis keeps
nothing behind them. They are now listed under ``[[allow]]`` with that reason, and the second run
passed. Every other figure was the same in both runs.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func: slow, typical, fast
     - +0.483, +1.932, +2.209 ns
     - 0
   * - Hold slack, func: slow, typical, fast
     - +0.253, +0.163, +0.059 ns
     - 0
   * - Setup slack, shift: slow, typical, fast
     - +4.267, +5.960, +6.897 ns
     - 0
   * - Hold slack, shift: slow, typical, fast
     - +0.253, +0.163, +0.059 ns
     - 0
   * - Clock skew, latency at slow, clock-pin slew at typical
     - 131 ps, 1.71 ns, 77 ps
     - slew 150 ps
   * - Port registers from the mean clock arrival
     - 66 ps
     - 300 ps
   * - Static drop, VDD and VSS
     - 0.093% (1.12 mV), 0.126% (1.51 mV)
     - 2%
   * - Power on the workload run
     - 47.1 mW (macros 19.3, clock 8.5)
     -
   * - DRC markers (main rules), LVS faults, router violations
     - 0, 0, 0
     - 0
   * - Synthesized cells, logic cells
     - 39,569, 37,613
     - 93,000 (1.5 x 62,000)
   * - Die, core, utilization after routing
     - 2,189.04 x 1,368.15 um, 2,128.80 x 1,307.88 um, 57.4%
     -
   * - Lines, branches covered; mutants caught (all, control)
     - 99.5%, 98.2%; 96.7%, 95.0%
     - 90%, 90%; 85%, 70%
   * - caliper_cycles, refit overhead (refit_cycles - 24 x calipers)
     - 537, 26
     - 540, 250

Not covered
===========

* The kit's extra DRC rules were left out (``[decks] extra_rules = false``, as at a release of
  this size), because two of their parts ran past 30 minutes on one core each on an earlier
  layout. Only the main rules were run.
* The SRAMs are black boxes to DRC and LVS, as the kit's macros are.
* Power and IR drop rest on the typical corner, the workload run's activity and the feed points
  assumed in the integration notes (TopMetal1 under the SoC's TopMetal2 straps, 200 um apart for
  each net). Nothing is drawn on TopMetal2, so the kit's TM2.bR spacing rule has nothing to hold.
* The constraints set no slew limit on clock paths, so no clock-slew script is needed beyond the
  sign-off's own clock-pin slew.

Rebuild from a clean checkout
=============================

On a fresh clone of main at c8e1c33, ``make check`` (6 passed, 0 failed) and then ``make signoff``
rebuilt synthesis, placement, the clock tree, routing, the final layout and the views, and ran the
whole sign-off and the project's checks in 12.5 minutes. The sign-off ended in ``SIGNOFF PASS
tusker_cge: 30 passed``, with every recorded figure within 2% of runs/signoff.csv (record 20 of
20), and all five project checks passed.
