==================================
Grade layout: 7.40 ns, release 2.0
==================================

The 135 MHz grade was laid out from the merged release 1.2 sources at 7.40 ns in release 1.2's
outline, pins and floorplan plan. Three placements decided the RTL change and the floorplan
additions, and three rounds of fixes to the flow brought the layout to a whole sign-off run in
which every check but the frozen table passed. The frozen table's start DEF was then fixed, and
the figures below are from that layout (flow at dd30e34, the scan shift check at 0f9ee02).

.. image:: grade-layout.png
   :alt: Final layout of the grade

Placement at 7.40 ns
====================

The placed figures are the slow corner with ideal clocks, the SRAM advance as a pin latency, scan
flops, clock gates, OCV and uncertainty in. All three used the same synthesis script and SDC.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Run
     - RTL
     - Flow
     - Setup WNS / TNS / endpoints
   * - first placement
     - merged 1.2 (41b4be9)
     - release 1.2's scripts at 7.40 ns
     - -0.755 / -43.8 / 205 (reset recovery); -0.338 on clk paths (fetch)
   * - before the fetch ahead
     - merged 1.2 (41b4be9)
     - the grade's floorplan (27cc5fd)
     - -1.087 / -112.5 / 564, all in the fit engine's fetch
   * - after the fetch ahead
     - 416b9f1
     - the grade's floorplan (27cc5fd)
     - -0.107 / -0.126 / 2, the multiplier's operand path

The first placement's worst paths ran from ``u_reset_clk.stage[1]`` through a chain of about 30
``rebuffer`` cells that timing-driven placement had left on the reset tree. The tree rebuild
skipped that net because some loads sat behind an odd number of inverters. The rebuild now gives
those loads their own tree behind one inverter, and fills each leaf buffer to 8 loads (it had
split by powers of two and left leaves half full), which took the tree from 5,306 buffers to
2,698.

The fetch was the worst register path in every placement: ``u_fit.u_core.instruction[38]`` to
``instruction[35]``, next-instruction logic ending in a small NOR4. With the fetch ahead (fit
engine description, section Execution) the instruction register loads from the program table
alone, and the worst placed path moved to ``instruction[44]`` into the multiplier's first stage
(``u_multiplier.sum1_q[22]``, -0.107 ns), well within the 5% of the period (-0.37 ns) that the
placement must reach. Refit rose from 218 to 224 cycles for 8 calipers, and the caliper stayed at
537 cycles. The RTL was frozen there.

Flow fixes
==========

* Port registers. The tile registers stood about 1 mm south of their pins in release 1.2. A script
  now fixes them in the eight rows under the north pins, the farthest 102.4 um from its pin
  (``tile_req_valid``, which takes ``tile_req_ready`` through a gate and stands between the two
  pins). The command and result registers stand against the east edge beside their pins. In the
  first full pass they were left to the placer, and the flat wrapper read the result outputs'
  hold 0.30 ns below the block's own figure, past the views check's bound.
* Memory test controller. Its 1,054 cells are fenced in 359.7 x 124.7 um, 6 um above the SRAM
  row at the middle of the channel mouths, and its pair registers stand in their channels.
* Spares. 40 islands of 13 cells and their 160 tie cells are fixed before global placement and
  stay off the scan chains.
* Transitions. The first whole sign-off run failed the design's 0.74 ns transition at four pins
  of the scan_en tree (0.89 ns), driven by a buf_2 port buffer and buf_4 trunks across the die.
  Tree trunks and the port buffers of tree roots are now buf_8.
* SRAM clock. Asked for a 1.2 ns advance, the tree gave 1.10 to 1.11 ns on one placement (it
  takes the SRAM pins from whole levels). The flow now asks 1.25 ns.
* Extraction. The flow's wire values take the technology LEF's via resistances (20 ohm a cut on
  Via1 to Via4), as sign-off does, so the routed repair sees sign-off's wire.

Final layout
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures
   * - Synthesis
     - 38,443 cells, 36,681 logic cells, 9,100 registers
   * - Floorplan
     - 53.78% of the core with spares, scan flops, fence and port registers (53 +- 1)
   * - Clock tree
     - 2,100 clk buffers, 14 levels; 1,566 buffers and 268 hold buffers in repair
   * - Global route
     - no overflow; setup +0.242 ns, hold +0.100 ns (both corners, estimated wires)
   * - Detailed route
     - 0 violations after 5 passes; flow report setup +0.427 ns, hold +0.326 / +0.088 ns
   * - Cell area after routing
     - 973,426 um2 of standard cells (sign-off figure), 58% of the core with the SRAMs

Sign-off of this layout
=======================

``signoff run signoff/tusker_cge-f135.toml --record`` on this layout gave 29 checks passed and
frozen in error (its start DEF had no cells, fixed in the next commit and then passing alone).

.. code-block:: text

   setup/func/slow_1p08V_125C   0.284 ns, u_tiles.g_side[2].stage_data[29] to u_sampler.mid_top[16]
   setup/func/typ_1p20V_25C     0.90569 ns, tile_tdata[81] to u_loader.beat_data[81]
   hold/func/fast_1p32V_m40C    0.091334 ns, u_fit.u_store.g_entry[4].x_q[4] to g_entry[15].y_q[7]/SCD
   output_setup/func/slow       0.72624 ns, u_loader.tile_req_y[5] to tile_req_y[5]
   slew/func/slow_1p08V_125C    0 pins over; worst u_tiles.u_mbist._1408_/A2 0.7357 ns (at most 0.74)
   port_skew/func/slow/clk      0.060006 ns (at most 0.5), 0 of 223 port registers over
   drop/VDD                     0.15667 % (at most 2), 1.88 mV
   drop/VSS                     0.10992 % (at most 2), 1.32 mV
   total                        45.45 mW on the run test=workload,case=workload.hex, typ_1p20V_25C
   drc                          ran 590 KLayout rules, 0 markers
   lvs                          compared 369872 instances, 49461 nets and 274 ports
   goals                        bench_caliper_cycles 537, refit_overhead_cycles 32, bench_mbist_cycles 11786

The project's own checks on the same layout:

.. code-block:: text

   SRAM clock (views' SPEF)  slow advance 1.263 to 1.278 ns, input hold WNS 0.577 ns over 960 pins
                             fast advance 0.516 to 0.527 ns, input hold WNS 0.216 ns
   scan shift                9 chains, 1,211 shifts at 20.0 ns, 0 wrong or unknown bits
   reset check               every output known for 500 clk cycles after both resets (RTL,
                             synthesized and final netlists)
   sliced registers          1,712 in 73 columns, on their sites and FIXED
   clock gating              7,929 of 8,883 clk flops behind a gate (89.3%)
   tile pin loads            133 inputs, largest 10.5 fF (tile_req_ready), bound 15 fF
   floorplan check           11 of 11

The worst bin accumulate path, ``u_sampler.smp_bin_onehot[30]`` to ``u_profile.g_bin[32].bin_q[17]``,
takes 6.19 ns from its clock pin at slow with the views' slow SPEF and meets the period with
+0.399 ns (a timer session of our own on the final DEF).

Release 1.2's model gave the tile inputs up to 204.6 fF, which the pin load check was seen to fail
on. The SRAM advance at sign-off's extraction sits 22 ps under the top of its 1.1 to 1.3 ns range,
against 58 to 72 ps in the flow's own extraction.

During the memory test (``make mbist-power``, ``signoff/tusker_cge-f135-mbist.toml``):

.. code-block:: text

   total     52.65 mW on the run test=workload,case=workload.hex, typ_1p20V_25C, from mbist_start_ns
   drop/VDD  0.117 % (at most 2), 1.4 mV
   drop/VSS  0.084833 % (at most 2), 1.02 mV

Placement figures of the final flow
===================================

The final flow's own placement reads -1.121 ns at slow with ideal clocks (14 endpoints), from the
read capture registers ``u_tiles.g_side[2].stage_data`` into the sampler's ``mid_bot`` registers,
the steering and horizontal interpolation. That is before any setup repair, which the flow runs
after the clock tree. The same path closes with +0.313 ns on the routed layout, where its data
takes 6.33 ns. The RTL freeze rests on the placement after the fetch ahead above (-0.107 ns), not
on this one.

Not run here
============

The kit's extra DRC rules are not in the whole run. They ran once on this layout with their own
configuration and found no marker (run record drc-extra-rules).
