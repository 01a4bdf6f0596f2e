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
     - an INV and an OAI21 each, on the inverted decode
   * - access_status_q[1] (refused)
     - 1.1 value AND NOT (reg_write AND address 0x001)
     - INV and AOI21
   * - refused_sticky
     - 1.1 value AND NOT (write request while idle AND address 0x001 AND data bit 2)
     - NAND2, NOR2 and a MUX2 whose input 1 stays on its tie cell

The connected netlist, with the 507 unused spares taken off, was proved equal to the 1.2 netlist
register by register before any wire was laid (``make eco2-map-eq``, EQUIVALENT). The spares
are 4 INV, 3 NAND2, 2 NOR2, 2 OAI21, an AOI21 and a MUX2: 6 in island spare_1_3 beside the register
bus, 6 in spare_2_2 and the MUX2 in spare_3_3 beside the flag's register.

Routing
=======

The connect stage finds the touched nets: the new ones, those of 1.1 that lost a pin (the old
next-state nets and the tie nets of the spare inputs taken), which lose their wire, and those that
only gained pins, which keep theirs. A route on the 1.1 database would be free to move any
neighbour ("sound wires already in the design ... may be moved to make way"), as in release 1.1,
where 897 nets of 1.0 were rerouted. So the route stage writes a scratch DEF in which the wiring of
every other net is special wiring (49,572 nets), routes the touched nets there, and splices only
their wiring back into the connected DEF. The reader refuses a special rectangle whose two sides
are both odd in database units, so such a patch is written as two overlapping rectangles a unit
narrower, which cover it exactly. The report stage fails when the wiring of any net that is not
touched has changed.

Three layouts led to the final one:

.. list-table::
   :header-rows: 1

   * - Try
     - Mapping
     - Result
   * - 1
     - reg_rdata[25] on the MUX2 of spare_1_3 (input 1 and select on the term)
     - the detailed router found no access to that MUX2's output, shut in by another net's Metal2
       wire (DRT-0073)
   * - 2
     - the same, with the nets whose Metal1 or Metal2 wiring runs over a spare in use left regular
       (5 nets), so that the router may move them
     - routed clean and signed off (whole run SIGNOFF PASS, 32 nets rerouted), but net2944, which
       the change does not touch, was moved to reach the MUX2. A try with the MUX2 of spare_2_2
       moved a reset tree net instead
   * - 3 (final)
     - reg_rdata[25] on an INV and the OAI21 of spare_2_2, as bit 28 is; three nets over the spares
       left regular
     - routed clean, 0 violations and 0 antenna violations; the three nets kept their wiring, and
       only the touched nets changed

Try 2's layout ran through the report stage's new check, which failed on it ("nets of the start
changed beyond the touched ones: 1, net2944").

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
   * - Touched nets: new, of 1.1 routed anew, of 1.1 extended
     -
     - 13, 9, 8
   * - Nets of 1.1 with new wiring
     -
     - 17, all of them touched
   * - Wire of the changed and new nets
     - 0.85 mm
     - 3.95 mm (longest: eco2_refused_clear 501 um, access_table_q 375 um, eco2_status_hit_n
       371 um, eco2_status_hit 367 um)
   * - Signal wire, whole design
     - 3.5539 m
     - 3.5570 m

The GDS XOR against 1.1 (``flow/eco2/mask_layers.py``, KLayout's strmxor) differs on Metal2 (81
shapes), Via1 (28), Via2 (82), Metal3 (46), Via3 (19), Metal4 (15), Via4 (10) and Metal5 (6), and
on no other layer. The script was seen to fail on a copy of try 2's GDS with one 1 um Activ square
added at (2, 2) um: it listed 1/0 Activ.drawing as a base layer and exited 1.

Timing
======

Extracted as sign-off extracts (the LEF's via resistance, capacitance scaled by 1.12 at slow and
0.88 at fast), the worst slacks are those of 1.1: setup +0.377 ns (slow), hold +0.268 ns (slow)
and +0.039 ns (fast) in the report's own timing, and the SRAM clock stays 0.887 to 0.983 ns ahead
at A_CLK and A_BIST_CLK. The four rewired registers:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slow
     - Hold slow
     - Hold fast
   * - reg_rdata[25]
     - +1.871
     - +1.471
     - +0.513
   * - reg_rdata[28]
     - +2.835
     - +0.938
     - +0.376
   * - access_status_q[1]
     - +3.604
     - +1.243
     - +0.418
   * - refused_sticky
     - +3.069
     - +1.023
     - +0.365

No repair was needed, so no spare buffer or inverter pair went into timing. The slowest new net is
eco2_refused_clear, 501 um driven by a NOR2 with 100 fF, whose slew reaches 1.355 ns at slow
against the Liberty limit of 2.507 ns; a spare BUF2 in island spare_2_2 could drive it if a later
change needs the margin.

Sign-off on the layout
======================

The whole run of ``signoff run signoff/tusker_cge-eco2.toml --record`` on the final layout gave
SIGNOFF PASS (30 checks, 743 s), and its figures are in ``runs/signoff.csv``. frozen (4 of 4)
measured cells_added, cells_removed, cells_moved and cells_resized 0 and nets_rerouted 30, within
the estimate of 40 in the configuration. equiv (6 of 6) compared the layout with the
resynthesized 1.2 netlist. Setup slack is +0.439 ns at slow and hold +0.046 ns at fast, as in 1.1.
Try 2's layout had also passed a whole run (32 nets rerouted). The release record repeats the run
on a clean clone.
