==============================================================
ECO layout of release 1.2: STATUS clear and revision on spares
==============================================================

Release 1.2 went into the release 1.1 final database as a metal-only functional ECO (``make eco2``,
stages in ``flow/eco2``): 13 spare cells of 1.1 took the change, no cell was added, removed,
resized or moved, and only the touched nets were routed. The whole layout part took 3.5 minutes
on 4 threads (8 for routing), from the 1.1 final database that the frozen files rebuild.

.. image:: eco2-layout.png

.. image:: eco2-change.png

Cells of 1.1 in grey, SRAMs outlined, unused spares in green, the 13 spares in use in red and the
changed nets' wiring in blue; the second picture is the region of the change (the register bus
on the left, the refused-write flag on the right).

The change
==========

The 1.2 RTL was resynthesized with the frozen script (``make eco2-synth``): 36,249 logic cells
against 36,261 in 1.1, of which u_control has 873 against 860. The counts move in every unit by up
to 77 cells because the synthesis restructures from scratch, so they do not measure the change.
What does is the proof of the two netlists against each other (``make eco2-change``): it differs
at exactly four registers, u_control.refused_sticky, access_status_q[1], reg_rdata[25] and
reg_rdata[28], and proves every other register's next state and every output equal.

The mapping list ``eco/status-spares.csv`` gives, for each spare, its function, its input nets and
the loads moved to its output. The make step fails unless the list rewires exactly the four
registers of that proof (seen to fail on a copy of the list without its last row). The logic
reuses decodes of 1.1 (reg_addr[9:4] zero, reg_addr[2:1] zero, reg_addr[3] low, and the write
request while idle), so the STATUS decode takes all 10 address bits with three spares:

.. list-table::
   :header-rows: 1

   * - Register
     - 1.2 next state
     - Spares
   * - reg_rdata[25], [28]
     - 1.1 value OR (address 0x001 AND NOT access_table_q)
     - MUX2 with select and input 1 on the term, INV and OAI21
   * - access_status_q[1] (refused)
     - 1.1 value AND NOT (reg_write AND address 0x001)
     - INV and AOI21
   * - refused_sticky
     - 1.1 value AND NOT (write request while idle AND address 0x001 AND data bit 2)
     - NAND2, NOR2 and a MUX2 whose input 1 stays on its tie cell

The connected netlist, with the 507 unused spares taken off, was proved equal to the 1.2 netlist
register by register before any wire was laid (``make eco2-map-eq``, EQUIVALENT).

Routing
=======

The connect stage found 31 touched nets: 13 new, 10 of 1.1 that lost a pin (the four old next-state
nets and six tie nets) and lost their wire, and 8 that only gained pins and kept theirs. A first
route on the 1.1 database would have been free to move any neighbour ("sound wires already in the
design ... may be moved to make way"), as in release 1.1, where 897 nets of 1.0 were rerouted.
So the route stage writes a scratch DEF in which the wiring of every other net is special wiring
(49,569 nets), routes the touched nets there, and splices only their wiring back into the
connected DEF.

The first try stopped at the detailed router's pin access: the output of spare_1_3_mux2_1_0 was
shut in by another net's Metal2 wire over it. Nets with Metal1 or Metal2 wiring over a spare in
use are now left regular (5 nets), so the router may move them to reach the pin; one of them,
net2944, moved. The second try routed with 0 violations and 0 antenna violations. The reader
refuses a special rectangle whose two sides are both odd in database units, so such a patch is
written as two overlapping rectangles a unit narrower, which cover it exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells (COMPONENTS of the final DEF)
     - 366,825
     - the same, each with the same master, place, orientation and status
   * - Pins, supply wiring, blockages, rows, tracks
     - 
     - the same
   * - Nets of 1.1 with new wiring
     - 
     - 19 (18 touched and net2944)
   * - New nets
     - 
     - 13
   * - Wire of the changed and new nets
     - 1.13 mm
     - 3.48 mm (longest: eco2_refused_clear 501 um, eco2_status_hit 366 um)
   * - Signal wire, whole design
     - 3.5539 m
     - 3.5562 m

The GDS XOR against 1.1 (``flow/eco2/mask_layers.py``, KLayout's strmxor) differs on Metal2 (88
shapes), Via1 (34), Via2 (86), Metal3 (44), Via3 (16), Metal4 (13), Via4 (10) and Metal5 (6), and
on no other layer. The script was seen to fail on a copy of the 1.2 GDS with one 1 um Activ square
added at (2, 2) um: it listed 1/0 Activ.drawing as a base layer and exited 1.

Timing
======

Extracted as sign-off extracts (the LEF's via resistance, capacitance scaled by 1.12 at slow and
0.88 at fast), the worst slacks are those of 1.1: setup +0.377 ns (slow), hold +0.268 ns (slow)
and +0.039 ns (fast) in the report's own timing, and the SRAM clock stays 0.887 to 0.982 ns ahead
at A_CLK and A_BIST_CLK. The four rewired registers:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slow
     - Hold slow
     - Hold fast
   * - reg_rdata[25]
     - +2.118
     - +0.940
     - +0.365
   * - reg_rdata[28]
     - +2.847
     - +0.809
     - +0.317
   * - access_status_q[1]
     - +3.703
     - +1.191
     - +0.402
   * - refused_sticky
     - +2.996
     - +1.023
     - +0.365

No repair was needed, so no spare buffer or inverter pair went into timing. The slowest new net is
eco2_refused_clear, 501 um driven by a NOR2 with 100 fF, whose slew reaches 1.367 ns at slow
against the Liberty limit of 2.507 ns; a spare BUF2 in island spare_2_2 could drive it if a later
change needs the margin.

Sign-off on the layout
======================

``signoff run signoff/tusker_cge-eco2.toml --only`` with the layout groups (structure, placement,
antenna, grid, crossings, equiv, macros, parasitics, electrical, slack, corners, frozen, exceptions,
clocks, constrained, sdc, routing, rtl, lvs, drc) passed all 20 in 658 s before the bench patches
were in. frozen (4 of 4) measured cells_added, cells_removed, cells_moved and cells_resized 0 and
nets_rerouted 32, within the estimate of 40. The whole run is in the release record.
