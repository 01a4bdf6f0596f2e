=================
Integration notes
=================

Every release of Tusker-CGE is one flat hard macro of 2,189.04 x 1,368.15 um in IHP SG13G2, and
release 3.0 adds a compact outline of 2,018.16 x 1,261.35 um for the same netlist (`Changes from
release 2.1`_). Release 1.1 is release 1.0 with a memory test of the SRAMs added as an ECO, with the
same outline, pins and supply grid (`Changes from release 1.0`_). Release 1.2 changes two STATUS
bits' behaviour by a metal-only ECO on the spare cells of 1.1 (`Changes from release 1.1`_). Release
2.0 is the 135 MHz grade, release 1.2's function laid out again for a faster clock in the same
outline and pin places (`Changes from release 1.2`_). Release 4.0 adds a readout of the edge points
over the ring, with release 3.0's pins, outlines and port budgets (`Changes from release 3.0`_). The
eight SRAMs stand in a row along the south edge and the logic fills the band above them. The block
runs ``clk`` at 135.1 MHz (7.40 ns) in release 2.0 and at 117.5 MHz (8.51 ns) in releases 1.0 to
1.2, and ``ring_clk`` at 25 MHz (40 ns). These notes give what the SoC needs to place, feed, time
and check the block from its hand-off views alone.

Views
=====

``make views`` writes the hand-off views of the layout that main builds into ``build/layout/views``
(set ``VIEW_DIR`` to write them elsewhere), and nothing else. ``make views OUTLINE=compact`` writes
the compact outline's into ``build/compact/views``. From release 2.0 that is the grade's
layout, and the views include the spare cell table. The views of releases 1.0, 1.1 and 1.2 are
written at their release commits: ``make views`` for 1.0, ``make eco-views`` for 1.1 into
``build/eco1/layout/views`` (with the spare cell table and a comparison of the pins and timing
models with 1.0's), and ``make eco2-views`` for 1.2 into ``build/eco2/layout/views``, against
1.1's, with the spares in use marked in the table. ``CONTENTS.txt`` in each folder lists every file
with its corner and names the release and commit that built it. The step fails when a listed file
is missing or empty, or when the folder holds a file that is not listed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tusker_cge.lef``
     - Abstract with pins, an obstruction over the whole outline on Metal1 to TopMetal1, the
       TopMetal1 supply pins and the antenna figures of every signal pin
   * - ``tusker_cge.gds``, ``tusker_cge.def``
     - Final layout, SRAMs merged into the GDS
   * - ``tusker_cge.v``
     - Routed netlist with the antenna diodes, without fill cells
   * - ``tusker_cge_pwr.v``
     - The same netlist with VDD and VSS connected on every cell, for LVS at the SoC
   * - ``tusker_cge_slow.lib``, ``tusker_cge_typ.lib``, ``tusker_cge_fast.lib``
     - Timing models, each written in a session with that corner alone, from that corner's SPEF
   * - ``tusker_cge_slow.spef``, ``tusker_cge_typ.spef``, ``tusker_cge_fast.spef``
     - Parasitics at maximum RC (slow), nominal RC (typ) and minimum RC (fast)
   * - ``tusker_cge_func_slow.sdc``, ``tusker_cge_func_fast.sdc``, ``tusker_cge_shift_slow.sdc``,
       ``tusker_cge_shift_fast.sdc``
     - Hand-off constraints of each mode and corner, plain SDC with no sourced file and no inner
       names
   * - ``place_slices.tcl``, ``slices.tcl``
     - Slice placement script and its column table, as the floorplan step runs them
   * - ``tusker_cge_slice_sites.csv``
     - Site, orientation and placement status of each of the 1,712 sliced registers in the final
       layout
   * - ``tusker_cge_spare_cells.csv``
     - Each spare cell and tie cell with its cell and location (releases 1.1 and later)

Both netlists hold the 91 antenna diodes (sg13g2_antennanp), which the SPEFs name, and leave out
the fill cells (sg13g2_fill_1 and sg13g2_fill_2), which hold no devices. The views step holds both
netlists to the final DEF instance by instance and fails on a supply pin that is not on VDD or
VSS.

The three SPEFs come from one extraction of the final layout with the flow's rules for the kit
(``rcx_patterns.rules``). The capacitance is scaled by 1.12 for the slow corner and by 0.88 for
the fast one, and the resistance is kept, which is how sign-off times the two corners. The typical
SPEF is the extraction as it is. The
project's own ``constraints/func.sdc`` and ``constraints/shift.sdc`` are not handed off, because
they source the sign-off command's helper and name an inner register as their reference point.

From release 3.0 the views cover three corners, for both outlines. Sign-off times the slow and
fast corners, and the typical one is given for the SoC's own typical analysis.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal RC
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum RC

The timing models are written from the functional SDC with its set_driving_cell lines taken out,
because a driver from the slow library would otherwise be counted into every arc of both models.
They include the block's own clock tree latency and no source latency. Their delay arcs carry no
derate, so the SoC applies its own 5% to them. Path exceptions that name ``-through`` or ``-to``
points are not carried into the models, so the models can be tighter than the block on the paths
that those exceptions cover.

The views step reads each model back as the one cell of a small top and times it with the
hand-off SDCs. The step fails when a hand-off SDC gives a warning as it is read, when a port group
has no path, or when a group's worst slack differs from the block's own by more than the bound
given in ``flow/layout.mk``. On the final layout a model reads every input group within 37 ps of
the block and at most 7 ps higher. It reads every output group up to 81 ps lower, because a model
has no reference register and can't take the clock reconvergence credit that the block's own
timing takes (run record views-corners). Both differences are on the safe side for the SoC.

Reading the views in a wrapper
------------------------------

The views step then reads the views as an SoC would, from the kit and the views folder alone.
``flow/views/wrapper.py`` writes a wrapper that instantiates the block with a kit register
(sg13g2_dfrbp_1) at every data and reset port and an sg13g2_buf_2 in front of every input, and
brings out only the clocks, test_mode and scan_en. Each register carries its port's budget from
the functional hand-off SDC: a launching register's clock-to-output is annotated by SDF with the
input delay less the driver's delay at no load, which the budget already holds, and a capturing
register's setup and hold checks with the output delay. ``flow/views/integrate.tcl`` then times
the wrapper in one session a corner, in two ways:

* model, with the kit's cell LEF and Liberty, the block's LEF and the corner's timing model;
* flat, with the kit's cell and SRAM views, the block's netlist and the corner's SPEF.

The step fails on any warning in a model session, or when a port group's worst slack differs
from the model's own read-back by more than 10 ps, or from the block's own timing by more than
the bounds above. A flat session may warn only that the wrapper's nets have no parasitics and
that the SPEF's port nodes meet the wrapper's drivers without a resistor. The flat wrapper reads
up to the reference register's late less early arrival below the block on every group, because
its budgets count from a fixed arrival and so take no clock reconvergence credit.

On the final layout the wrapper loaded with no unresolved cell, pin or constraint, and its port
slack through the models came within 7 ps of the models' own read-back at both corners (run record
views-integration). The shift mode is not timed in the wrapper, because its SDC times scan_en
against both clocks, which one register can't launch.

Pins
====

Every signal pin is one rectangle on the block's edge, on Metal2 along the north edge and on
Metal3 along the east and west edges. The south edge, behind the SRAMs, has no pins. The figures
below are read from the LEF that ``make views`` writes on the final layout. Coordinates are pin
centres in um, in the block's own frame with its lower-left corner at (0, 0). A pin shape is
0.2 um wide along the edge and reaches 1.0 um in from it, so the centres of the north pins lie at
y = 1,367.65 um, those of the east pins at x = 2,188.54 um and those of the west pins at
x = 0.50 um.

Each interface is spread evenly over its span, and every pin is snapped to the nearest routing
track, 0.48 um apart on Metal2 and 0.42 um on Metal3. Where a table gives two pitches, the snapping
mixes them along the span. Bus bits lie in index order with bit 0 first, so the index rises
eastward on the north edge and northward on the east and west edges.

North edge
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports, west to east
     - Layer
     - Centres, x (um)
     - Pitch (um)
     - Pin shape, x by y (um)
   * - Tile stream (133 pins)
     - tile_tdata[0] to [127], tile_tuser[0] and [1], tile_tvalid, tile_tlast, tile_tready
     - Metal2
     - 674.40 to 1,054.56
     - 2.88
     - 0.2 x 1.0
   * - Clock
     - clk
     - Metal2
     - 1,094.40
     -
     - 0.2 x 1.0
   * - Reset
     - rst_n
     - Metal2
     - 1,114.56
     -
     - 0.2 x 1.0
   * - Tile request (28 pins)
     - tile_req_valid, tile_req_tag[0] and [1], tile_req_x[0] to [11], tile_req_y[0] to [11],
       tile_req_ready
     - Metal2
     - 1,154.40 to 1,294.56
     - 4.80 or 5.28
     - 0.2 x 1.0

East edge
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports, south to north
     - Layer
     - Centres, y (um)
     - Pitch (um)
     - Pin shape, x by y (um)
   * - Command (34 pins)
     - cmd_valid, cmd_data[0] to [31], cmd_ready
     - Metal3
     - 766.08 to 903.00
     - 3.78 or 4.20
     - 1.0 x 0.2
   * - Result (35 pins)
     - result_valid, result_data[0] to [31], result_last, result_ready
     - Metal3
     - 957.60 to 1,094.52
     - 3.78 or 4.20
     - 1.0 x 0.2

West edge
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports, south to north
     - Layer
     - Centres, y (um)
     - Pitch (um)
     - Pin shape, x by y (um)
   * - Test mode and scan enable
     - test_mode, scan_en
     - Metal3
     - 684.18 to 691.32
     - 7.14
     - 1.0 x 0.2
   * - Scan inputs
     - scan_in[0] to [8]
     - Metal3
     - 698.46 to 756.00
     - 7.14 or 7.56
     - 1.0 x 0.2
   * - Scan outputs
     - scan_out[0] to [8]
     - Metal3
     - 763.14 to 821.10
     - 7.14 or 7.56
     - 1.0 x 0.2
   * - Ring input
     - ring_in_valid, ring_in_data[0] to [7]
     - Metal3
     - 903.00 to 960.54
     - 7.14 or 7.56
     - 1.0 x 0.2
   * - Ring clock
     - ring_clk
     - Metal3
     - 967.68
     -
     - 1.0 x 0.2
   * - Ring reset
     - ring_rst_n
     - Metal3
     - 974.82
     -
     - 1.0 x 0.2
   * - Ring output
     - ring_out_valid, ring_out_data[0] to [7]
     - Metal3
     - 982.38 to 1,039.92
     - 7.14 or 7.56
     - 1.0 x 0.2

Supply
======

The block has two supplies, VDD (1.2 V nominal) and VSS. Its supply pins are the TopMetal1 ring
on the west and east sides and the TopMetal1 straps that run north to south across the whole
core. The ring's rails are 5 um wide and 2 um apart, and the inner one lies 4.5 um outside the
core.

.. list-table::
   :header-rows: 1

   * - Pin shapes
     - Layer
     - Geometry (um)
   * - Straps, VDD
     - TopMetal1
     - 2.2 wide, centred at x = 81.64 + 75.6i (i = 0 to 27), from y = 13.74 to 1,354.62
   * - Straps, VSS
     - TopMetal1
     - 2.2 wide, centred at x = 43.84 + 75.6i (i = 0 to 27), from y = 13.74 to 1,354.62
   * - Ring, VDD (outer rail)
     - TopMetal1
     - x = 13.74 to 18.74 and 2,170.54 to 2,175.54, from y = 13.74 to 1,354.62
   * - Ring, VSS (inner rail)
     - TopMetal1
     - x = 20.74 to 25.74 and 2,163.54 to 2,168.54, from y = 20.74 to 1,347.62
   * - Ring, north and south sides
     - Metal5
     - 5 wide (not pins, joined to the TopMetal1 ring)

VDD and VSS straps alternate every 37.8 um. The SRAMs' VDD!, VDDARRAY! and VSS! pins are joined to
VDD and VSS inside the block. The block draws nothing on TopMetal2, which is left to the SoC.

Feed from the SoC
-----------------

We assume that the SoC runs its TopMetal2 VDD and VSS straps east to west over the block and drops
onto every TopMetal1 strap that each crosses, with a full TopVia2 array at each crossing. Under
that assumption:

* the SoC's straps of each net must be at most 200 um apart (north to south), so that every
  TopMetal1 strap is fed at least every 200 um;
* where either of two TopMetal2 lines is wider than 5 um and they run side by side for more than
  50 um, they must be at least 5 um apart (the kit's rule TM2.bR), which the SoC checks on its own
  level.

The specification's limit of 2% static drop a rail is shared between the SoC's grid and the
block's. Inside the block the drop from a TopMetal1 crossing to a cell is small: a TopMetal1
strap (0.021 ohm a square, 2.2 um wide) fed every 200 um and loaded by a 75.6 um wide column drops
well under 1 mV at 50 mW for the whole block, and a Metal1 rail between two straps drops under
0.1 mV.

Static drop
-----------

Sign-off analyzes the block's own drop with ideal supplies at the crossings of that assumed SoC
grid. The SoC straps are taken 200 um apart for each net, VDD at y = 84 + 200k um (k = 0 to 6)
and VSS at y = 184 + 200k um (k = 0 to 5), offset so that the two nets alternate every 100 um.
Each crossing with a TopMetal1 strap of the same net is a feed point, 196 on VDD and 168 on VSS.
The points are listed in ``signoff/feed-full.toml``, which ``scripts/feed_points.py`` writes from
the final DEF's straps, and ``make feed-points`` fails when that list no longer matches the layout.
The SoC may place its straps differently as long as each net is fed at least every 200 um.

With these feeds the final layout drops at most 0.99 mV on VDD (0.08% of 1.2 V) and 0.92 mV on
VSS (0.08%), at 38.0 mW from the sign-off workload at the typical corner (run record
signoff-final). The block therefore leaves about 1.9% of the 2% limit to the SoC's grid.

.. list-table::
   :header-rows: 1

   * - Area
     - Worst VDD drop
     - Worst VSS drop
   * - SRAM supply pins
     - 0.46 mV
     - 0.47 mV
   * - Cells beside and between the SRAMs (y below 493 um)
     - 0.99 mV
     - 0.92 mV
   * - Logic band
     - 0.81 mV
     - 0.79 mV

The worst points are cells in the gaps between the SRAM pairs, at x = 619 and 1135 um and
y = 420 to 476 um. Among the SRAMs, t0_b0 has the largest drop at its pins (VSS).

Resets
======

* The frame-store DMA channel and the command and result peer must share ``rst_n`` with the block.
  An ``rst_n`` of the block alone would leave the DMA owing beats of a tile, which the next run
  would take as its own. The tile request tags and the loader's stale-tag check are a second
  line of defence, not a replacement for the shared reset.
* The ring master and every ring node must share ``ring_rst_n``. After ``ring_rst_n`` is released
  the master must send nothing for 8 ring_clk cycles, so that every node has left reset and seen
  an idle cycle before the first frame.
* Each reset must stay asserted for at least 4 ring_clk cycles (160 ns). Both reset inputs
  assert asynchronously and are released inside the block through its own synchronizers.
* While its domain is in reset the block accepts nothing: tile_tready, tile_req_valid,
  cmd_ready, result_valid and ring_out_valid are low. They stay low after the release until the
  domain's synchronizer lets go, 2 cycles of its clock later. tile_tready and cmd_ready are first
  high in the cycle after the clk domain's synchronizer lets go, that is after the third rising
  clk edge after rst_n rises.

Port timing
===========

Every data input is registered at the edge with no logic in front of its flop, and every valid or
ready output comes straight from a flop. The budgets below are the input and output delays outside
the block, counted from the mean clock arrival at the block's registers. They are the same in ns in
every release, because the SoC's side of a port does not shrink with the clock. In shift mode both
clocks run at 20 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Functional mode
     - Shift mode
   * - Tile stream and tile request
     - North
     - clk
     - 5.53 ns
     - 5.53 ns
   * - Command and result
     - East
     - clk
     - 3.83 ns
     - 3.83 ns
   * - Ring
     - West
     - ring_clk
     - 20 ns (50% of 40 ns)
     - 10 ns
   * - scan_in[7:0], scan_out[7:0]
     - West
     - clk
     - 4.255 ns (half of 8.51 ns)
     - 10 ns
   * - scan_in[8], scan_out[8]
     - West
     - ring_clk
     - 20 ns (50%)
     - 10 ns
   * - scan_en
     - West
     - clk and ring_clk
     - held at 0
     - 10 ns against each clock
   * - test_mode
     - West
     -
     - held at 0
     - held at 1

The budgets were characterized with an sg13g2_buf_2 driving every input, the clocks and resets
included, and a 25 fF load on every output. The SoC must route the tile stream from the DMA's FIFO
to the north pins within the 5.53 ns that the budget leaves it. At 7.40 ns the block takes the rest
of the cycle less the 255 ps setup uncertainty, 1.615 ns on the tile ports and 3.315 ns on the
command and result ports, from pin to flop and from flop to pin. The clk chains' scan ports keep
4.255 ns in functional mode in both grades, so that one SDC serves both.

The hand-off SDCs count every port delay from the clock port, so each budget is moved by the clock
arrival inside the block. That arrival is taken at the register nearest the mean arrival, late or
early as the block's own timing with its 5% derates reads it. Each delay carries a comment that
names both numbers.

.. list-table::
   :header-rows: 1

   * - Delay
     - Value in the hand-off SDC
   * - Input, -max
     - budget plus the late arrival
   * - Input, -min
     - 0 plus the early arrival
   * - Output, -max
     - budget minus the early arrival
   * - Output, -min
     - 0 minus the late arrival

The arrivals on the final layout are listed below (ns, from ``make views`` on that layout, as the
hand-off SDCs' comments give them). They are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: early, mean, late
     - Fast: early, mean, late
   * - clk
     - 1.653, 1.740, 1.828
     - 0.734, 0.773, 0.812
   * - ring_clk
     - 0.505, 0.532, 0.558
     - 0.215, 0.227, 0.238

Both resets are bounded by one clk period (7.40 ns in release 2.0, 8.51 ns before) from rst_n and
ring_rst_n with the clock latency ignored, in both modes, and their removal is not checked at the
pins. The models fold the clock latency of the reset synchronizers into their recovery arcs, so the
reset slack that the SoC sees through a model is higher than the block's by about that latency. On
the final layout the difference is 1.27 ns at slow and 0.54 ns at fast (run record views-corners),
and the SoC must keep that much of the reported reset slack in hand.

Scan
====

The block has full scan with 9 chains, stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Block
   * - Functional
     - 0
     - 0
     - Clock gates follow their enables, the reset synchronizers act and the SRAMs are free
   * - Shift
     - 1
     - 1
     - Both clocks at 20 ns from their ports, the clock gates held open, the reset synchronizers
       bypassed and the SRAM enables held off
   * - Capture
     - 1
     - 0
     - The flops and the SRAMs work as in functional mode, with the reset synchronizers bypassed

In functional operation the SoC must hold test_mode and scan_en low, because the block is timed
only with both at 0. In shift mode the tester must hold rst_n and ring_rst_n still while the clocks
run, because with the synchronizers bypassed the resets reach every flop straight from their pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Length
   * - 0 to 7
     - clk
     - scan_in[0..7] to scan_out[0..7]
     - 1,070 or 1,071 flops each
   * - 8
     - ring_clk
     - scan_in[8] to scan_out[8]
     - 217 flops

Every chain is captured and shifted on the rising edge of its clock. No chain mixes the two
clocks, so the tester can shift clk and ring_clk without a fixed phase between them. A load takes
1,071 shift cycles. ``make scan-sim`` shifted every chain of the final netlist at 20 ns, 1,171
shifts without a wrong bit (run record signoff-final).

In release 1.1 the memory test's 318 flops joined the nearest clk chains, which hold 1,108 to
1,112 flops each, so a load takes 1,112 shift cycles. ``make eco-scan-sim`` shifted every chain of
the 1.1 netlist, 1,212 shifts without a wrong bit. The 80 spare flops are on no chain.

The chains exist only in the netlist. The RTL ties scan_out low and leaves scan_in unread, so an
SoC simulation on the RTL sees no chain.

Memory test
===========

Release 1.0 has no test access to the eight SRAM arrays: their BIST ports are tied off inside the
block and scan stops at the registers around them. Release 1.1 adds a memory built-in self-test
that the SoC starts over the ring (specification, "Memory test", and interface specification,
"Memory test registers"). It runs March C- with a solid and a checkerboard background and then a
masked-write pass, on all eight arrays at once, at the functional clock.

A test from the ring master:

#. Write MBIST_CONTROL (0x020) with 0x0000FF0F: all passes, all arrays, start. The response has
   status 0 when the test started. Status 1 means the engine was busy, a tile was loading or a
   command was taken in the same cycle: nothing changed, and the write can be sent again later.
#. Read MBIST_STATUS (0x021) until done (bit 1) is set. A full test takes 11,782 clk cycles,
   100.3 us at 117.5 MHz. A ring access takes about 1.5 us, so a first read after
   110 us normally finds the test done.
#. With fail (bit 2) clear the arrays passed. Otherwise bits 15 to 8 name the failing arrays, and
   MBIST_FAIL_WHERE (0x022) and MBIST_FAIL_BITS (0x023) give the first failing read: array,
   element, background, address and the failing bits.

While a test runs, cmd_ready is low and a command waits at the port, no tile is requested, and the
ring can read and write every other register and caliper entry. ``rst_n`` aborts a test, and
``ring_rst_n`` alone does not. After a test the arrays hold test data, which no run reads, so the
next RUN needs no preparation.

The test compares the 24 bits of each word that the engine reads, the two 12-bit pixels. The top
four bits of each 16-bit lane are written with the test patterns but not read, since the design
never reads them. The arrays have no redundancy, so a production test rejects any failure. A
failure reported in the field means that results from tiles in that array can't be trusted.

Power in the test. All selected arrays are read or written in every cycle, which a run never does.
At the typical corner the block draws 48.1 mW during a full test, against 40.1 mW on
the functional workload, and the static drop at that activity is 1.83 mV (0.15%) on VDD and
1.26 mV (0.11%) on VSS with the feed of "Feed from the SoC", inside the 2% a rail (run record
release-1.1).

Scan does not reach the arrays. In shift mode the SRAM enables, the functional and the BIST ones,
are held off, and the chains hold only the registers around each SRAM. In a capture cycle
(test_mode = 1, scan_en = 0) the SRAMs work as in functional mode.

Spare cells
===========

Release 1.1 places 520 spare cells for later metal-only changes, in 40 islands on
a regular grid over the logic band: inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, buffers and
resettable scan flops. Their inputs are tied off and they are FIXED. Their outputs drive nothing.
``tusker_cge_spare_cells.csv`` in the views lists each one with its cell and location. A
metal-only change reconnects spare inputs from their tie cells to the nets it needs and takes the
output to its load, with no change below Metal1. A spare scan flop is on no chain and its clock
input is tied, so a change that uses one must also give it a clock.

Changes from release 1.0
========================

* Pins, pin order, pin shapes, the outline and the supply pins are those of release 1.0 (the
  LEF comparison in run record release-1.1).
* The timing models keep every pin and arc. The routing that the ECO added near the middle of the
  SRAM row runs beside the tile input nets, so their pins load the SoC's driver more (up to
  205 fF at slow, 162 fF at fast, against 187 and 148 fF in 1.0), and their setup requirement at
  the pin grew, by up to 0.95 ns on tile_tdata[20] and tile_tdata[56] at slow. Sign-off still
  meets the 5.53 ns tile budget with the budgets' driver. The antenna figures of those two pins
  changed in the LEF.
* The memory test registers at 0x020 to 0x023 answer with status 0 where release 1.0 refused
  them as unmapped (status 2).
* cmd_ready also stays low while a memory test runs, and while a start waits on the ring node's
  register bus.
* Scan chains: the 318 new flops joined the nearest clk chains, which now hold 1,108 to 1,112
  flops each. A load takes 1,112 shift cycles. The ring_clk chain is unchanged at 217.
* Power on the functional workload: 40.1 mW at the typical corner (release 1.0: 38.0 mW). The
  static drop on the workload grew to 1.99 mV (0.17%) on VDD and 1.19 mV (0.10%) on VSS, at the
  middle of the SRAM row, where most of the new cells stand.

Changes from release 1.1
========================

Release 1.2 is a metal-only change: every cell of 1.1, the spares, ties and fill included, has the
same master, place and orientation, and only wires and vias from Metal1 to Metal5 differ (run
record release-1.2).

* STATUS is writable (interface specification, Register map). Software clears the refused-write
  flag by writing STATUS with bit 2 set while no command is being processed. The write ends with
  status 0 and changes no other bit. A write that ends with status 1 found a command running,
  and the flag is then set, so software repeats the write once the result's last word has been
  taken. Writes with bit 2 at 0 change nothing.
* STATUS[31:24] holds the revision: 0x12 in release 1.2. It reads 0 in 1.0 and 1.1, which
  software tells apart by reading 0x020 (status 0 in 1.1, status 2 in 1.0). ID is unchanged.
* Mask layers: the XOR of the 1.1 and 1.2 GDS files differs on Metal2, Metal3, Metal4 and Metal5
  and on Via1 to Via4 only. Activ, poly, contacts, the implants, Metal1 and the top metals are
  unchanged, so the 1.1 masks of those layers are reused.
* Spares: 13 of the 520 are in use, in the islands at column 1 row 3, column 2 row 2 and column 3
  row 3 (the table below). 507 are left: 76 inverters, 77 NAND2, 78 NOR2, 39 AOI21, 38 OAI21, 39
  MUX2, 40 XOR2, 40 buffers and 80 scan flops.
* Pins, pin order, pin shapes, the outline and the supply pins are those of 1.1, and the timing
  models keep every pin and arc. Pin capacitances moved by 0.3 fF at most and the scan_in[4]
  constraints by up to 3.6 ps, from the rerouted nets' coupling (``views-compare.txt``).

.. list-table:: Spare cells in use in release 1.2
   :header-rows: 1

   * - Island
     - Cells
     - Function
   * - spare_1_3 (389 to 402 um, 1,055 um), beside the register bus
     - 2 INV, 2 NAND2, NOR2, OAI21
     - Decode of address 0x001 from the existing decodes of bits 9 to 4 and 3 to 1, and the
       revision bit 28 ORed into the read data
   * - spare_2_2 (636 to 648 um, 949 um)
     - 2 INV, AOI21, OAI21, NAND2, NOR2
     - The revision bit 25, a STATUS write no longer refused, and the clear term for a write to
       STATUS while idle with bit 2 set
   * - spare_3_3 (997 um, 1,092 um), beside the flag's register
     - MUX2
     - The refused-write flag's next state, cleared by that term

Changes from release 1.2
========================

Release 2.0 is the 135 MHz grade for the SoC's faster product. It runs ``clk`` at 135.1 MHz
(7.40 ns) at the slow corner (1.08 V, 125 C, 5% OCV), with the same uncertainty as before. It is a
new layout of release 1.2's function, built from RTL, with release 1.2's outline, pins, pin order
and pin shapes, so the SoC places it where release 1.2 stood. The grade's sign-off holds the pins,
their order and the outline to a DEF of release 1.2's die and pins. The same macro is also signed
off against the 117.5 MHz limits, with the testbench at 8.51 ns, so one macro serves both products.
``ring_clk`` stays at 25 MHz.

For software nothing changes:

* The registers, commands, results and ring frames are release 1.2's (interface specification).
  ID reads 0x7C6E0000 + CALIPERS, STATUS[31:24] reads 0x12 and STATUS[2] is write-1-to-clear, as
  in release 1.2. The revision names the register interface, which the grade leaves as it is, so a
  program sees release 2.0 as release 1.2.
* The memory test is started and read as in release 1.1 (`Memory test`_). In the grade's testbench
  it holds the command port for 11,786 cycles, within the 11,800 of the grade's limits, which is
  about 87 us at 7.40 ns.

For the SoC:

* Port budgets. The budgets are unchanged in ns (`Port timing`_). At 7.40 ns the block takes
  1.615 ns on the tile ports and 3.315 ns on the command and result ports. The crossings and the
  reset inputs are bounded by 7.40 ns.
* Pin loads. Every tile pin now meets its register within about 100 um of the pin, where releases
  1.0 to 1.2 ran about 1 mm of wire to the loader's registers beside the SRAM channels (up to
  205 fF at slow in release 1.1). The grade's slow timing model gives each tile pin's capacitance,
  at most 10.5 fF (tile_req_ready), and the project's pin load check holds them to 15 fF.
* Power and drop. At the typical corner the block takes 45.45 mW on the workload at 7.40 ns and
  52.65 mW while the memory test runs all eight arrays, against 40.1 and 48.1 mW at 8.51 ns in
  release 1.2. The static drop is 0.157% on VDD and 0.110% on VSS on the workload, and 0.117% and
  0.085% during the memory test (run record grade-layout). The feed assumed in `Feed from the SoC`_
  is unchanged.
* Spares. The 40 islands of `Spare cells`_ are placed again, by plan, before global placement, and
  all 520 spares are free, because the STATUS change of release 1.2 is in the grade's RTL. The
  views list them in ``tusker_cge_spare_cells.csv``.
* Scan. The chains are stitched again for the new placement: 8 chains on ``clk`` and one on
  ``ring_clk``, as before, with the spare flops on none.

Two open items of release 1.0 are taken up by the grade. The flow's extraction takes the
technology LEF's via resistances, as sign-off does, and the tile input pins no longer carry 1 mm of
wire. Figures elsewhere in these notes that were read from a layout, such as the clock arrivals,
the antenna figures and the static drop, belong to the release that they name, or to release 1.0
where they name none.

Changes from release 2.0
========================

Release 2.1 is release 2.0 with less power. Its registers, commands, results, ring frames, cycle
counts, outline, pins, pin order and pin shapes are release 2.0's, and STATUS[31:24] still reads
0x12, so neither software nor the SoC floorplan sees a change. The same macro serves both
products: the 135 MHz grade at 7.40 ns and the 117.5 MHz product at 8.51 ns.

* Power. Budget with the counted figures below. Sign-off's power check prices each SRAM's clock
  energy from the duties of A_MEN, A_WEN and A_REN as if they were independent, which charges a
  state that the design never enters and misses that every enabled cycle is a full read or write.
  The counted figure takes each array's writes, reads and idle clocks from the workload and prices
  them from the same typical Liberty (run record power-baseline).

  .. list-table::
     :header-rows: 1
     :widths: 40 15 15 15 15

     * - Typical corner, workload
       - 2.1 counted
       - 2.1 sign-off
       - 2.0 counted
       - 2.0 sign-off
     * - clk at 7.40 ns
       - 41.95 mW
       - 30.33 mW
       - 51.12 mW
       - 45.45 mW
     * - clk at 8.51 ns
       - 37.07 mW
       - 26.92 mW
       - 45.14 mW
       - 40.12 mW
     * - Memory test at 7.40 ns
       - 55.65 mW
       - 47.35 mW
       - 60.96 mW
       - 52.65 mW

  Release 2.0's own notes gave 45.45 mW for the workload; its counted figure is 51.12 mW.
* Static drop. 0.152% on VDD and 0.130% on VSS on the workload at 7.40 ns, 0.145% and 0.117%
  during the memory test, with the feed assumed in `Feed from the SoC`_.
* Constraints. The views hold an SDC for each mode and corner at 7.40 ns
  (``tusker_cge_func_slow.sdc`` and so on) and at 8.51 ns (``tusker_cge_func_slow_8p51.sdc`` and so
  on). The 8.51 ns files set clk, the reset bounds and the crossing bounds to 8.51 ns; the port
  budgets in ns are the same in both.
* Pin loads. The slow model gives each tile pin at most 10.3 fF (tile_req_ready).
* Scan. The chains are stitched again for the new placement: 8 chains of 1,116 or 1,117 flops on
  ``clk`` and one of 217 on ``ring_clk``, with the spare flops on none.
* Clock gates. Every clock gate is open while its domain's reset is asserted, so registers behind
  gates are clocked during reset as well as cleared by it.

Changes from release 2.1
========================

Release 3.0 adds the compact outline, a second layout of release 2.1's netlist in 85% of the area.
The full outline is release 2.1's layout, unchanged, and an SoC that uses it sees no change. For
the compact, the registers, commands, results, ring frames, cycle counts, clocks, modes, port
budgets, supplies and pin names are release 2.1's, and so are the pin edges and the order of the
pins on each edge. What changes for the SoC:

* Outline. 2,018.16 x 1,261.35 um (2,545,606 um2) against 2,189.04 x 1,368.15 um. The LEF's
  obstruction covers the whole outline on Metal1 to TopMetal1, as before, and TopMetal2 stays empty.
* Pin positions. Each interface keeps its edge and its order, at the same fractions of the edge
  (north) or of the height (east and west), so the positions move:

  .. list-table::
     :header-rows: 1

     * - Ports
       - Edge
       - Compact (um)
       - Full (um)
     * - tile_tdata to tile_tready
       - North
       - x 588.96 to 969.12
       - x 674.40 to 1,054.56
     * - clk, rst_n
       - North
       - x 1,008.96, 1,029.12
       - x 1,094.40, 1,114.56
     * - tile_req_valid to tile_req_ready
       - North
       - x 1,068.96 to 1,209.12
       - x 1,154.40 to 1,294.56
     * - cmd_valid, cmd_data, cmd_ready
       - East
       - y 706.44 to 832.44
       - y 766.08 to 903.00
     * - result_valid to result_ready
       - East
       - y 882.84 to 1,009.26
       - y 957.60 to 1,094.52
     * - test_mode, scan_en, scan_in, scan_out
       - West
       - y 630.84 to 756.84
       - y 684.18 to 821.10
     * - ring_in_valid to ring_out_data
       - West
       - y 832.44 to 958.44
       - y 903.00 to 1,039.92

  The compact's LEF in ``build/compact/views`` gives every pin's shape.
* Feed. The TopMetal1 straps keep their 75.6 um pitch from the core origin (26 of each net in the
  compact). With the SoC's TopMetal2 straps as assumed in `Feed from the SoC`_, the compact has 156
  VDD and 156 VSS feed points (``signoff/feed-compact.toml``, written from its grid).
* Power and drop. Counted as in `Changes from release 2.0`_, the compact takes 41.50 mW on the
  workload at 7.40 ns, 36.66 mW at 8.51 ns and 55.34 mW during the memory test (sign-off's own
  figures 29.88, 26.51 and 47.04 mW), a little under the full outline, from shorter wires and
  less buffering (run record compact-layout). At its own feed points it drops 0.128% on VDD and
  0.095% on VSS on the workload, 0.162% and 0.102% during the memory test.
* Views. ``make views OUTLINE=compact`` writes the same set of files as for the full outline, with
  the typical corner that release 3.0 adds to both (`Views`_).
* Timing. The port budgets are the same. The compact's setup slack at slow is +0.177 ns at
  7.40 ns and +1.287 ns at 8.51 ns, hold +0.306 ns at slow and +0.100 ns at fast.

Changes from release 3.0
========================

Release 4.0 adds registers from which software reads the edge point that each caliper found in the
last iteration of the last run, with its flags. The points locate a local defect along the contour,
such as a dent, a burr or a chipped shoulder, which runout and straightness only sum up, and they
can go to the SoC's process log. The result words, cycle counts, pins, clocks, modes, port budgets,
supplies and both outlines are release 3.0's, so the sequencer and the SoC floorplan see no change.

* Registers. EDGE_i word 0 at 0x200 + 2i and word 1 at 0x201 + 2i, read-only, for each caliper i
  (0x200 to 0x21F with CALIPERS = 16). Word 0 holds found in bit 31, weighted in bit 30, the run
  count in bits 29 to 26 and x in bits 17 to 0. Word 1 holds the run count and y (interface
  specification, Edge point registers). 0x220 to 0x3FF stay unmapped.
* Coordinates. x and y are signed 18-bit offsets from the REF_X and REF_Y of the run, in 1/64 px.
  Software adds the reference that it wrote for that run, because a REF write after the run
  changes no EDGE word. With REF_X = 0x0FA00 (1,000 px), x = 0x002A0 (+672) is a point at
  1,010.5 px and x = 0x3FD60 (-672) one at 989.5 px. A caliper that found no edge reads x = y = 0,
  and so do entries N and above.
* Status 1 on reads. An EDGE read while the engine is busy (STATUS[0] = 1) is refused with status 1
  and returns 0, and it does not set STATUS[2]. Until release 3.0 only writes got status 1. Every
  other read is still done with status 0 during a run.
* Revision. STATUS[31:24] reads 0x40, against 0x12 in releases 1.2 to 3.0. ID is unchanged.

A readout from the ring master:

#. Read STATUS until bit 0 is 0.
#. Read EDGE_i word 0 and word 1 for i = 0 to N-1.
#. Keep the readout if every response has status 0 and every word carries the same run count.
   Otherwise read it again from step 1.

The sequencer may take a RUN at any time while the engine is idle, also during a readout. Words read
while that command is processed are refused with status 1, and words read after its result carry the
next run count, so the check in step 3 catches both. The run count counts the runs started since
``rst_n``, modulo 16. A command that ends in an error header starts no run and leaves the count and
the points as they were.

Both layouts are rebuilt from the new netlist in their own outlines, with the pins where release
3.0 has them. Their figures at the slow corner from sign-off: setup +0.188 ns at 7.40 ns and
+1.298 ns at 8.51 ns on the full outline, +0.171 and +1.281 ns on the compact; hold +0.070 and
+0.082 ns at the fast corner. Power counted on release 2.1's workload is 42.42 mW at 7.40 ns,
37.48 mW at 8.51 ns and 55.89 mW during a memory test on the full outline, and 41.69, 36.83 and
55.58 mW on the compact. The static drop at the feed points, which are release 3.0's for both
outlines, is at most 0.18% a rail. The views are written as in release 3.0 (27 files an outline,
release 4.0 in their CONTENTS.txt).

With the ring quiet and no node between the master and the block, a ring access takes about 1.2 us:
a 7-byte request, at most 16 ring_clk cycles to the response and a 7-byte response. Each node in
between adds 2 ring_clk cycles each way. A readout of 16 calipers, 32 words, therefore takes about
38 us.

Checks at the SoC level
=======================

The block's sign-off covers what lies inside its outline. The checks below need the block in
place, and the SoC runs them on its own level.

Antenna at the block's pins
---------------------------

Each signal pin of the LEF carries the gate area (ANTENNAGATEAREA) and the diffusion area
(ANTENNADIFFAREA) of the cell pins that its net reaches inside the block. These figures are in
the layer-free form. The router's own figures stand beside them with a LAYER that names the top
layer of the inner wire, not the pin's layer. The SoC's antenna check must use the layer-free
figures for every SoC net that reaches a block pin. ``flow/views/lef_antenna.py`` sums them from
the final DEF and the cell LEFs, and fails on a read input without a gate area or an output
without a diffusion area (run record lef-antenna).

.. list-table::
   :header-rows: 1

   * - Pins
     - Net inside the block
     - Gate area (um2)
     - Diffusion area (um2)
   * - 91 inputs (86 bits of tile_tdata, cmd_valid, cmd_data[4:2] and result_ready)
     - port buffer and antenna diode
     - 0.1807
     - 2.0154
   * - 65 other inputs
     - port buffer
     - 0.1807
     -
   * - rst_n, ring_rst_n, test_mode, scan_en, scan_in[8:0]
     - port buffer
     - 0.2132
     -
   * - clk
     - root buffer of its tree
     - 0.7254
     -
   * - ring_clk
     - root buffer of its tree
     - 0.9672
     -
   * - 72 outputs
     - port buffer
     -
     - 0.7086
   * - scan_out[8:0]
     - port buffer
     -
     - 0.7068
   * - cmd_data[27:8]
     - none (unread)
     -
     -

The 20 unread inputs carry no figure, so only the SoC's own gates count on their nets. The
cumulative ratios in the LEF (ANTENNAMAXAREACAR, ANTENNAMAXSIDEAREACAR and ANTENNAMAXCUTCAR) are
the router's and were not recomputed.

Obstructions and spacing
------------------------

The LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the whole outline,
from (0, 0) to (2,189.04, 1,368.15), with the pin shapes inside the obstruction. The block's
signals use Metal1 to Metal5 and its grid uses Metal5 and TopMetal1, so TopMetal2 is the only
layer that the SoC may route over the block. The SoC reaches each signal pin from outside the
outline on the pin's own layer, and the supply only through TopVia2 onto the TopMetal1 supply
pins.

The SoC's wires near the block's edge and pins must keep the kit's spacing to the obstruction and
to the pin shapes. The obstruction is one shape as large as the block, so the technology LEF's
wide-metal spacing of 0.60 um on Metal1 to Metal5 applies to a wire that runs beside it for more
than 10 um. Shorter runs and the pin shapes need the kit's minimum spacing, 0.18 um on Metal1 and
0.21 um on Metal2 to Metal5. TopMetal1 needs 1.64 um.

The SoC's TopMetal2 straps over the block keep the spacing of rule TM2.bR between themselves
(`Feed from the SoC`_). The block has no TopMetal2 of its own, so the SoC's check is the only one.

IR drop
-------

The SoC checks that its own grid, from the supply pads to the TopVia2 arrays on the block's
straps, drops no more than the share of the 2% limit that the block leaves (`Static drop`_). A
grid that feeds a TopMetal1 strap less often than every 200 um needs the block's drop analyzed
again with the SoC's own feed points.

DRC and LVS
-----------

In every release the block passed LVS, and DRC with no marker on the kit's main rules (590 rules)
and on its extra rules (862 rules), with each SRAM taken as the kit's black box in DRC (run records
signoff-final, release-1.1, release-1.2 and drc-extra-rules). The SoC must run DRC and LVS on its merged GDS, with the block's GDS and its
SRAMs in place. That run is the first check of:

* the block's edge against the SoC's wires, and the SoC's TopMetal2 and TopVia2 over the block;
* the inside of the SRAMs, which the block's checks treat as black boxes;
* metal density over the block's area, which the block's DRC did not check because the block
  carries no fill.

Open items
==========

These items are open in release 1.0 and, where marked, in release 1.1. None of them fails the
block's sign-off. Release 2.0 takes up the via resistance in the flow's extraction and the tile
input pin load (`Changes from release 1.2`_).

* Release 1.1 size. The ECO added 3,873 cells to the layout against the plan's 1,000 to 1,500:
  1,136 of the memory test itself, 1,923 buffers and delay cells from timing and electrical repair
  (long nets from the controller to the channels, the fanout of the stream's data and mask
  values, and hold), 116 clock cells, 17 buffers on the reset and scan enable trees, one antenna
  diode, and 680 spare and tie cells (run record eco1-layout).
* Release 1.1 clock gating. 7,929 of the 8,883 clk flops (89.3%) are behind a gate, against 90.1%
  in release 1.0.

* Size. The block has 35,056 logic cells against the planned 31,000, 13% over, mostly in the fit
  engine and the sequencer (specification, "Size", and run record signoff-final).
* Clock gating. 7,716 of the 8,565 clk flops (90.1%) are behind a gate. 329 clk flops hold under
  an enable without one, and the 217 ring_clk flops have none (run record clock-gating).
* Equivalence across the clock gates. The gated RTL was shown equal to the RTL before the gates by
  the bench only. A proof of the gated netlist against the RTL before the gates ended without an
  answer after 15 minutes. Synthesis and layout are proved equal to the gated RTL (run record
  clock-gating).
* Mutant survivors. Sign-off caught 29 of 30 mutants of all kinds and 19 of 20 control mutants.
  Both survivors stay. The frame width check stuck at 1 (caliper_sequencer.sv:188) matters only
  for a frame narrower than 64 px, which the specification excludes, and the word counter match
  stuck at 0 (fit_engine.sv:484) has no observable effect (run records signoff-final and
  verification).
* SRAM test. In release 1.0 the arrays have no test access. Release 1.1 adds the memory test
  (`Memory test`_), which compares the 24 bits of each word that the engine reads.
* Scan balance. A load takes 1,071 shift cycles, set by the clk chains, while the ring_clk chain
  holds 217 flops.
* SRAM clock advance. At slow the SRAM clock pins arrive 0.964 to 0.985 ns ahead of the flops,
  inside the specification's 0.8 to 1.0 ns but 15 ps under its upper end
  (``make sram-clock-final`` at 048a40b on the final layout, run record signoff-final).
* Via resistance in the flow's extraction. The layout flow's extraction after routing takes the
  flow platform's via resistances, a tenth of the technology LEF's, so the flow's routed repair and
  its own final report see too little wire resistance. Sign-off, the views and the SRAM clock check
  extract with the LEF's values (run record views-corners).
* Tile input pin load. The tile_tdata nets run about 1 mm from the north pins to the loader's
  registers beside the SRAM channels (run record views-corners). The slow timing model of the
  release 1.0 layout gives these pins 78 to 187 fF, and the fast one 62 to 148 fF. In release 1.1
  the new wires beside them raise this to at most 205 fF and 162 fF. Sign-off times them with the
  budgets' driver and passes.
* Views. The models, the LEF, the netlists and the hand-off SDCs were read back by the router's
  own reader and timer only, in the wrapper sessions above, and by no other SoC tool. Until
  release 3.0 the typical corner had no view. The shift-mode hand-off SDCs were read without a warning, but
  their port slack was not compared with the block's and the wrapper is timed in functional mode
  only (run records views-corners, views-integration and lef-antenna).
* Supply feed. The block's drop rests on the SoC feed assumed above and on the power of the
  workload run at the typical corner.
