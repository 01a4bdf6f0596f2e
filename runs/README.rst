Runs
====

Every run that decided something has a record in this folder. Figures are the worst of the slow
corner for setup and of both corners for hold, in ns. Placement figures use ideal clocks with the
SRAM clock advance as a pin latency; routed figures are the sign-off command's own extraction and
timing in functional mode. DRC counts are the router's checker unless the KLayout deck is named.

.. list-table::
   :header-rows: 1
   :widths: 20 9 8 10 10 8 9 12 14

   * - Run (record)
     - Commit
     - CALIPERS
     - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - DRC
     - Die (um), utilization
   * - place-first-netlist
     - 4f4bffc
     - 32
     - placed
     - -1.099 / -28.6
     - +0.093
     - 0.099 (placement)
     - not run
     - 2320.56 x 1450.35, 53.0%
   * - place-reset-chains
     - b47d724
     - 32
     - placed (trials)
     - -0.888 / -19.3
     - not read
     - not read
     - not run
     - 2320.56 x 1450.35
   * - route-first-netlist
     - ec33284
     - 32
     - routed
     - +0.708 / 0
     - +0.058
     - 0
     - 0
     - 2320.56 x 1450.35, 57% after routing
   * - route-calipers16
     - 9a66e55
     - 16
     - routed, GDS
     - +0.827 / 0
     - +0.069
     - 0
     - 0; KLayout deck 520 (NW.b1)
     - 2189.04 x 1368.15, 52.9% at the floorplan, 57% after routing
   * - project-scripts
     - 09a9105
     - 16
     - final layout
     - not timed
     - not timed
     -
     -
     - scan shift, reset check and slice sites pass
   * - drc-sram-edge
     - 005432f
     - 16
     - routed, GDS
     - +0.221 / 0 (flow's report)
     - +0.063
     - 0
     - 0; KLayout deck 0 (extra rules not run)
     - 2189.04 x 1368.15, 52.9% at the floorplan
   * - signoff-layout-groups
     - 3a1dd7e
     - 16
     - routed, GDS
     - +0.277 / 0 (flow's report)
     - +0.062
     - 0
     - 0
     - 2189.04 x 1368.15, 52.9% at the floorplan
   * - calipers-sweep
     - 49d7e24
     - 16, 32, 48
     - routed (study)
     - positive at both corners (flow's report)
     - positive
     - 0 at each
     - 0 at each
     - gaps 92.45, 110.59, 128.74 um
   * - signoff-full
     - 41d9178
     - 16
     - final, whole sign-off
     - +0.483 / 0
     - +0.059
     - 0
     - 0; KLayout main rules 0
     - 2189.04 x 1368.15, 57.4% after routing; SIGNOFF PASS
   * - lef-antenna
     - 0c4cdcc
     - 16
     - hand-off LEF
     - not timed
     - not timed
     -
     -
     - 252 pins with gate or diffusion areas, 20 unread inputs
   * - clock-gating
     - 3a1dd7e, 1de7350
     - 16
     - final, whole sign-off
     - +0.483 / 0, then +0.790 / 0
     - +0.059, then +0.045
     - 0
     - 0
     - 73.2%, then 90.1% of clk flops gated; 47.1, then 38.0 mW
   * - views-corners
     - 64faf50, 3c8b698
     - 16
     - hand-off views
     - model within 0.03 ns of the block, tile inputs and outputs aside
     - same
     -
     -
     - Liberty and SPEF at each RC corner, plain SDC per mode and corner
   * - signoff-final
     - 3ef03c6
     - 16
     - clean clone, make signoff
     - +0.790 / 0
     - +0.045
     - 0
     - 0; KLayout main rules 0
     - 2189.04 x 1368.15, 52.1% at the floorplan, 56.3% after routing; SIGNOFF PASS
   * - drc-extra-rules
     - 57282a7
     - 16
     - final GDS, drc alone
     - not timed
     - not timed
     -
     - KLayout main and extra rules (862) 0
     - same layout as signoff-final
   * - views-integration
     - 92a6c7f
     - 16
     - hand-off views in a wrapper
     - wrapper within 7 ps of the model's read-back
     - same
     -
     -
     - same layout as signoff-final; kit and views folder only
   * - release-1.0
     - 92a6c7f
     - 16
     - clean clone, make signoff and make release
     - +0.790 / 0
     - +0.045
     - 0
     - 0; KLayout main rules 0
     - same layout as signoff-final; SIGNOFF PASS twice, release bars in the second
   * - eco1-layout
     - f087ddb
     - 16
     - ECO on the 1.0 final database, whole sign-off
     - +0.439 / 0
     - +0.046
     - 0 at the end (about 700 tracks before rerouting)
     - 0; KLayout main rules 0
     - same outline; 3,872 cells added, 641 removed, none moved; 36,261 logic cells synthesized
   * - release-1.1
     - f50077f, 6fa0a95
     - 16
     - clean clone, make signoff, make signoff-eco1 and make release
     - +0.439 / 0
     - +0.046
     - 0
     - 0; KLayout main rules 0
     - same layout as eco1-layout; release 1.0 rebuilt byte for byte; SIGNOFF PASS on both configurations
   * - drc-extra-rules (release 1.1 layout)
     - d52df23
     - 16
     - ECO final GDS, drc alone
     - not timed
     - not timed
     -
     - KLayout main and extra rules (862) 0
     - same layout as eco1-layout and release-1.1
   * - eco2-layout
     - b9cf93d, 9cefd77
     - 16
     - metal-only ECO on the 1.1 final database, whole sign-off (tries 2 and 3)
     - +0.439 / 0
     - +0.046
     - 0 (touched nets alone)
     - 0; KLayout main rules 0
     - same outline and cells as 1.1; 13 spares used; try 2 moved an untouched net (32 rerouted), try 3 only the 30 touched ones; Metal2 to Metal5 and Via1 to Via4 changed
   * - release-1.2
     - 9cefd77
     - 16
     - clean clone, make signoff and make release
     - +0.439 / 0
     - +0.046
     - 0
     - 0; KLayout main rules 0
     - same layout as eco2-layout; releases 1.0 and 1.1 rebuilt byte for byte; SIGNOFF PASS on all three configurations
   * - drc-extra-rules (release 1.2 layout)
     - 5130d1a
     - 16
     - 1.2 final GDS, drc alone
     - not timed
     - not timed
     -
     - KLayout main and extra rules (862) 0
     - same layout as eco2-layout (try 3) and release-1.2
   * - grade-sources (release 2.0)
     - 41b4be9
     - 16
     - merged sources, proof against release 1.2's netlist
     - not timed
     - not timed
     -
     -
     - equivalent
   * - grade-layout, first placement at 7.40 ns
     - 41b4be9
     - 16
     - placed, release 1.2's scripts
     - -0.755 / -43.8
     - -0.547 (ideal clocks)
     - not read
     - not run
     - 2189.04 x 1368.15
   * - grade-layout, before the fetch ahead
     - 27cc5fd
     - 16
     - placed, the grade's floorplan
     - -1.087 / -112.5
     - -0.531 (ideal clocks)
     - not read
     - not run
     - 2189.04 x 1368.15, 53.74%
   * - grade-layout, after the fetch ahead
     - 416b9f1
     - 16
     - placed, routed
     - -0.107 / -0.126 placed; +0.214 routed (flow)
     - +0.082 (flow)
     - 0
     - 0 (router)
     - 2189.04 x 1368.15, 53.74%
   * - grade-layout, final
     - 0f9ee02
     - 16
     - routed, GDS, whole sign-off
     - +0.284 / 0
     - +0.091
     - 0
     - 0; KLayout main rules 0
     - 2189.04 x 1368.15, 53.78% at the floorplan, 58% after routing
   * - release-2.0
     - 2c75ab3
     - 16
     - clean clone, make signoff and make release
     - +0.284 / 0
     - +0.091
     - 0
     - 0; KLayout main rules 0
     - same layout as grade-layout (final); SIGNOFF PASS on tusker_cge-f135 and tusker_cge
   * - drc-extra-rules (release 2.0 layout)
     - 8d9783e
     - 16
     - 2.0 final GDS, drc alone
     - not timed
     - not timed
     -
     - KLayout main and extra rules (862) 0
     - same layout as grade-layout (final) and release-2.0
   * - power-baseline (release 2.0 layout, counted power)
     - 27a7fe9
     - 16
     - 2.0 final layout; one rebuilt with only the read enable changed
     - +1.394 / 0 at 8.51 ns
     - +0.091
     - 0
     - not run
     - same layout as release-2.0; the read-enable layout +0.265 / +0.071 (flow's reports)
   * - power-layout, placement
     - ed3861c
     - 16
     - placed (ideal clocks)
     - steering selects -0.384; worst into the sampler -0.495
     - not read
     - not read
     - not run
     - 2189.04 x 1368.15, 53.93% at the floorplan
   * - power-layout, final
     - ed3861c
     - 16
     - routed, GDS, power recovery
     - +0.179 / 0
     - +0.061
     - 0
     - 0; KLayout main rules 0
     - same; every check passed but record (figures moved), 30 passed in each configuration
   * - release-2.1
     - 384583b
     - 16
     - clean clone, make signoff and make release
     - +0.179 / 0
     - +0.061
     - 0
     - 0; KLayout main rules 0
     - same layout as power-layout (final); SIGNOFF PASS on tusker_cge-f135 and tusker_cge
   * - drc-extra-rules (release 2.1 layout)
     - 384583b
     - 16
     - 2.1 final GDS, drc alone
     - not timed
     - not timed
     -
     - KLayout main and extra rules (862) 0
     - same layout as power-layout (final) and release-2.1
   * - compact-trials A (row of facing pairs)
     - 5d26eb8
     - 16
     - global route
     - not judged
     - not judged
     - 3,940 tracks on 1,233 edges, 23 short
     -
     - 2,018.16 x 1,261.35, 63.55%
   * - compact-trials B (columns, 80 um channels)
     - 5d26eb8
     - 16
     - global route, detailed route
     - +0.164 / 0 (routed)
     - +0.086 (fast, routed)
     - 14 tracks on 14 edges, 0 short
     -
     - same
   * - compact-trials C (columns, gaps closed)
     - 5d26eb8
     - 16
     - global route, detailed route
     - +0.307 / 0 (routed)
     - +0.075 (fast, routed)
     - 108 tracks on 97 edges, 0 short
     - 440 NW.b1 (pin edges, first sign-off)
     - same
   * - compact-layout
     - 5bdfe1d
     - 16
     - routed, GDS, power recovery, sign-off
     - +0.177 / 0
     - +0.100
     - 66 tracks on 56 edges, 0 short
     - 0; KLayout main rules 0
     - 2,018.16 x 1,261.35, 64.00%; SIGNOFF PASS on tusker_cge-c135 and tusker_cge-c117
   * - release-3.0
     - e586a76
     - 16
     - clean clone, make signoff and make release, both outlines
     - +0.179 / 0 (full), +0.177 / 0 (compact)
     - +0.061 (full), +0.100 (compact)
     - 0 short in both
     - 0; KLayout main rules 0
     - same layouts as power-layout and compact-layout (final); SIGNOFF PASS on all four configurations
   * - readout-layout (full outline)
     - 107bb0f
     - 16
     - placed on a trial tree, routed, GDS, routed repair, power recovery, sign-off
     - +0.188 / 0
     - +0.070
     - 956 tracks on 393 edges, 0 short
     - 0; KLayout main and extra rules 0
     - 2,189.04 x 1,368.15, 53.97%; SIGNOFF PASS on tusker_cge-f135 and tusker_cge
   * - readout-layout (compact outline)
     - 107bb0f
     - 16
     - placed on a trial tree, routed, GDS, routed repair, power recovery, sign-off
     - +0.171 / 0
     - +0.082
     - 48 tracks on 41 edges, 0 short
     - 0; KLayout main and extra rules 0
     - 2,018.16 x 1,261.35, 64.05%; SIGNOFF PASS on tusker_cge-c135 and tusker_cge-c117
   * - release-4.0
     - 6cf0abe
     - 16
     - clean clone, make signoff and make release, both outlines
     - +0.188 / 0 (full), +0.171 / 0 (compact)
     - +0.070 (full), +0.082 (compact)
     - 0 short in both
     - 0; KLayout main rules 0
     - same layouts as readout-layout (final); SIGNOFF PASS on all four configurations
   * - fit-corrections (full outline)
     - a2d9648
     - 16
     - placed on a trial tree, routed, GDS, routed repair, power recovery, sign-off
     - +0.187 / 0
     - +0.090
     - 1,218 tracks on 626 edges, 0 short
     - 0; KLayout main rules 0; extra rules 0
     - 2,189.04 x 1,368.15, 53.86%; SIGNOFF PASS on tusker_cge-f135 and tusker_cge
   * - fit-corrections (compact outline)
     - a2d9648
     - 16
     - placed on a trial tree, routed, GDS, routed repair, power recovery, sign-off
     - +0.173 / 0
     - +0.053
     - 68 tracks on 55 edges, 0 short
     - 0; KLayout main rules 0; extra rules 0
     - 2,018.16 x 1,261.35, 63.91%; SIGNOFF PASS on tusker_cge-c135 and tusker_cge-c117
   * - release-4.1
     - 5016890
     - 16
     - clean clone, make signoff and make release, both outlines
     - +0.187 / 0 (full), +0.173 / 0 (compact)
     - +0.090 (full), +0.053 (compact)
     - 0 short in both
     - 0; KLayout main rules 0
     - same layouts as fit-corrections (final); SIGNOFF PASS on all four configurations
   * - tree-choice (full outline)
     - f06bdb6
     - 16
     - placed on a trial tree, routed, GDS, routed repair, power recovery, sign-off
     - +0.189 / 0
     - +0.093
     - 2,769 tracks on 1,194 edges, 0 short
     - 0; KLayout main rules 0
     - 2,189.04 x 1,368.15, 53.86%; SIGNOFF PASS on tusker_cge-f135 and tusker_cge
   * - tree-choice (compact outline)
     - f06bdb6
     - 16
     - placed on a trial tree, routed, GDS, routed repair, power recovery, sign-off
     - +0.171 / 0
     - +0.079
     - 70 tracks on 62 edges, 0 short
     - 0; KLayout main rules 0
     - 2,018.16 x 1,261.35, 63.91%; SIGNOFF PASS on tusker_cge-c135 and tusker_cge-c117
   * - release-4.2
     - 6a80add
     - 16
     - clean clone, make signoff; release runs in the working build
     - +0.189 / 0 (full), +0.171 / 0 (compact)
     - +0.093 (full), +0.079 (compact)
     - 0 short in both
     - 0; KLayout main rules 0
     - same layouts as tree-choice (final); SIGNOFF PASS on all four configurations and with the
       release bars; layout-targets fails on the compact's skew
   * - skew-trim (full outline)
     - 9a4f299
     - 16
     - power stage with the skew trim, GDS, sign-off
     - +0.189 / 0
     - +0.093
     - 2,769 tracks on 1,194 edges, 0 short
     - 0; KLayout main rules 0
     - 2,189.04 x 1,368.15, 53.86%; SIGNOFF PASS on tusker_cge-f135 and tusker_cge
   * - skew-trim (compact outline)
     - 9a4f299
     - 16
     - power stage with the skew trim, GDS, sign-off
     - +0.171 / 0
     - +0.075
     - 70 tracks on 62 edges, 0 short
     - 0; KLayout main rules 0
     - 2,018.16 x 1,261.35, 63.91%; SIGNOFF PASS on tusker_cge-c135 and tusker_cge-c117
   * - release-4.3
     - bd60b4a
     - 16
     - clean clone, make signoff; release runs in the working build
     - +0.189 / 0 (full), +0.171 / 0 (compact)
     - +0.093 (full), +0.075 (compact)
     - 0 short in both
     - 0; KLayout main rules 0, the kit's extra rules 0 on both
     - same layouts as skew-trim (final); SIGNOFF PASS on all four configurations and with the
       release bars; every project step passed

The first placement missed the placement goal (no worse than -0.43 ns) by 0.67 ns on the fit
engine's instruction fetch, where minimum-size drivers sat on long wires. The placement of the
CALIPERS = 16 netlist reads +0.398 ns at the slow corner (route-calipers16), so the goal is met
there, and no later run misses setup in functional mode.
