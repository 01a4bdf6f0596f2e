=============================================
NW.b1 at the array edge of the R0 SRAMs
=============================================

The KLayout deck reported 520 NW.b1 markers on the CALIPERS = 16 layout, all on 1.66 um strips of
PWell between the bit-line NWells of the four tile-1 SRAMs (R0), from y = 347.02 to 492.92 um.
The mirrored tile-0 SRAMs had none, and a bare SRAM in either orientation was clean.

Cause
=====

Sign-off checks the kit's SRAM as a black box. The layout that the decks read (``checked.gds``)
keeps only those SRAM metal and well shapes that lie within 3 um of another shape on the same
layer, so that spacing to the macro is still checked. The taps, contacts and Metal1 that tie the
SRAM's NWells to VDDARRAY! are not kept, so every kept NWell is a net of its own.

The array of an R0 SRAM lies along its north edge, which faces the logic band. The first row
above it starts 2.26 um from that edge, and it is flipped (FS), so its cells (mostly fill) have
their NWell at the bottom, within reach. Every bit-line NWell that reaches the edge was then kept,
and each neighbouring pair broke the different-net spacing of NW.b1. The tile-0 SRAMs have their
arrays against the south core edge, where there are no cells, and their pin edges face the
channels, where the kept periphery wells are far enough apart.

We reproduced it on a cut of ``checked.gds`` around t1_b3 and t0_b3 with the deck's ``nwell``
table: 130 markers on t1_b3 and none on t0_b3. The markers stayed when the cut lost every
standard cell, because the SRAM's kept wells were already in the cut without their ties. Removing
the Metal5 straps or their Via4 vias changed nothing, so the straps were not the cause. The XOR of
the cut against the kit's GDS showed that Activ, Cont, GatPoly and most of Metal1 to Metal3 of the
SRAM were missing from it.

These markers are not faults of the SRAM, whose wells are tied. The sign-off command's code
drops NWell markers that lie inside a black box, so it would likely not have counted them, but the
earlier sign-off run never finished its DRC group and this was not confirmed. We removed the
cause instead, so that the deck's own report is clean.

Fix
===

``flow/sram_edge.tcl`` (after the tap cell step) cuts the rows and places a hard blockage 4 um
deep over the north edge of each R0 SRAM, 4 um wider than the macro on each side. The first row
now starts 6.04 um above the array edge. ``scripts/check_floorplan.py`` fails when a placed cell
lies in that band. It was seen to fail on the placement before the fix (43 cells, the first at
(502.08, 495.18)) and to pass after it.

Results
=======

Both runs use the same synthesized netlist (ring node change cc77b6d), 6 threads, and the
router's own timing reports on the final database with its SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (no band)
     - After (band)
   * - Rows cut
     - 0
     - 12 segments
   * - Slow setup WNS, TNS
     - +0.500 ns, 0
     - +0.221 ns, 0
   * - Slow hold WNS
     - +0.262 ns
     - +0.168 ns
   * - Fast setup WNS
     - +2.153 ns
     - +2.165 ns
   * - Fast hold WNS
     - +0.057 ns
     - +0.063 ns
   * - SRAM clock advance, slow
     - 0.905 to 0.941 ns
     - 0.828 to 0.868 ns
   * - Router markers after detailed routing
     - 0
     - 0
   * - KLayout NW.b1 markers (wells table)
     - 520
     - 0

Sign-off
========

``signoff run`` with ``--only drc`` and ``[decks] extra_rules = false`` on the final layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 539 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The wells, front-end and back-end tables report no marker at all. We also ran the ``nwell`` table
on cuts of the checked layout around each of the four R0 SRAMs: no marker, where t1_b3 alone had
130 before.

Not run on this layout: the kit's extra rules. On the previous layout four of the six extra-rule
parts were clean and the other two had not finished after 30 minutes on one core each, so they
have never been seen to finish on this design.
