==========================================
ECO layout of release 1.1: the memory test
==========================================

The memory test went into the release 1.0 routed database as a functional ECO (``make eco``,
stages in ``flow/eco``). The netlist patch came from the 1.1 RTL resynthesized with the frozen
script: 1,136 cells (318 registers and 7 clock gates in ``u_tiles.u_mbist``, 798 logic cells,
13 ties), 675 pins of 1.0 cells reconnected and 641 cells removed (624 tie cells on the SRAMs' BIST
inputs and 17 cells of the read data and status logic that drove nothing afterwards). The patched
1.0 netlist was proved equal to the resynthesized one, register by register (``make
eco-patch-eq``). The final DEF of this record is sha256 96f0dc2f..., two minutes from the 1.0
final database on 4 threads (8 for routing).

.. image:: eco1-layout.png

Release 1.0 cells in grey, the memory test's own cells in red, added clock cells in blue, spare
cells in green and repair buffers in yellow.

Synthesis
=========

``make eco-synth`` ran the frozen synthesis script on the patched RTL. Logic cells (flops included,
buffers and ties apart) by unit, from ``units.txt`` of the two syntheses:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - u_tiles (memory test: 1,058 of them, 318 flops)
     - 906
     - 1,996
   * - u_fit
     - 15,581
     - 15,658
   * - u_model, u_sequencer, u_profile, u_sampler, u_edge, u_loader
     - 16,696
     - 16,710
   * - u_control, u_ring, resets, top
     - 1,873
     - 1,897
   * - Total
     - 35,056
     - 36,261

Only u_tiles, u_control and the top changed in the RTL. The other units move by tens of cells
because the script optimizes across units before it groups the cells back into them.

Stages
======

#. Fill cells out (332,568).
#. Patch: cells and nets created, pins reconnected, cells removed. Pins that need the reset, the
   scan enable or a constant take the nearest driver of that net's buffer tree with a free load
   within 100 um, or a buffer of their own (17).
#. Scan: the 318 new flops swapped to scan flops and stitched into the nearest clk chain that is
   less than 4 flops over the shortest, so the 8 clk chains hold 1,108 to 1,112.
#. Placement: each new cell starts at the centroid of its placed neighbours, the controller's
   registers above the SRAM row, and is legalized with every 1.0 cell locked; 443 of the 1,153
   cells ended in the channels.
#. Clock: each macro's A_BIST_CLK joins its A_CLK net. Three of the six macros of
   ``clknet_leaf_1_clk`` moved with both pins to a new buffer on its parent net, so no clock net
   has more than 8 sinks. The new flops hang on a small subtree of their own (40 buffers), hooked
   to the 1.0 tree at three points chosen so that their arrival is that of the nearest 1.0 leaves,
   and each new clock gate is cloned once per group of at most 8 sinks (33 clones).
#. Spares: 520 cells (inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, buffers and resettable
   scan flops) with 160 tie cells in 40 islands on an 8 x 5 grid over the logic band, each at the
   least crowded place within 60 um of its grid point, FIXED.
#. Repair of the new and touched nets on global-route estimates, with margins for sign-off's slow
   corner: 1,123 buffers and delay cells.
#. Routing: incremental global route, the wires of nets that lost or moved a pin destroyed, then
   detailed route, the router's repair on extracted parasitics (800 cells) and a trim of the SRAM
   clock (one buffer in front of the macros of ``clknet_leaf_1_clk``, which were 1.000 ns ahead).
   0 violations, 0 antenna violations.
#. Fill again: 314,761 fill cells of 1.0 kept on their sites, 2,215 added.

Findings on the way
===================

* Hanging each group of new flops straight on the nearest 1.0 clock net pushed the 1.0 flops'
  mean arrival up by 0.1 ns and the SRAM advance past 1.0 ns. The subtree of its own fixed it.
* A first run on the real patch gave the new sinks 1.6 ns of clock slew (large gated groups on one
  gate). Cloning the gates per group of 8 took it to 0.080 ns, under the 1.0 tree's 99th
  percentile of 0.110 ns.
* Destroying and relaying the clk trunk ``clknet_1_0__f_clk``, which only gained a sink, gave it
  2.6 times its resistance and made the SRAM clocks 0.35 ns late. Nets that only gain pins now
  keep their wires and are extended.
* Coupling from the new wires made the 1.0 flops' clocks about 55 ps later after routing, which
  no estimate before routing showed, so the route stage measures the SRAM advance on the
  extracted slow corner and trims it.
* The controller's cells start at the centroid of their 1.0 neighbours, which lie in the ring node
  and the control unit, so the controller stands in the north-west of the logic band, and its
  nets to the channels are long. A trial with centroids over the new cells too placed it further
  toward the middle but added as many repair buffers (886 + 959 against 1,123 + 800) and lost
  0.1 ns of setup, so it was not kept.
* Global routing starts from about 700 tracks of overflow around the channel mouths and clears
  it by rerouting the nets around the congestion, so 897 nets of 1.0 keep their pins but changed
  wiring, and 760 gained or lost pins. The signal wire length grew from 2.87 to 3.55 m.

Figures
=======

The ECO column is the whole sign-off of ``signoff/tusker_cge-eco1.toml`` on this layout with the
sources and bench of f087ddb, which ended in SIGNOFF PASS (30 passed) and wrote the configuration's
rows of ``runs/signoff.csv`` (``--record``). The 1.0 column is that release's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Setup slack slow / typical / fast (ns)
     - +0.790 / +1.824 / +2.193
     - +0.439 / +1.663 / +2.036
   * - Hold slack slow / typical / fast (ns)
     - +0.291 / +0.140 / +0.045
     - +0.270 / +0.146 / +0.046
   * - Shift setup slack, slow (ns)
     - +3.654
     - +2.416
   * - SRAM clock advance, slow / fast (ns)
     - 0.964 to 0.985 / 0.411 to 0.441
     - 0.887 to 0.982 / 0.383 to 0.419, A_CLK and A_BIST_CLK
   * - SRAM input hold, slow / fast (ns)
     - +0.323 / +0.139 (352 pins)
     - +0.279 / +0.105 (960 pins)
   * - Cells added, removed, moved (sign-off's frozen check)
     -
     - 3,872, 641, 0
   * - Power on the workload, typical (mW)
     - 37.99
     - 40.15 (the part before the memory test)
   * - Static drop VDD / VSS on the workload
     - 0.988 / 0.915 mV
     - 1.99 / 1.19 mV (0.17% / 0.10%)
   * - Clock gating
     - 90.1% of 8,565 clk flops
     - 89.3% of 8,883 clk flops
   * - Scan chains (clk)
     - 1,070 or 1,071 flops
     - 1,108 to 1,112 flops

The ECO's own cell report lists 3,873 added cells: 1,136 of the patch, 1,923 repair buffers and delay cells (229 of them delay
cells for hold), 83 clock buffers, 33 clock gate clones, 17 buffers on the reset and scan enable
trees, one antenna diode, and 520 spare cells with 160 tie cells. The plan's estimate was 1,000 to
1,500 cells. Most of the excess is repair on the long nets from the controller to the channels and
on the fanout of the stream's even and odd values to 64 pins a pair.

A first whole sign-off on the same layout, before the bench was corrected, passed every check but
coverage and mutants, whose memory test bench still expected a report on the four unread bits of
each lane, and the record, which had no row for the configuration yet.

Not run
=======

* A_BIST_EN has no timing check in the SRAM's Liberty, so its path is untimed. The controller
  keeps the idle cycles around its changes, which the bench asserts.
* The extra DRC rules of the kit were left out of this record's sign-off, as in the release 1.0
  run. They ran later on the same DEF in a drc run of their own and found no marker (run record
  drc-extra-rules, "Release 1.1 layout").
