=================
Integration notes
=================

Tusker-CGE is delivered as one flat hard macro with its LEF, GDS, netlist, SDC and Liberty views
for the slow and fast corners. This note lists what the SoC must provide around it. The floorplan
and the pin order are described in ``doc/floorplan.rst``.

Views
=====

``make views`` writes the hand-off views of the final layout into ``build/layout/views`` (set
``VIEW_DIR`` to write them elsewhere). The SoC reads the files below.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tusker_cge.lef``
     - Abstract with pins, obstructions on the occupied layers, the TopMetal1 supply pins and
       the antenna figures of every signal pin
   * - ``tusker_cge.gds``, ``tusker_cge.def``
     - Final layout, SRAMs merged into the GDS
   * - ``tusker_cge.v``
     - Routed netlist without fill cells
   * - ``tusker_cge_slow.lib``, ``tusker_cge_fast.lib``
     - Timing models, each written in a session with that corner alone, from that corner's SPEF
   * - ``tusker_cge_slow.spef``, ``tusker_cge_fast.spef``
     - Parasitics at maximum RC (slow) and minimum RC (fast)
   * - ``tusker_cge_func_slow.sdc``, ``tusker_cge_func_fast.sdc``, ``tusker_cge_shift_slow.sdc``,
       ``tusker_cge_shift_fast.sdc``
     - Hand-off constraints of each mode and corner, plain SDC with no sourced file and no inner
       names

The two SPEFs come from one extraction of the final layout with the flow's rules for the kit
(``rcx_patterns.rules``). The capacitance is scaled by 1.12 for the slow corner and by 0.88 for
the fast one, and the resistance is kept, which is how sign-off times the two corners. The
project's own ``constraints/func.sdc`` and ``constraints/shift.sdc`` are not handed off, because
they source the sign-off command's helper and name an inner register as their reference point.

Each signal pin of the LEF carries the gate area (ANTENNAGATEAREA) and the diffusion area
(ANTENNADIFFAREA) of the cell pins that its net reaches inside the block, normally one port
buffer, in the layer-free form beside the router's own figures, which name the top layer of the
inner wire. ``flow/views/lef_antenna.py`` sums them from the final DEF and the cell LEFs and fails
on a read input without a gate area or an output without a diffusion area. The 20 unread inputs
(cmd_data[27:8]) reach no gate and carry no figure.

The timing models are written from the functional SDC with its set_driving_cell lines taken out,
because a driver from the slow library would otherwise be counted into every arc of both models.
They include the block's own clock tree latency and no source latency. Their delay arcs carry no
derate, so the SoC applies its own 5% to them. Path exceptions that name ``-through`` or ``-to``
points are not carried into the models, so the models can be tighter than the block on the paths
that those exceptions cover.

The views step reads each model back as the one cell of a small top and times it with the
hand-off SDCs. The step fails when a hand-off SDC gives a warning as it is read, when a port group
has no path, or when a group's worst slack differs from the block's own by more than the bound
given in ``flow/layout.mk``.

Supply
======

The block has two supplies, VDD (1.2 V nominal) and VSS. Its supply pins are the TopMetal1 ring
and the TopMetal1 straps that run north to south across the whole core.

.. list-table::
   :header-rows: 1

   * - Pin shapes
     - Layer
     - Geometry
   * - Ring, east and west sides
     - TopMetal1
     - 5 um wide, 2 um apart, 4.5 um outside the core
   * - Straps
     - TopMetal1
     - 2.2 um wide, VDD and VSS alternating every 37.8 um (75.6 um between straps of one net)
   * - Ring, north and south sides
     - Metal5
     - 5 um wide (not pins; joined to the TopMetal1 ring)

The SRAMs' VDD!, VDDARRAY! and VSS! pins are joined to VDD and VSS inside the block. The block
draws nothing on TopMetal2, which is left to the SoC.

Feed from the SoC
-----------------

We assume that the SoC runs its TopMetal2 VDD and VSS straps east to west over the block and drops
onto every TopMetal1 strap that each crosses, with a full TopVia2 array at each crossing. Under
that assumption:

* the SoC's straps of each net must be at most 200 um apart (north to south), so that every
  TopMetal1 strap is fed at least every 200 um;
* straps wider than 5 um that run side by side for more than 50 um must keep 5 um between them
  (the kit's rule TM2.bR), which the SoC checks on its own level.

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
Each crossing with a TopMetal1 strap of the same net is a feed point: VDD straps at
x = 81.64 + 75.6i um and VSS straps at x = 43.84 + 75.6i um (i = 0 to 27), 196 points on VDD
and 168 on VSS. The SoC may place its straps differently as long as each net is fed at least every
200 um.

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
  cmd_ready, result_valid and ring_out_valid are low.

Port timing
===========

Every data input is registered at the edge with no logic in front of its flop, and every valid or
ready output comes straight from a flop. The budgets below are the time outside the block, counted
from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay outside the block
   * - Tile stream and tile request
     - North
     - clk, 8.51 ns
     - 5.53 ns (65%)
   * - Command and result
     - East
     - clk, 8.51 ns
     - 3.83 ns (45%)
   * - Ring
     - West
     - ring_clk, 40 ns
     - 20 ns (50%)
   * - Scan inputs and outputs (functional mode)
     - West
     - clk, 8.51 ns
     - 4.255 ns (50%)
   * - Scan inputs and outputs (shift mode)
     - West
     - clk and ring_clk at 20 ns
     - 10 ns

Inputs are characterized with an sg13g2_buf_2 driver and outputs with a 25 fF load. The SoC
must route the tile stream from the DMA's FIFO to the north pins within the 5.53 ns that the
budget leaves it.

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

The arrivals on the final layout are listed below (ns, from ``make views`` on that layout).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: early, mean, late
     - Fast: early, mean, late
   * - clk
     - 1.603, 1.712, 1.820
     - 0.705, 0.768, 0.831
   * - ring_clk
     - 0.505, 0.559, 0.612
     - 0.221, 0.246, 0.272

The reset bound (8.51 ns from rst_n and ring_rst_n, clock latency ignored) is kept as it is. The
models fold the clock latency of the reset synchronizers into their recovery arcs, so the reset
slack that the SoC sees through a model is higher than the block's by about that latency (0.97 ns
slow, 0.41 ns fast), and the SoC must keep that much of the reported reset slack in hand.

Scan
====

The block has full scan with 9 chains, stitched by location after placement. In shift mode
(test_mode = 1, scan_en = 1) both clocks run at 20 ns from their ports, the clock gates are held
open, the reset synchronizers are bypassed and the SRAMs are disabled.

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
clocks, so the tester can shift clk and ring_clk without a fixed phase between them.

SRAM test
=========

The eight SRAM arrays have no test access from outside the block. Each macro's BIST port is tied
off inside the block (A_BIST_EN and every other A_BIST input at 0), and no block port brings it
out, so an SoC memory BIST can't reach the arrays.

Scan does not reach the arrays either. In shift mode the SRAM enables are held off, and the chains
hold only the registers around each SRAM: its address, write data and enable registers and its
read capture register. In a capture cycle (test_mode = 1, scan_en = 0) the SRAMs work as in
functional mode, so a sequential pattern could write and read them through the chains, but no
such pattern has been generated for this block.

The arrays, their decoders and sense amplifiers are therefore exercised only by functional runs,
a tile load followed by caliper runs with known edges, and a stuck bit is seen only where it moves
an edge. Production test of the arrays needs their BIST ports brought out to the SoC.
