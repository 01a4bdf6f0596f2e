=========
Floorplan
=========

The block is a rectangle at 1.6:1 with its long side north. The eight SRAMs stand in one row of
four facing pairs along the south edge, and the logic fills the band above them. Pins sit on the
edge that faces their peer: the tile stream and the clock on the north edge, the command and result
ports on the east edge, the ring and the test ports on the west edge.

``flow/floorplan.py`` derives the outline from the synthesized netlist and writes
``flow/floorplan.mk`` (outline and core), ``flow/macros.tcl`` (SRAM sites and channel blockages)
and ``flow/slices.tcl`` (sliced register columns). These three files are generated and committed
with the generator. The outline is frozen at RTL freeze, after which the generator is run again
only on purpose (``make floorplan-files``). From release 2.0 on the generator takes release 1.2's
outline as given (``--die``) and reports the utilization of the netlist in it.

Outline and core
================

The outline is sized so that cells and SRAMs fill 53% of the core at the floorplan. The ratio
applies to the outline, and the core is the outline less a 30 um margin that holds the power ring.

* The cell area is the sum of the netlist's cells, with two corrections that make it the area
  present at the floorplan: every flip-flop counts at the area of its scan twin, because the
  flops are swapped in the floorplan step, and buffers are left out, because the floorplan step
  removes them and placement buffers the nets again.
* The SRAM area is 8 x 416.64 x 191.34 = 637,759 um2.
* With outline height H, the outline width is 1.6 H and the core is about (1.6 H - 60)(H - 60).
  The generator solves that for the needed core area and then steps H up by 0.05 um until the
  snapped core meets the target.
* The core origin is snapped up to 30.24 um, the first point above 30 um that lies on the site
  grid (63 x 0.48 um), on the row grid (8 x 3.78 um) and on both routing grids. The core width and
  height are whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area at the floorplan
     - 835,177 um2 (37,653 cells, 8,782 of them flops)
   * - SRAM area
     - 637,759 um2
   * - Core
     - 2,128.80 x 1,307.88 um, origin at (30.24, 30.24)
   * - Outline
     - 2,189.04 x 1,368.15 um
   * - Utilization at the floorplan
     - 52.90%

The table gives the outline as derived for release 1.0. ``scripts/check_floorplan.py`` reads the
floorplan DEF and allows 53% plus or minus one point, which covers the tie cells that the floorplan
step adds.

The ring uses 16.5 um of the margin (4.5 um offset, two 5 um rails, 2 um spacing), which leaves
13.7 um between the ring and the die edge.

Area budget of the grade
------------------------

Release 2.0 keeps the core of release 1.2, so the check's band becomes a budget for the standard
cells instead of a target for the outline. At the upper end of the band::

   core                      2,128.80 x 1,307.88 um = 2,784,215 um2
   54% of the core                                    1,503,476 um2
   less the eight SRAMs                                 637,759 um2
   standard cells at the floorplan, at most             865,717 um2

The budget is therefore about 865,700 um2, counted as the generator counts cells, with the memory
test, the 520 spare cells and their 160 tie cells in it. Release 1.0's gated netlist filled 52.1% of
the core, about 812,800 um2, which left about 52,900 um2 for the memory test, the spares and any
upsizing at synthesis. Timing is closed in the RTL and by placement, and the band stays as it is.

.. list-table::
   :header-rows: 1

   * - Quantity (release 2.0)
     - Value
   * - Cell area at the floorplan, first synthesis at 7.40 ns
     - 849,339 um2 (36,746 cells without buffers, 9,100 flops counted as scan flops)
   * - Utilization at the floorplan, before the spares
     - 53.41%
   * - Utilization of the placed design, spares included
     - 53.74%, about 7,200 um2 under the budget

The figures are from the first synthesis and the first placed run at 7.40 ns (run record
grade-layout).

SRAM row
========

The LEF puts every signal pin of RM_IHPSG13_1P_512x32_c2_bm_bist on the bottom edge (Metal2,
y = 0) in R0. Pair p holds bank p of both tiles:

* tile 0 below, mirrored about x (MX, written FS in DEF), so its pins face north;
* tile 1 above, in R0, so its pins face south;
* an 80 um channel between the two pin edges.

A pair is 2 x 191.34 + 80 = 462.68 um tall. Tile 0 stands on the south core edge at y = 30.24 um,
tile 1 at y = 301.58 um, and the row of SRAMs ends at y = 492.92 um.

The four pairs leave five equal gaps across the core, at both ends and between pairs, of
(core width - 1,666.56) / 5. The SRAM placement moves each macro by up to 0.48 um to bring its
pins onto the routing tracks, so the gaps are equal within 1 um. The gaps carry the channel nets
north to the logic band, since Metal2 and Metal4 are blocked over the SRAMs. With about 75 nets
leaving each mouth of a channel and the global router's reserve (0.65 on Metal2, 0.15 on Metal4),
an inner gap carries two channels' mouths and needs about 60 um. The gaps stay at 60 um or more
while the core is at least 1,966.56 um wide, that is while the cell area at the floorplan is at
least about 0.62 mm2. On the frozen RTL the floorplan gives gaps of 92.45 um at CALIPERS = 16,
110.59 um at 32 and 128.74 um at 48, and all three route with no overflow and no detailed-routing
violation (runs/calipers-sweep.rst). More calipers only widen the core, so every legal CALIPERS
(16 to 48) supports the arrangement, and 16 is the smallest.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Gap between pairs
     - 92.45 um at CALIPERS = 16 (placed: 92.16 to 92.64 um)
   * - Channel rows
     - 20 rows of 3.78 um (75.6 um)

Channels
--------

Each channel holds its pair's edge-1 registers (bank address, enable, write, write data) and the
read capture registers of both SRAMs. ``flow/place_channels.tcl`` finds them by tracing from the
SRAM pins: the flop that drives each input pin directly or through one gate, and the flop that each
A_DOUT pin drives. It places every register in the five channel rows next to its SRAM's pins,
as close as it can to the x of its pin, tile 0's in the lower five rows and tile 1's in the upper
five. A_DOUT may drive only 64 fF, which is why the capture flops sit at the pins.

An SRAM has 9 + 1 + 1 + 32 + 32 = 75 such registers, 1,260 um of scan flops over five rows of
416 um, so its rows are about 61% full. The ten middle rows are left to buffers and the gates in
front of A_MEN and A_REN. A soft placement blockage covers each channel from pin edge to pin edge,
so global placement keeps other logic out while repair can still put buffers there.

From release 2.0 the script also places the memory test's registers of each pair, those that drive
the BIST address, data, mask and enable pins, in the same rows as the other channel registers. A
register that serves SRAMs of more than one channel is left to the placer.

Array edge
----------

The bit-line array of each SRAM lies along its edge away from the pins, which in R0 faces the
logic band. Sign-off checks the kit's SRAM as a black box: it keeps the SRAM's well shapes within
3 um of another well, without the taps and metal that tie them. With cells in the row against
that edge, every bit-line NWell of the four tile-1 SRAMs was kept as a floating shape, and each
pair of neighbours broke NW.b1 (1.66 um of PWell between NWells of different nets, 520 markers).
The mirrored tile-0 SRAMs face the core edge with their arrays and had none.

``flow/sram_edge.tcl`` therefore cuts the rows and places a hard blockage 4 um deep above each
R0 SRAM, 4 um wider than the macro on both sides. The nearest row then starts 6.04 um above the
array edge, out of reach of the black box, and the band costs one row of 424.64 um an SRAM.

Logic band
==========

The units are placed by the placer along the data flow from the pins above. In the logic band the
sliced registers, the tile port registers and the spare islands are placed by script, and the
memory test controller is held in a fence. Other regions or placement hints are added only where a
placement picture or a timing path shows a unit pulled out of its area:

* loader under the tile pins, at the north centre;
* sampler, profile and edge locator in the centre, above the channel mouths;
* caliper table and sequencer west of centre;
* ring node and test logic at the west edge;
* fit engine east of centre;
* command and result registers at the east edge.

The scripts below run in the floorplan step, after the channels and the sliced columns and before
global placement, in this order.

Tile port registers
-------------------

The tile budget leaves 1.615 ns at 7.40 ns from pin to flop and from flop to pin. In releases 1.0 to
1.2 the tile registers stood about 1 mm south of their pins, beside the SRAM channels, which would
leave the tile inputs about +0.26 ns at 7.40 ns, and their wires loaded the SoC's driver with up to
205 fF (release 1.1). ``flow/place_ports.tcl`` therefore finds every register of a ``tile_*`` pin
(the flop that an input reaches directly or through one gate, and the flop that drives an output)
and places it in the eight rows under the north pins, within about 100 um of its pin. A register
that serves two pins goes between them. tile_req_valid's register, which takes tile_req_ready
through a gate, sits 102 um from the nearer of its pins. The registers are FIRM, like the sliced
ones, and the floorplan check holds each within 110 um of its nearest pin, about 100 um with a tenth
to spare.

The same script places the 48 registers of the command and result pins against the east edge, each
in the row nearest its pin and packed westwards from the core edge. Left to the placer in the
grade's first full pass, they stood far enough inside that the wrapper's flat timing of the result
outputs' hold read 0.30 ns below the block's own, past the views check's bound (run record
grade-layout). result_ready reaches the result registers only through their enable logic, so it
has no register of its own, and the floorplan check leaves it out.

Memory test controller
----------------------

``flow/place_mbist.tcl`` keeps the memory test controller (about 1,050 cells) in an exclusive fence
of about 360 x 125 um in the logic band just north of the SRAM row. The fence is centred on the core
and so on the middle of the four channel mouths, and its lower edge is 6 um above the SRAM row's
edge band. With the per-pair registers in the channels, the controller's nets to the four pairs
stay short and alike, and no memory test net crosses the die. Release 1.1 placed the controller as
an ECO in the north-west of the logic band, and its repair added 1,923 buffers and delay cells,
much of them on those nets (run record eco1-layout). The floorplan check holds every controller
cell inside the fence and the fence at the SRAM row and the core centre.

Spare islands
-------------

``flow/place_spares.tcl`` places 40 islands of spare cells on an 8 x 5 grid over the logic band,
clear of the fixed registers and the fence, each in one row. An island holds 2 INV, 2 NAND2, 2 NOR2,
an AOI21, an OAI21, a MUX2, an XOR2, a BUF2 and 2 resettable scan flops, 520 spares in all. Their
inputs and the flops' clocks are held by tie cells (160 in all), so the flops stay in reset and
join no scan chain. The spares are FIXED and kept from repair (dont_touch). The hand-off views list
every spare and tie cell in ``tusker_cge_spare_cells.csv``, and the floorplan check holds the 40
islands fixed with 13 cells each.

Sliced registers
================

``flow/place_slices.tcl`` places the columns that ``flow/slices.tcl`` lists before global
placement. The generator finds each array in the netlist by pattern, as the
register array of its unit with the right number of entries and bits, so the RTL's names need
not be typed into the flow. Columns are 40 sites (19.2 um) apart, which fits the widest scan flop.

* Profile bins: 64 columns of 20 flops, bit 0 in the lowest row. Four groups of 16 bins stand in a
  2 x 2 block around a 48 um wide centre column for the accumulate adder and the bin-select tree,
  with 8 rows between the lower and the upper groups. Bins 0 to 15 are south-west, 16 to 31
  south-east, 32 to 47 north-west and 48 to 63 north-east. The block is centred on the core and
  starts 52 rows above the SRAMs, which leaves the rows below it to the sampler.
* Fit moments: 9 columns of 48 flops, bit 0 in the lowest row, east of the profile block beside
  the multiplier output.

``scripts/check_floorplan.py`` holds every sliced register to within one row of its site.

Placement status
----------------

``flow/place_slices.tcl`` and ``flow/place_channels.tcl`` give each register the database
status FIRM, which the DEF writes as FIXED. The detailed placer, timing repair and the router
leave such an instance on its site. In the final layout of the sign-off run all 2,248 sliced and
channel registers stand on the sites that the scripts gave them, and none was resized.
``make slices-check`` holds every sliced register to its exact site and to the FIXED status in
the final DEF. An ECO that locks cells around a detailed placement must give these registers
FIRM again afterwards, never PLACED, or a later legalization may move them.

Pins
====

``flow/pins.tcl`` finds the ports by name pattern and spreads each interface along its edge,
bus bits in index order. North pins are on Metal2 and east and west pins on Metal3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
   * - North
     - tile_tdata, tile_tuser, tile_tvalid, tile_tlast, tile_tready
     - 420 um to 40 um west of the centre
   * - North
     - clk (at the centre), rst_n (20 um east)
     -
   * - North
     - tile_req_valid, tile_req_tag, tile_req_x, tile_req_y, tile_req_ready
     - 60 um to 200 um east of the centre
   * - East
     - cmd_valid, cmd_data, cmd_ready
     - 56% to 66% of the height
   * - East
     - result_valid, result_data, result_last, result_ready
     - 70% to 80% of the height
   * - West
     - test_mode, scan_en, scan_in, scan_out
     - 50% to 60% of the height
   * - West
     - ring_in_valid, ring_in_data, ring_clk, ring_rst_n, ring_out_valid, ring_out_data
     - 66% to 76% of the height

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width, pitch
   * - Ring
     - Metal5 (north and south sides), TopMetal1 (east and west sides)
     - 5 um rails, 2 um spacing, 4.5 um from the core
   * - Rails
     - Metal1, on the rows
     - 0.44 um
   * - Straps, north to south
     - TopMetal1, joined to the rails by via stacks
     - 2.2 um, 75.6 um pitch
   * - SRAM straps, east to west
     - Metal5, over each SRAM only, joined to its Metal4 pins and to TopMetal1
     - 2.0 um, 12 um pitch, VDD and VSS alternating

The TopMetal1 ring and straps are the block's supply pins. The SRAMs carry VDD!, VDDARRAY! and
VSS! as upright Metal4 stripes, and VDD! covers only the 38.8 um next to the pin edge, so the
12 um pitch keeps three VDD straps across it. The logic band has no Metal5 straps, because Metal5
straps would run beside the Metal1 rails without crossing them and would take Metal5 from the
signals. Nothing is drawn on TopMetal2, which belongs to the SoC. Signals are routed on Metal2 to
Metal5.

With the SoC's feed assumed in ``doc/integration.rst``, the static drop of the final layout is
0.99 mV on VDD and 0.92 mV on VSS. Both the SRAM pins (at most 0.47 mV) and the logic band (at most
0.81 mV) are well inside the limit, so the Metal5 straps over the SRAMs and the TopMetal1 via
stacks over the logic band both carry their rails' current.

The row segments in the gaps between SRAMs have no Metal5 straps, so their rails reach the grid
only through the via stacks under a TopMetal1 strap. ``make floorplan-check`` therefore also runs
``scripts/check_straps.py``, which fails unless a VDD and a VSS strap run over every row segment.
A segment at least 77.8 um wide (one pitch plus a strap) holds a strap of each net wherever the
straps fall, and the narrowest segment of this floorplan is 83.52 um.

Clock tree
==========

* ``clk`` enters at the north centre. Its tree is balanced for the flops with a skew target of
  150 ps and at most 8 sinks a buffer, the Liberty fanout limit (``flow/cts.mk``). No buffer
  distance is set, because a distance of 160 um grew the tree to 40 levels and 4 ns of latency.
  The builder's other settings are left at their defaults: on the release 2.0 netlist a sink
  cluster diameter of 40 or 100 um, a slew aim of 0.10 or 0.14 ns, a load ratio of 1.0 and a tree
  without inverters all gave more buffers or more clock power.
* After global placement ``flow/place_clock_gates.tcl`` moves every clock gate
  (``sg13g2_slgcp_1``) to the centroid of the registers it clocks, and detailed placement gives it
  a legal site there. Global placement had left the gates 159 um from that point on average and
  551 um at most; with the gates at their registers the tree of ``clk`` took 1,944 buffers in place
  of 2,298 and 261 mm of wire in place of 274 mm, with the same 14 levels.
* The SRAM clock pins arrive ahead of the flops, by 1.1 to 1.3 ns at the slow corner from
  release 2.0 on and by 0.8 to 1.0 ns in releases 1.0 to 1.2, and by about half that at the fast
  corner. ``flow/pre_cts.tcl`` gives the A_CLK and A_BIST_CLK pins, which share one net a macro,
  a latency of -1.15 to -1.20 ns (-1.15 ns in releases 2.1 to 4.1, -1.25 ns in release 2.0, -0.9
  ns before it), which the tree builder builds as skew by taking them from a higher level, and
  then removes. The builder's tree moves far with the advance asked, by whole levels and in power:
  on one placed design, asks of 1.10 to 1.20 ns gave trees of 4.12 to 5.12 mW at the slow corner
  and 2,045 to 2,282 buffers. The clock tree stage therefore builds a trial tree for each ask of
  1.15 to 1.20 ns in steps of 0.01 ns, routes it globally and takes it back, and keeps, of the
  trees whose part above the clock gates (which runs at every clock edge) draws at most 5% more
  than the least, the one with the least spread of the registers' clock arrivals at global route;
  the placement's trial tree and its timing report, which route nothing, keep the least power
  (run record tree-choice). The read path sets the grade's advance: at
  7.40 ns a read into a capture flop has only 0.03 ns before the advance (specification, section
  SRAM read and clock advance). The SRAM input hold is 0.85 to 1.0 ns at the slow corner against a
  scan flop clock-to-Q of about 0.35 ns, so an advance under 0.8 ns would need hold cells on the
  SRAM pins, and a larger one only adds hold margin. The SRAM inputs had about 6 ns of setup slack
  at 8.51 ns, which pays for the advance.
* Until the tree is built, the placement timing report gives the SRAM clock pins a latency of
  -1.2 ns to stand for this advance (-0.9 ns before release 2.0).
* The placed design is repaired on a trial tree, built in a session of its own with the flow's
  tree arguments and thrown away, so that the setup repair sees what the clock gates' branches
  cost (``flow/place_latency.tcl``, ``flow/trial_tree.tcl``). The repair takes the few-cells steps;
  where they leave the placement more than 5% of the period short, a repair that only sizes cells
  up, with no buffer, takes over. Only the new sizes carry over to the placed design.
* ``ring_clk`` has its own small tree at the west edge.
* After the tree, ``flow/post_cts.tcl`` reads the functional SDC again with propagated clocks,
  so that the port budgets count from the mean clock arrival of the built tree, and then
  repairs setup and hold at the slow and fast corners with a hold margin of 0.1 ns.
* The power stage, the last that routes nets again, ends by trimming the skew on extracted wires
  at the slow corner (``flow/clock_skew.tcl``). The builder balances on the placement's estimates
  (0.149 ns on the compact), and routing adds 0.05 to 0.13 ns to the registers' arrivals, most on
  the long branches. Where the spread of a clock's arrival over its registers exceeds the
  specification's limit less 20 ps, the drivers of the registers earlier than the latest less that
  aim are sized down, or get a buffer (buf_1, buf_2 or buf_4) below them where that is not enough
  or they have no smaller size (a clock gate), and the changes are routed and extracted again.
  The latest register before the trim stays the reference, and the registers' clock slew stays
  within 0.20 ns at slow (about 126 ps at typical, under sign-off's 150 ps).

Power recovery
==============

After detailed routing, ``make routed-repair`` (``flow/routed_repair.tcl``) repairs setup to a
0.1 ns floor and slew on the extracted wires at the views' RC corners and sizes port buffers on
nets over 500 um as the tree's buffers, listing its cells in ``5_4_repair_cells.txt``. Then
``make power`` (``flow/recover_power.tcl``) downsizes the cells off the critical paths. It times the routed design on the views' RC corners (slow at
1.12 and fast at 0.88 times the extracted capacitance), keeps setup slack at least 0.1 ns at the
slow corner and hold at both, grows no cell, legalizes the changed cells and routes their nets
again incrementally. Where the new wires take a path under 0.1 ns, that path gets its cells back in
setup rounds, and a net that its new route made too slow gets its driver sized up again. A
recovery that keeps no change is taken back whole, with the wires that its taken-back attempts
removed, and the stage then leaves the design as it came. The stage fails if setup or hold is still
short, and it lists every changed cell in ``5_5_power_cells.txt`` of its reports. The final
database is written from its result. In both routed stages the first setup round takes the
few-cells repair and later rounds the whole repair, and the routed repair runs its setup rounds
again after its slew repair, whose rerouted nets can take the slack under the floor.

``flow/report_sram_clock.tcl`` measures the advance at every A_CLK and A_BIST_CLK and the hold
slack at every SRAM input, one corner a session, and fails when the slow-corner advance leaves
1.1 to 1.3 ns or an SRAM input misses hold. It expects a hold check on 960 SRAM inputs, 120 a macro.
A_BIST_EN is not among them, because the Liberty gives it no check. ``make cts`` and ``make final``
run it.

Reset and scan enable trees
===========================

The reset nets and scan_en each reach about 10,500 pins. Timing-driven placement leaves chains of
trial buffers on them, and repair for capacitance strings its buffers in chains as well.
``flow/rebuild_trees.tcl`` removes every repeater behind the RESET_B and SCE pins after global
placement and builds each net as a tree by location: the loads are split along the longer side
into groups of at most 8, level by level, with a buffer at the centre of each group, and as few
groups as keep every level below full. Loads of inverted
polarity, which the netlist reaches through an inverter, get a tree of their own behind one
inverter. The tree's nets are kept from later restructuring (dont_touch), while their buffers can
still be sized. scan_en reaches its flops in about 3.2 ns at the slow corner.

Before release 2.0 a net with loads of inverted polarity was left as placement made it. In the
grade's first placed run that left a chain of 30 buffers on the reset tree and -0.755 ns of
recovery (run record grade-layout), so such loads now get their own tree. The spare cells hang on
their own tie cells and are left out of the trees.

``flow/port_buffers.tcl`` then puts a buffer on every port that still meets logic directly, which
covers the scan ports and the ports under case analysis.

Scan
====

``flow/scan_swap.tcl`` replaces every flop by its scan twin in the floorplan step, before the
power grid, with SCE on scan_en and SCD left open. After global placement
``flow/scan_stitch.tcl`` traces each flop's clock pin back to its port and builds the chains:

* 8 chains on ``clk``, cut from the clk flops as vertical strips of equal flop count and snaking
  through bands of ten rows, so that neighbours in a chain are neighbours on the die;
* 1 chain on ``ring_clk`` holding every ring_clk flop, so that no chain mixes the two clocks and
  none needs a lockup latch;
* the stages of each synchronizer stay together and in order, so a first stage feeds only its own
  second stage and no chain ends on a first stage.

Chain i runs from scan_in[i] to scan_out[i]. The clk chains are equal within one flop. The ring_clk
chain is shorter, since the ring node holds about 220 flops, and it sets no shift time.

Compact outline (release 3.0)
=============================

The compact outline lays release 2.1's netlist out in 85% of the full outline's area, for SoCs
that need the area back. Its pins, their edges and their order, the clocks, the supplies and the
function are the full outline's. The outline is not derived from a utilization target. It is set
from the area goal, and the floorplan check holds the compact to a band of its own (see
`Area of the compact`_). ``flow/floorplan.py --arrangement columns`` writes the compact's
``floorplan.mk``, ``macros.tcl`` and ``slices.tcl`` into ``flow/compact``, which also holds the
compact's flow settings (``config.mk``) and the scripts that differ from the full outline's.
``OUTLINE=compact`` selects them and the build folder ``build/compact``.

Outline and core of the compact
-------------------------------

At 1.6:1 an area of 2,545,700 um2 allows a height of 1,261.36 um. The outline is
2,018.16 x 1,261.35 um (2,545,606 um2, 85.0% of 2,994,936 um2, ratio 1.60000). The core keeps the
30.24 um origin and whole sites and rows: 1,957.92 x 1,198.26 um, from (30.24, 30.24) to
(1,988.16, 1,228.50).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Full outline
     - Compact outline
   * - Outline
     - 2,189.04 x 1,368.15 um
     - 2,018.16 x 1,261.35 um
   * - Core
     - 2,128.80 x 1,307.88 um
     - 1,957.92 x 1,198.26 um
   * - Cells and SRAMs at the floorplan (generator)
     - 53.55% of the core
     - 63.55% of the core
   * - Same, as the floorplan check measures it
     - 53.93%
     - 64.00%

Area of the compact
-------------------

The compact departs on purpose from the statement of work's outline, which is fixed at RTL freeze at
53% of the core at the floorplan. That outline stays the full outline's and is held to 53% +- 1 by
``make floorplan-check``. The compact is held to its own goals instead: the die at most
2,545,700 um2, the ratio within 1.59 to 1.61, and 64% +- 1 at the floorplan
(``scripts/check_floorplan.py --outline compact``).

SRAM columns
------------

A row of four facing pairs cannot serve the compact core. The SRAM LEF blocks Metal2 and Metal3
over the whole macro and leaves only slivers of Metal4, so every channel net (75 an SRAM and 17
memory test nets a pair) must leave the row through the gaps between pairs, and a row of pairs
leaves 1,957.92 - 1,666.56 = 291.36 um of gaps in this core against 462 um in the full one.

The compact therefore turns each SRAM a quarter. Tile 0 of bank p stands in R90 (pins east), tile 1
in R270 (pins west), and the two face each other across a vertical channel that opens north into
the logic band, so no channel net needs a gap. Each SRAM is then 191.34 um wide and 416.64 um tall,
and the row ends at y = 446.88 um. The outer pairs stand against the core's west and east edges,
and between two pairs the array edges face each other across a gap of 8.16 um (17 sites), which a
hard blockage keeps empty. The channels take the rest of the width:

    (1,957.92 - 8 x 191.34 - 3 x 8.16) / 4 = 100.68 um

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - x (um)
   * - t0_b0, t1_b0
     - R90, R270
     - 30.24, 322.26
   * - t0_b1, t1_b1
     - R90, R270
     - 521.76, 813.78
   * - t0_b2, t1_b2
     - R90, R270
     - 1,013.28, 1,305.30
   * - t0_b3, t1_b3
     - R90, R270
     - 1,504.80, 1,796.82

Each channel mouth carries about 167 nets north in 100.68 um, 0.60 um a net on Metal2 and Metal4,
against 0.62 um in the full outline's middle gap. The three arrangements that were tried before
this one was chosen are in run record compact-trials.

The rows meet a turned SRAM's edges end on. ``flow/compact/sram_edge.tcl`` cuts them and places a
hard blockage 4 um wide beside every array edge and every pin edge that lies inside the core. At the
pin edge the band is needed as well: without it each row's NWell came within 1.6 um of the SRAM's
own NWell at that edge and broke NW.b1 (1.8 um), 55 markers an edge. The two bands of a gap cover
it, so the gaps hold no row at all.

``flow/compact/place_channels.tcl`` places the same registers as the full outline's script (the
flops that drive each SRAM input directly or through one gate, each A_DOUT capture flop and the
memory test's pair registers), each in the channel row nearest the y of its pin, packed outward
from the pin edge. Each SRAM uses its own half of the channel (about 46 um after the band), and
the middle is left to the wires running north. All 611 registers are placed within 16.4 um of
their pin's row. A soft blockage over each channel keeps other logic out of it.

Turned, the SRAM's signal pins (Metal2, 0.26 um squares) stand on a vertical edge at the pitch of
the bottom edge's pins, off the 0.42 um grid of the horizontal tracks. The router reaches them
from the channel without further help: detailed routing of the compact ended with no violation
and no pin left without an access point, and sign-off's routing check passed. The clock tree
gives the compact's SRAM clock pins 1.165 to 1.184 ns of advance at slow on the final layout
(``make sram-clock-final``, with the views' parasitics), inside the 1.1 to 1.3 ns asked, from the same 1.15 ns latency request as the full outline.

Power grid of the compact
-------------------------

The core grid is the full outline's: Metal1 rails, TopMetal1 straps 2.2 um wide at 75.6 um (VSS at
43.84 + 75.6 i um, VDD 37.8 um east of each) and the Metal5 and TopMetal1 ring. Every channel is
wider than 77.8 um (one pitch and a strap), so every row segment in it has a strap of each net
over it, and the gaps hold no rows. ``scripts/check_straps.py`` checks every row segment of the
placed design (650 in the compact, the narrowest 96.48 um).

Turned a quarter, an SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins run east to west, 2.81 um wide at
an 11.24 um pitch with VDD and VSS alternating. ``flow/compact/pdn.tcl`` lays a Metal5 strap 2.0 um
wide along each of them (offset 4.665 um from the macro's lower edge, VDD first), joined to the
Metal4 pins along their length and to the TopMetal1 straps where these cross. The pin pattern is
symmetric about the middle of the macro, so the same offset serves R90 and R270.

The feed points for sign-off's drop check are the crossings of the TopMetal1 straps with the
SoC's TopMetal2 lines (VDD at y = 84 + 200 k um, VSS at 184 + 200 k um). ``scripts/feed_points.py``
writes them from the built grid, ``signoff/feed-full.toml`` (196 VDD and 168 VSS points) and
``signoff/feed-compact.toml`` (156 and 156, 26 straps of each net on six lines), and
``make feed-points`` fails when a committed list no longer matches its layout.

Logic band and pins of the compact
----------------------------------

The sliced columns, the tile and command port registers, the memory test fence and the 40 spare
islands are placed by the same scripts, from the compact's own ``slices.tcl`` and core. The logic
band is 781.62 um tall against 845.20 um in the full outline. The pin script places every pin on the
same edge and in the same order as in release 1.2, at the same fractions of the edges, so the east
and west spans shrink with the height. Sign-off's frozen check holds the pin order on every edge to
release 1.2's.
