Design review
=============

The plan was reviewed before any design work by reading and recomputing it: area and pin counts
against the floorplan, budgets across boundaries and corners, the clock and power plans and the
design's own hazards. Every finding below gave a failing case in the plan as it then stood. The plan
was fixed, and the last column names the test or run that shows the fix. A second reading of the
plan and the requirements gave cases 12 to 16, which are handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bank address was registered in the channel and the SRAM was counted as if that register
       were its input latch, so a sample reached its bin 7 edges after the bank address, over the
       bound of 6, and the 6-cycle drain no longer covered the pipeline.
     - high
     - Tile select and steering share edge 4 with the horizontal interpolation, so the bin is written
       5 edges after the bank address.
     - Assertion in ``tusker_cge`` (read issue to sample exactly 5 edges), active in every bench run;
       timing report of the edge-4 stage.
   * - 2
     - The core was made 1.6:1 and the 30 um ring margin added outside it, so the outline came out at
       1.573:1.
     - high
     - The ratio applies to the outline, and the core is derived from it.
     - ``scripts/check_floorplan.py`` reads DIEAREA from the placed DEF (CI).
   * - 3
     - ``rst_n`` alone at beat 200 of a tile with the next request accepted left the DMA owing 824
       beats, which the loader took as the next run's tiles with no status.
     - high
     - The DMA and the command peer share ``rst_n``; every request carries a 2-bit tag that the DMA
       returns on ``tile_tuser``; the loader drops stale beats and flags a ``tlast`` off beat 512.
     - Bench runs engine_reset (rst_n at beat 200 with the next request accepted, and in the cycle
       of a tile request handshake) and stream_errors (stale tag, early and late tlast).
   * - 4
     - A one-domain reset cleared one side of the mailbox handshake, so the other side saw a new
       request (a write of zeros to caliper 0) or replayed the last one.
     - high
     - Each side tracks the other's toggle while the other is in reset and for four cycles after its
       own reset, and a pending transaction ends with an error status. See also case 12.
     - Bench runs ring_reset, engine_reset and reset_lengths, which sweep each reset alone and both
       together over every clk cycle of a mailbox write.
   * - 5
     - With the tile origin at floor(center) - 32, every axis-aligned 64-bin caliper saturated, and a
       caliper that locked onto dust was re-placed outside its own tile.
     - medium
     - The origin comes from the caliper's sample bounding box, the ring refuses a caliper whose box
       exceeds 63 px, and every tile is requested on the caliper's actual position.
     - Bench run geometry (and stalls, which repeats it under DMA gaps and backpressure).
   * - 6
     - A 0.3 ns SRAM clock advance left -0.34 ns of hold on the SRAM inputs at the slow corner, and
       -0.13 ns at the fast one, on 352 pins.
     - medium
     - An advance of 0.8 to 1.0 ns at the slow corner, with hold cells in the channels as the fallback.
     - ``make sram-clock-final`` on the final layout: advance 0.964 to 0.985 ns at slow, hold at the
       352 SRAM inputs +0.323 ns (slow) and +0.139 ns (fast), no hold cells (runs/signoff-final.rst).
   * - 7
     - A circle of 3 calipers with one edge missing, an empty frame, or every residual above the Tukey
       constant left a singular system, and the divider's all-ones result moved every caliper to a
       saturated point.
     - medium
     - The solve checks the count of points with non-zero weight and a determinant floor, and ends the
       run with a fit-failed status and the previous fit.
     - Bench run singular.
   * - 8
     - With the early tile request, a 1-caliper model could not load its next tile within
       250 + 24 cycles.
     - medium
     - The refit is measured from the last sample to the tile request of the first re-placed caliper,
       and the unhidden tile load is reported on its own.
     - Bench runs limits and workload (16 calipers over 4 iterations, a 2-caliper line and a
       3-caliper circle). A 1-caliper model cannot solve at all (a fit needs 2 or 3 points), so it
       ends with fit failed, which limits checks.
   * - 9
     - The next caliper's first line overwrote bins 0 to 4 before the peak at bin 2 was read, a short
       caliper read a stale bin of a longer one, and L of 2 to 4 could never give a peak.
     - medium
     - The peak search covers bins 2 to L-3 and keeps d[k-1], d[k] and d[k+1] of the running peak,
       and L runs from 5 to 64.
     - Bench run profile.
   * - 10
     - Four pairs with fixed 80 um gaps were 1,906.56 um wide, so at CALIPERS = 16 the outer channels'
       nets had to leave through the inner gaps.
     - medium
     - The pairs leave five equal gaps derived from the frozen core width.
     - Floorplan, global and detailed route at CALIPERS 16, 32 and 48 (runs/calipers-sweep.rst).
   * - 11
     - Metal5 straps east to west ran beside the Metal1 rails and never crossed them.
     - low
     - TopMetal1 straps reach the rails through via stacks, and Metal5 straps stand only over the SRAMs.
     - IR drop in the sign-off with the drop map read for the SRAM rows and the logic band
       (runs/signoff-layout-groups.rst, runs/signoff-full.rst).
   * - 12
     - Both mailbox flops of the clk side were cleared by ``ring_rst_n``; with reset-tree skew one
       cleared before a clock edge and the other after it, and their XOR was a new request.
     - high
     - Each side's flops are reset only by their own reset. The other reset is synchronized in two
       stages and used as a synchronous clear, while the request passes three, so the clear blocks
       the strobe at least one cycle before the cleared toggle arrives.
     - Bench runs ring_reset and engine_reset (mailbox reset sweeps); crossings check of the
       sign-off.
   * - 13
     - A 5x1 caliper after a 64x16 one delivered its peak while the previous edge was still in the
       edge locator and the fit engine, and one edge point was lost.
     - medium
     - Peak, edge locator and fit engine pass results by valid and ready, and the sequencer starts a
       caliper's last line only when the peak register is free.
     - Bench run profile (a 5x1 caliper right after a 64x16 one).
   * - 14
     - An edge at the start of a caliper (g = 400, 200, 100) was accepted at bin 2 although it is not
       a local maximum, giving a false sub-pixel offset of +1.5 or a division by zero.
     - medium
     - A bin becomes the peak only if its filtered derivative is at least that of both neighbours
       and greater than one of them; otherwise no edge is reported.
     - Bench run profile (an edge before bin 1 with no local maximum).
   * - 15
     - The repeated pixel past the tile's last column shifted the sub-pixel result of a 64-bin
       caliper at x = 100.5 by -6/64 px with no status.
     - medium
     - Samples that use a repeated or saturated pixel taint their bin, and the peak search stays
       three bins away from a tainted bin.
     - Bench run profile (edges at bin 61 beside the replicated column and row).
   * - 16
     - A ring frame cut by ``ring_rst_n`` resumed in mid-packet after release, and its payload was
       decoded as a header.
     - medium
     - After its reset the node ignores ring input until it sees an idle cycle, so a cut frame is
       dropped whole. The master and every node share ``ring_rst_n`` and the master waits 8 ring_clk
       cycles after release (integration notes).
     - Bench run ring_reset (a frame cut by ``ring_rst_n``).

Memory test (release 1.1)
-------------------------

The plan's section for release 1.1, the memory test made as an ECO on the release 1.0 layout, was
reviewed in the same way against the requirements and the released design's documents and
reports. It gave cases 17 to 21.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - With each macro's A_BIST_CLK on its A_CLK net, the 1.0 leaf buffer that drives A_CLK of six
       macros would drive 12 clock pins, over the Liberty fanout limit of 8.
     - high
     - A new buffer on that leaf's parent net (4 loads in 1.0) takes three macros with both clock
       pins, so each macro's two clock pins stay on one net.
     - The sign-off's electrical check on the ECO layout; the SRAM clock check extended to
       A_BIST_CLK.
   * - 18
     - Registering the 77-bit BIST stream in four channels takes 308 flops, while the channels' clock
       leaves have about 11 free slots and the die about 130.
     - high
     - Data and mask travel as one even and one odd bit value, about 19 flops a pair, and the ECO
       adds clock buffers on nets with spare fanout, built to the channel leaves' latency.
     - Fanout and port-register skew in the sign-off, SRAM input hold at the fast corner, and the
       added clock cells listed in the ECO's frozen exceptions.
   * - 19
     - A ring write reaching the register file in the cycle a command is taken is carried out, so a
       test start and a RUN in that cycle would both be accepted, and the run's tiles would meet
       arrays held by the test.
     - medium
     - The command wins. A start is refused with status 1 when a command is taken in the same
       cycle, and cmd_ready is low from the cycle after the start reaches the register file.
     - Extra bench run sweeping a start across every cycle around a RUN command, each followed by
       a run exact against the model.
   * - 20
     - New registers at 0x00A would break the 1.0 registers case, which writes 0x00A, 0x00F, 0x010
       and 0x0FF and expects them refused, and could start a test in its middle.
     - medium
     - The registers sit at 0x020 to 0x023, which that case does not probe.
     - The 1.0 registers case unchanged and passing, and a new case that probes the rest of the
       unmapped range.
   * - 21
     - Every clk flop resets asynchronously, so ``rst_n`` between two operations would clear
       A_BIST_EN one cycle after an operation, which the datasheet forbids, and the Liberty gives
       A_BIST_EN no timing check.
     - medium
     - A_BIST_MEN and A_MEN clear asynchronously, and A_BIST_EN falls at the second clk edge after
       ``rst_n``, from flops without a reset.
     - ``rst_n`` and ``ring_rst_n`` alone at several points of a test, with the rule asserted on
       every macro in every run and the next run exact against the model.

STATUS clear and revision (release 1.2)
---------------------------------------

The plan's section for release 1.2, the STATUS change made as a metal-only ECO on the spares of
release 1.1, was reviewed in the same way. It gave cases 22 to 24. The review also recomputed the
spare budget (about 20 gates, most of them NOR2, within four islands), the load of the longest new
net (about 120 fF against the slow Liberty's 0.3 pF) and the need for a decode of all 10 address
bits, since a partial one would also answer at 0x020 or 0x100; none of these gave a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A revision in ID[15:8] would make ID read 0x7C6E1210. The testbench and any driver take
       CALIPERS from ID[15:0], so the walk over the caliper entries would run to entry 4,624 and
       get status 2 at entry 16 (address 0x120, unmapped with CALIPERS = 16).
     - high
     - ID stays 0x7C6E0000 + CALIPERS, and the revision is STATUS[31:24] (0x12), which reuses the
       STATUS read decode.
     - The 1.0 runs unchanged with their ID reads, and a read of STATUS[31:24] in the 1.2 bench.
   * - 23
     - The plan had a refused STATUS write set STATUS[2] "like every refused write", but in 1.1 only
       a write refused because a command is being processed sets it. A write to MBIST_CONTROL
       during a test and a start refused against a command answer status 1 and leave it, and no
       status 2 refusal sets it.
     - medium
     - Only a write refused because the engine is busy sets the flag. A STATUS write during a
       memory test or in the cycle a command is taken is done as when idle.
     - The 1.1 race run unchanged, and 1.2 runs that clear the flag during a test, in the cycle a
       command is taken and while a command runs (status 1, flag still set).
   * - 24
     - The registers case is written by the reference model, which answers a STATUS write with
       status 2. With only the RTL, bench and cases patched, that case would have to be edited by
       hand and would no longer match the model bit for bit.
     - medium
     - The model joins the patched copies, and the copy's cases are all written again from the
       patched model by make.
     - The patched model's own unit tests and the regenerated registers case, run by the 1.2
       bench.

The 135 MHz grade (release 2.0)
-------------------------------

The plan's section for release 2.0, a full rebuild of release 1.2's function at 7.40 ns in release
1.2's outline and pins, was reviewed in the same way. It gave cases 25 to 28. The review also
recomputed the SRAM read (0.03 ns before the advance, which the rise to 1.1 to 1.3 ns covers, while
the SRAM input hold only gains), the bin accumulate (about 4.6 ns in about 6 ns), hold at the tile
pins (+0.054 ns at the fast corner in release 1.0, within the flow's repair), the power (about
46 mW, drop near 0.2%), the goals on release 1.2's die width, height and area, and the refit margin
(26 cycles of overhead against 250). None of these gave a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Making main's sources release 1.2's would break the flows of 1.0 and 1.1 that read them. The
       1.0 design file lists 22 RTL files without sram_bist.sv and the 1.0 bench, so 1.0's
       synthesis, bench and design checks would fail. The 1.1 step applies its patches with
       ``patch --forward``, which exits 1 on sources that already hold them. Reversing the patches
       on the grade's RTL would give 1.0 with the grade's timing changes, not 1.0.
     - high
     - Main carries the grade alone, and its ``make signoff`` builds and signs off the grade only.
       Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits (92a6c7f, 6fa0a95,
       9cefd77), whose clean-clone rebuilds are recorded.
     - CI and ``make signoff`` on a clean clone of the grade; the README's rebuild line for each
       release.
   * - 26
     - The plan gave about 55% at the floorplan, while the floorplan check holds the placed design
       to 53% +- 1 of the frozen core. 54% leaves about 865,700 um2 of standard cells beside the
       SRAMs, and release 1.0 used about 812,800 um2 (52.1%), so the memory test, the 520 spares and
       any upsizing at synthesis must fit in about 52,900 um2.
     - high
     - Standard-cell area at the floorplan is budgeted at most about 865,700 um2 with the memory
       test and the spares in it, and checked at the first synthesis. Timing is closed in the RTL
       and by placement rather than by upsizing the whole design. The band is unchanged.
     - The floorplan check in CI on the grade's first placed run: 53.74% with the spares (run record
       grade-layout).
   * - 27
     - Port budgets scaled to 65% and 45% of 7.40 ns (4.81 and 3.33 ns) would have a tile output
       valid 2.59 ns after the edge, 0.72 ns later than the SoC's 5.53 ns path from the DMA's FIFO
       across the pixel memory allows, and would take 0.50 ns from the command and result peer.
     - high
     - The grade keeps 5.53 and 3.83 ns, which leave 1.615 and 3.315 ns from pin to flop and from
       flop to pin. The tile registers are placed within about 100 um of their pins, since release
       1.0's tile inputs, about 1 mm away, would have only about +0.26 ns at 7.40 ns.
     - Sign-off's sdc and slack checks on the tile, command and result ports at 7.40 ns.
   * - 28
     - The memory test's bound of 11,800 cycles stood only in the ECO configurations of releases 1.1
       and 1.2, which leave main, while the grade moves the memory test controller and may pipeline
       its broadcast. A longer test would pass the grade's sign-off unseen.
     - medium
     - The grade's limits hold bench_mbist_cycles to 11,800.
     - The goal bench_mbist_cycles in the grade's sign-off (tusker_cge-f135).

Power recovery (release 2.1)
----------------------------

The plan's section for release 2.1, release 2.0 with less power and no other change for its users,
was reviewed in the same way. It gave cases 29 to 33. The review also recomputed the read reuse
from the sample order (a third to a half of the reads), the idle arrays' clock energy (0.13 mW)
and the gating share that the listed registers give (about 93%). None of these gave a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Sign-off prices an SRAM's clock from the duties of A_MEN, A_WEN and A_REN as if they were
       independent. Release 2.0's duties (0.628, 0.361, 0.639) give 19.8 pJ an array a cycle and
       21.8 mW for eight, charging 14.5% of the cycles at the 47.6 pJ of a state the design never
       enters, while its real 0.361 writes, 0.267 reads and 0.372 idle clocks a cycle come to
       25.0 pJ, 27.4 mW. A_REN high only for reads would drop sign-off's figure by about 6.4 mW for
       a real saving of 0.13 mW, and a target on sign-off's figure would be met by pin duties.
     - high
     - A project script counts each array's writes, reads and idle clocks in sign-off's power
       window and prices them from the typical Liberty. The block figure is sign-off's less its
       array internal power plus the count, both are reported, and the target is 10% under
       release 2.0 counted the same way.
     - ``make array-power`` on release 2.0 (27.48 mW of arrays, 51.12 mW counted against sign-off's
       45.45 mW), seen to fail on a missing window and an unread line; sign-off and the count on a
       layout with only the A_REN change (sign-off -6.08 mW, arrays -0.13 mW) (run record
       power-baseline).
   * - 30
     - A fit engine gate closed while no edge point or solve is pending misses the sequencer's
       one-cycle geometry request after the first solve of a refit (8 calipers, 2 iterations), so
       geo_delay and geo_pending never take it and the sequencer waits in SETUP_GEOMETRY for ever.
       The same gate accepts an offered edge point (edge_ready is combinational) without
       recording it, drops the run start, final and finish tasks, and freezes the result stream
       under back-pressure.
     - high
     - The coarse gate is open whenever an input event can reach the unit or any of its state is
       pending: run start, iteration start, the geometry request and its delay, an offered edge
       point, every pending flag, the core busy, the result stream and reset. The sampler and the
       profile get no coarse gate.
     - The locked bench's workload (refit 224 cycles), singular and stalls runs; the coarse gate
       check bound into the fit engine in every run of the main bench (``tests/bench``), seen to
       fail on a copy without the geometry request term.
   * - 31
     - A loader gate opened by tile_req_valid never opens, because the loader itself raises the
       first request of each run while nothing streams. A gate that stops at the stream's end
       leaves the stash's last words (up to 8 cycles) and the 8-edge finish count undone, so the
       slot never fills. tile_tready is high from reset, so a gate opened from a registered tvalid
       misses beat 1, and a gate open only while a request is outstanding misses the rule that a
       beat with no request is taken, dropped and flagged.
     - high
     - The 132 tile port registers stay ungated. The loader's gate is open on a load request,
       tile_req_valid, a non-zero queue, a valid stash entry, the finish count, a beat in flight
       and reset, and also on a run start and a slot release, without which the release at the
       end of an iteration was lost and the workload stopped.
     - The locked bench's stream_errors, stalls and workload runs (first_tile_cycles 530); the
       coarse gate check bound into the loader in every run of the main bench, seen to fail on a
       copy without the load request term.
   * - 32
     - The locked bench's engine_reset, ring_reset and reset_lengths runs start flops at random
       values. With a seed that starts a reset synchronizer's output at 0, the synchronized reset
       has no falling edge, and a flop behind a gate that is closed during reset keeps its random
       value (release 2.0 met this with seeds 3, 6 and 7). The plan's coarse gates, closed in reset
       by their own condition, sit above release 2.0's nine reset-opened gates, and the new
       ring_clk gates sit over the ring node's state.
     - high
     - Every new gate, fine or coarse, on either clock, is also open while its domain's
       synchronized reset is asserted.
     - The reset runs of the three benches with seeds 1 to 10 on the RTL, and the reset check
       (``make reset-xcheck``) on the RTL and both netlists.
   * - 33
     - Release 2.0's worst setup path (+0.284 ns at slow) and the worst path into every mid_top
       and mid_bot bit start at the sideband bits cap_xi[1] and cap_slot, which drive every
       steering multiplexer through about 1.5 ns of repair buffers, with the launch clock 0.27 ns
       after the capture clock. Moving gates and thinning the tree moves that skew against 0.284 ns
       of margin, and moving the sampler does not cut the fanout.
     - medium
     - The steering selects are decoded into one-hot registers, one for each pixel, at the last
       sideband stage from a seven-bit field decoded at the bank-address edge, so each select
       drives only its own pixel's AND-OR.
     - The slack into mid_top and mid_bot at the first placement and the repair cells on that
       logic; sign-off setup at slow with the new clock tree (run record power-layout).

Compact derivative (release 3.0)
--------------------------------

The plan's section for release 3.0, release 2.1's netlist in an outline 15% smaller beside the full
outline, was reviewed in the same way. It gave cases 34 to 38. The review also recomputed the
outline arithmetic (2,545,695 um2 at 1.6:1 within the goal), compared the compact limits with the
full outline's, checked the placer's density (minimum feasible about 0.53 against the 0.62 set),
the pin spans on the shorter edges (the tightest, 34 east pins in 126 um), the sliced columns, the
fence and the spare islands on the shorter band, and the rebuild of older releases in a clone with
no lock beside it. None of these gave a failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - A row of four facing pairs leaves core width - 1,666.56 um of gaps for every channel net,
       since the SRAM blocks Metal2 and Metal3 and most of Metal4: 462 um in the full outline and
       291 um in the compact core. Release 2.1 already has most of its congested gcells in the
       gaps (tightest 121%) and 837 gcell edges over the derated capacity after global route.
     - high
     - The SRAMs are turned a quarter, each pair facing across a vertical channel that opens north
       into the logic band (100.68 um channels, 8.16 um gaps, outer pairs on the core edges).
       Three arrangements were tried by floorplan, global placement and global route before any
       other work.
     - Run record compact-trials: the row of pairs in the compact core (23 edges short of tracks,
       tightest 149%), the columns with 80 um channels and 35.5 um gaps (0 short, 106%) and the
       chosen columns (0 short, 108%), the last routed with no violation; sign-off's routing check
       on the compact (run record compact-layout).
   * - 35
     - The grid places TopMetal1 straps from the core origin at 75.6 um. A gap between SRAMs has
       no Metal5 straps, so its rows reach the grid only through a TopMetal1 strap in the gap, and
       five equal gaps of 58 um would leave one gap with no VSS strap and one with no VDD strap.
     - high
     - Every row segment has a strap of each net over it. In the compact the gaps hold no rows
       and every channel is wider than one pitch and a strap (77.8 um); the pitch stays 75.6 um.
     - ``scripts/check_straps.py`` in ``make floorplan-check`` on both outlines, seen to fail on a
       58 um segment crossed only by a VDD strap (``make straps-test``) and on the 26.88 um row
       segments left in the 35.5 um gaps of the second trial; sign-off's grid check.
   * - 36
     - ``signoff/common.toml`` listed the feed points by coordinate and every configuration
       includes it. On the compact die 40 VDD points and 12 VSS points land on no wire, so the
       drop check of both compact levels would fail or not run.
     - high
     - One feed list per outline, ``signoff/feed-full.toml`` and ``signoff/feed-compact.toml``,
       written by ``scripts/feed_points.py`` from the built grid at the SoC's 200 um TopMetal2
       pitch. The full outline's list is the old one, point for point.
     - ``make feed-points`` on both outlines, seen to fail on a list with one point moved;
       sign-off's drop check on both outlines, the full outline's figures unchanged.
   * - 37
     - Release 2.1's tree builder reports 143.0 ps among the flops while sign-off reports 0.206 ns
       of clock skew. A project skew check that agrees with sign-off fails the unchanged full
       outline, and one that measures something else puts a second skew figure in the README.
     - medium
     - The tree builder keeps its 150 ps target. Sign-off's clock skew figure is reported for both
       outlines and held to the specification's limit (section "The compact derivative (release
       3.0)").
     - Sign-off's clocks check and its skew figure on both layouts (run record compact-layout).
   * - 38
     - The statement of work fixes the outline at 53% of the core at RTL freeze, while release
       2.1's floorplan area fills 64% of the compact core. A compact band in the floorplan check
       would pass in CI, and the README's outline row would read as met.
     - medium
     - The compact is recorded in the specification and the README as a deliberate departure for
       the two compact levels only, with its figure against its own goal. The full outline keeps
       the 53% +- 1 band and stays the product.
     - The floorplan check's two bands (``--outline full`` 53% +- 1, ``--outline compact``
       64% +- 1) and the README's outline rows.

Edge point readout (release 4.0)
--------------------------------

The plan's section for release 4.0, the readout of the fit engine's edge store over the ring, was
reviewed in the same way. It gave cases 39 to 42.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - The edge store holds each point relative to REF_X and REF_Y. A readout in frame coordinates
       needs the run's reference latched, 36 scan flops that the full outline cannot hold, or adds
       the current reference and is wrong after a REF write. With REF_X = 1,000 px in the run and
       a point at 1,010.5 px, a write of REF_X = 1,200 px before the readout gives 1,210.5 px.
     - high
     - EDGE x and y are the store's offsets, and software adds the reference that it wrote for the
       run.
     - The case files compare every EDGE word with the model after each main case, one of them
       with REF_X and REF_Y written after the run.
   * - 40
     - The full outline's core is frozen at 53.93% at the floorplan against the band's ceiling of
       54.00%, which leaves about 1,950 um2. 300 nand2_1 cells already reach 54.008%, and the same
       count in a usual mix of cells about 54.04%, so a readout of that size fails the floorplan
       check on the frozen outline.
     - high
     - The readout reuses the store's read mux and the control unit's read data mux, with no
       register array and no adder, and is budgeted at about 1,800 um2 at the floorplan. An
       overrun is recovered in the RTL or in the synthesis settings of logic off the critical
       paths, never by cutting function.
     - ``make floorplan-check`` on the full outline at the first synthesis, before any layout, and
       in the release run.
   * - 41
     - The plan switched the store's index to the readout on busy. An EDGE read accepted in the
       cycle a command is taken then found the fit engine's index in the next cycle, when its data
       are sampled, and returned caliper N-1's point with status 0.
     - medium
     - The accepted read loads the store's index register in its access cycle. The fit engine
       first reads the store two cycles after the command is taken, because run_start is
       registered from state CHECK.
     - Bench run edge_sweep (an EDGE read swept across each cycle around a RUN) and the assertion
       load_while_idle; the interface specification's table of requests that meet.
   * - 42
     - A readout of 16 calipers takes about 38 us, and the sequencer can take a RUN whenever the
       engine is idle. Word 0 of one run and word 1 of the next could both come back with status
       0.
     - medium
     - Both words of every EDGE register carry a 4-bit run count, advanced at each run start.
       Software keeps a readout only if every word has status 0 and one run count.
     - Bench run edge_interrupt (a RUN in the middle of a readout, two run counts).

Two points needed no change. An EDGE write while the engine is busy is refused with status 1 and
sets STATUS[2] under the rule that already holds for every write then (bench run edge_busy). An
error header changes no EDGE register, run count included, because the store's flags are cleared
and the count advanced only by run_start, which a bad command or a RUN with the model not valid
never raises.

Fit engine corrections (release 4.1)
------------------------------------

Four faults of release 4.0's fit engine program, each shown at the ports with calipers across
synthetic discs and lines, gave cases 43 to 46. The model runs the same program, so no generated
case could show them, and each test below is held to a figure of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - The circle solve rescaled its second-order terms by min(2g + 2, 0), up only. 15 points near
       the diagonals of a circle of R 688 px with the reference 15 px off the centre give Cxx' near
       2^22, det saturates, and the centre comes out 240 T off with a runout of 341 T. Tukey weights
       just under 1.0 in iteration 1 (TUKEY_RECIP 65535) move it by 568 T.
     - high
     - The rescaling goes both ways, so the largest term lies in [2^19, 2^21) and det below 2^22.
     - Geometry runs 0x34 and 0x35, held to a double-precision fit of the found points;
       model/test_fit.py, WeightSum.
   * - 44
     - The centre offsets saturated at 2^(b + 2) T and the radius terms earlier, with no flag. Twelve
       points over 21 degrees of a circle of R 1100 px, with the reference on the arc, read a
       diameter of 131,072 T (2048 px) for 140,894.
     - high
     - The offsets are formed in units of 2^(b + k - 21) T, k chosen from their numerators so that
       no radius term can saturate. A centre 2^18 T or more from the reference fails the solve
       before any result is written.
     - Geometry run 0x36 and singular run 0x55; model/test_fit.py, CentreRange.
   * - 45
     - The floor checks compared det and h, formed from rounded centred moments, with F^2 and F.
       With FIT_FLOOR = 0 four points on the corners of a square (Cxx = Cyy, Cxy = 0) passed a line
       fit on a residue of h = 1, and so did two identical points.
     - medium
     - det is compared with F^2 plus a bound on the rounding, rnd(max(sxx, abs(syy)) 4^g / 2^16)
       + 4, and h with F + 8. Arcs narrower than about 20 degrees with the reference at the centre
       can now fail with FIT_FLOOR = 0, as sets the solve cannot tell from singular ones.
     - Singular runs 0x56, 0x57 and 0x58; model/test_fit.py, Singular; 20,000 random singular
       sets in scripts/fit_accuracy.py, none of which passes.
   * - 46
     - The line's sign rule was applied to the 1.22 direction before its rounding to 1.14. An
       exactly vertical line of ten points kept a residue tx of a few units, which the rule made
       positive and the rounding made 0 beside ty = -1.0 (word 0x0000c000).
     - low
     - Both constructions of the direction give ty > 0, so t is turned round only when tx rounds
       to a negative 1.14 value. The re-placement's sign rule is applied to the direction as
       rounded to 1/64.
     - Geometry run 0x37 (word 0x00004000); model/test_fit.py, Direction.
