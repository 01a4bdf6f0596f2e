=========================================
Layout at CALIPERS = 16, through routing
=========================================

The design moved to CALIPERS = 16 (39,628 cells and 8,782 registers after synthesis). We ran
``make floorplan-files`` on the new netlist, which gave an outline of 2,189.04 x 1,368.15 um at
52.9% and gaps of 92.45 um between the SRAM pairs, and then ``make place floorplan-check cts grt
route final views``. The whole flow took 2 minutes on 6 threads. Sign-off was run with
``signoff run signoff/tusker_cge.toml --only slack,electrical,clocks``.

.. image:: route-calipers16.png
   :width: 480

Results
=======

Stage figures are read one corner a session: placement estimates after the tree, extracted wires
after routing. Sign-off figures are the worst of functional mode at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - After routing
     - Sign-off
   * - Slow setup WNS, TNS
     - +0.398 ns, 0
     - +0.745 ns, 0
     - +0.524 ns, 0
     - +0.827 ns, 0
   * - Slow hold WNS
     - +0.291 ns
     - +0.208 ns
     - +0.205 ns
     - +0.274 ns
   * - Fast setup WNS
     - +2.299 ns
     - +2.171 ns
     - +2.112 ns
     - +2.181 ns
   * - Fast hold WNS
     - +0.089 ns
     - +0.053 ns
     - +0.049 ns
     - +0.069 ns
   * - SRAM clock advance, slow
     -
     - 0.867 to 0.890 ns
     - 0.862 to 0.882 ns
     -
   * - SRAM clock advance, fast
     -
     - 0.355 to 0.379 ns
     - 0.351 to 0.375 ns
     -

Placement figures have ideal clocks, with -0.9 ns on the SRAM clock pins.

* Floorplan and scan check: 8 passed, 0 failed (utilization 52.92%, chains of 1,070 or 1,071
  flops and 217 on ring_clk).
* Clock tree of ``clk``: 8,573 sinks, 1,771 buffers, 4 to 12 levels, latency 0.79 to 1.71 ns at
  the slow corner. ``ring_clk``: 217 sinks, 34 buffers, skew 3 ps.
* Sign-off clocks check: passed, clock skew 115 ps, port registers at most 60 ps from the mean
  arrival in both modes, largest clock-pin slew 77 ps at the typical corner, mean latency
  1.78 ns at the slow corner.
* Hold buffers: 120 after the tree and 5 at global routing.
* Global routing: no overflow against the tracks, 5 gcell edges over the reserved capacity by
  5 tracks, each with free tracks. 48 antenna diodes.
* Detailed routing: 0 violations, 0 antenna violations, 7 s.
* Routed repair on extracted wires: setup +0.955 ns and hold +0.087 ns in the flow's session,
  nothing to repair.
* 49,719 cells without fill, 57% utilization of the core.
* Sign-off electrical checks: 19 of 19 passed.

SRAM clock after routing
------------------------

All figures are in ns, the hold slacks the worst of each group of inputs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Advance slow
     - Hold slow (address, data, control)
     - Advance fast
     - Hold fast (address, data, control)
   * - t0_b0
     - 0.867
     - 0.307, 0.258, 0.761
     - 0.357
     - 0.095, 0.081, 0.263
   * - t0_b1
     - 0.862
     - 0.338, 0.244, 0.777
     - 0.351
     - 0.096, 0.082, 0.260
   * - t0_b2
     - 0.880
     - 0.301, 0.205, 0.779
     - 0.374
     - 0.111, 0.083, 0.291
   * - t0_b3
     - 0.879
     - 0.344, 0.222, 0.812
     - 0.374
     - 0.131, 0.092, 0.306
   * - t1_b0
     - 0.868
     - 0.307, 0.270, 0.783
     - 0.358
     - 0.095, 0.086, 0.274
   * - t1_b1
     - 0.882
     - 0.343, 0.239, 0.826
     - 0.375
     - 0.129, 0.094, 0.312
   * - t1_b2
     - 0.880
     - 0.278, 0.222, 0.814
     - 0.374
     - 0.102, 0.089, 0.306
   * - t1_b3
     - 0.879
     - 0.284, 0.244, 0.766
     - 0.374
     - 0.107, 0.101, 0.287

Limiting paths
==============

At the slow corner after routing the worst register paths are the sampler's vertical
interpolation and rounding (``u_sampler.mid_top[0]`` to ``smp_value[15]``, +0.524 ns), the
second stage of the fit multiplier (``negative1_q`` to ``low2_q[23]``, +0.579 ns) and the
sequencer's line stepping (``u_sequencer.walk_slot`` to ``line_x[20]``, +0.673 ns). Sign-off
reads the fit engine's instruction fetch as the worst path (``u_fit.u_core.instruction[37]`` to
``instruction[45]``, +0.827 ns).

Open items
==========

* Shift mode fails setup on the scan_en paths, by -5.663 ns at the slow corner. The cause is the
  shift SDC (the 10 ns input delay on scan_en falls under the 8.51 ns crossing bound between clk
  and ring_clk), described in the record of the first routed netlist. No layout change can meet
  it.
* ``signoff run signoff/tusker_cge.toml --only routing,antenna,placement,macros,grid,drc``:
  routing (0 router markers, no opens or shorts), antenna, placement, macros and grid passed.
  Of the DRC decks, the front-end and back-end rules and four of the six extra-rule parts are
  clean. The wells rules report 520 NW.b1 markers (PWell under 1.8 um between NWells of different
  nets), every one on an NWell strip inside the four tile-1 SRAMs (R0) between y = 347.02 and
  492.92 um, and none in the mirrored tile-0 SRAMs. No cell and no supply via lies inside those
  SRAMs beyond the Metal4 to Metal5 vias, which are the same in both orientations. The cause is
  not found yet. Two extra-rule parts were still running when this was written.
* Not run on this layout: LVS, power, IR drop, the routed netlist's equivalence check and the rest
  of the sign-off set.
