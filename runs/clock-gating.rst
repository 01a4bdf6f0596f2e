==========================================
Clock gating share on the final netlist
==========================================

We counted the flops behind a clock gate in the final netlist of the layout built by the flow at
3a1dd7e (the layout of signoff-full, CALIPERS = 16), with the script at 428f8a1:

.. code-block:: text

   make clock-gating

It read build/layout/final/results/ihp-sg13g2/tusker_cge/base/6_final.v and the slow Liberty of the
standard cells and the SRAM, took about 4 seconds and ended with:

.. code-block:: text

   clock gating: 6268 of 8565 clk flops behind a gate (73.2%), 1777 with an enable and no gate in 181 registers, 520 free-running

So 73.2% of the clk flops are gated. The 1,412 flops listed as findings below could take a gate
without an RTL change of function, which would bring the share to 89.7%.

Method
======

* Every flop's clock pin is followed back through buffers and inverters to clk or ring_clk. A
  ``sg13g2_slgcp_1`` output on the way marks the flop as gated, and the trace goes on from the gate's
  clock input. Any other cell, another port or an odd count of inversions fails the check.
* A flop has an enable when its D (the functional input, which the scan mux selects while scan_en
  is 0) equals its own Q for some value of the other inputs. The logic between Q and D is evaluated
  from the Liberty functions, with its other inputs taken as independent. Up to 16 such inputs are
  tried exhaustively, and above that 4,096 random patterns are used. The random patterns were needed
  for 117 flops (instruction, pending and the two divider remainders, mostly) and found a hold in
  every one.
* A flop that is neither gated nor holding is counted as free-running. The scan enable of every
  flop traces to scan_en.

Figures by unit
===============

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 16 14 10

   * - Clock
     - Unit
     - Flops
     - Gated
     - Enable, no gate
     - Free-running
     - Gated
   * - clk
     - u_control
     - 287
     - 0
     - 266
     - 21
     - 0.0%
   * - clk
     - u_edge
     - 299
     - 134
     - 165
     - 0
     - 44.8%
   * - clk
     - u_fit
     - 2,466
     - 1,776
     - 682
     - 8
     - 72.0%
   * - clk
     - u_loader
     - 895
     - 688
     - 67
     - 140
     - 76.9%
   * - clk
     - u_model
     - 1,196
     - 1,024
     - 16
     - 156
     - 85.6%
   * - clk
     - u_profile
     - 1,695
     - 1,690
     - 2
     - 3
     - 99.7%
   * - clk
     - u_reset_clk
     - 2
     - 0
     - 0
     - 2
     - 0.0%
   * - clk
     - u_ring
     - 93
     - 0
     - 85
     - 8
     - 0.0%
   * - clk
     - u_sampler
     - 144
     - 78
     - 0
     - 66
     - 54.2%
   * - clk
     - u_sequencer
     - 836
     - 325
     - 494
     - 17
     - 38.9%
   * - clk
     - u_tiles
     - 652
     - 553
     - 0
     - 99
     - 84.8%
   * - clk
     - total
     - 8,565
     - 6,268
     - 1,777
     - 520
     - 73.2%
   * - ring_clk
     - u_reset_ring, u_ring
     - 217
     - 0
     - 189
     - 28
     - 0.0%

No flop sits at the top level. The free-running flops load on every cycle, for example the
synchronizers, the valid pipelines, the command capture, the SRAM address and enable registers,
the loader's beat register, the sampler's one-hot bin and the caliper table's read data.

Registers with an enable and no gate
====================================

The enables and reasons below were read from ``rtl/*.sv`` and ``tools/synth.tcl``. The synthesis script
infers no gates, so every gate in the netlist is a ``clock_gate`` instance of the RTL. Five
modules have no such instance at all: control, ring_node, fit_engine, fit_divider and
fit_multiplier.

We count a register as a finding when it is 8 bits or wider and all of its bits load under one
enable, so that one gate could replace its hold muxes. The gating cell (30.8 um²) costs about
three a22oi hold muxes, so narrower registers were not looked at for a shared enable.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 14 50 8 28

   * - Unit
     - Registers
     - Width
     - Enable
   * - u_fit
     - u_core.u_multiplier stage 1: sum1_q, carry1_q, shift1_q, negative1_q, destination1_q,
       to_moment1_q
     - 110
     - issue
   * - u_fit
     - u_core.u_multiplier stage 2: low2_q, low_carry2_q, sum2_q, carry2_q, shift2_q,
       destination2_q, to_moment2_q
     - 86
     - stage1_valid
   * - u_fit
     - result_q (four 32-bit words)
     - 128
     - out_strobe and the word's select, one per word
   * - u_fit
     - geo_cx, geo_cy, geo_dx, geo_dy
     - 52
     - out_strobe and the select
   * - u_fit
     - entry_cx_q, entry_cy_q, entry_dx_q, entry_dy_q
     - 52
     - geo_delay[1]
   * - u_fit
     - found_q
     - 8
     - run start or a found edge
   * - u_fit
     - u_core.instruction, u_core.pc
     - 58
     - start or issue
   * - u_fit
     - u_core.u_divider: divisor_q, quotient, quotient_bits, remainder
     - 96
     - start, active or final_step
   * - u_sequencer
     - length_dx, length_dy, width_dx, width_dy, extent_x, extent_y, corner_x, corner_y, start_x,
       start_y, box_pixel_x, box_pixel_y, tile_x, tile_y, relative_x, relative_y
     - 256
     - one setup state (and product_step) each
   * - u_sequencer
     - entry_cx, entry_cy, entry_dx, entry_dy
     - 52
     - SETUP_ENTRY in iteration 0, or a geometry answer
   * - u_sequencer
     - load_x, load_y
     - 24
     - handoff
   * - u_sequencer
     - sat_count
     - 16
     - run start or a saturated sample
   * - u_edge
     - remainder, divisor, along_q, shift_x, shift_y, edge_x, edge_y
     - 150
     - one state of the locator each (remainder also on fits)
   * - u_control
     - frame_w_q, frame_h_q, ref_x_q, ref_y_q, tukey_c_q, tukey_recip_q, threshold_q, fit_floor_q
     - 136
     - a register write to its address
   * - u_control
     - reg_rdata, skid_data, run_tag
     - 72
     - access_q, a push into a full output, cmd_taken
   * - u_ring
     - reg_addr, reg_wdata, resp_rdata_clk
     - 74
     - req_event, reg_done
   * - u_loader
     - tile_req_x, tile_req_y, beat_count, drain_count
     - 42
     - launch, beat_match, drain

The multiplier stages are the plainest case, because the specification asks for gates on the
pipeline stages' enables and these stages load only on an issued multiply. Their narrow fields
are counted with the stage. The whole list comes to 1,412 flops.

Other registers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 60 8 18

   * - Unit
     - Registers
     - Flops
     - Reason
   * - u_sequencer
     - walk_x, walk_y, line_x, line_y
     - 84
     - enable is high on every idle cycle, because the walk follows the next slot's context
   * - u_control
     - result_data
     - 32
     - enable is high on every cycle that the result port is empty
   * - u_fit
     - u_core.pending
     - 31
     - enable differs per bit (scoreboard bit of each register)
   * - u_loader
     - stash_valid
     - 8
     - enable differs per bit (valid bit of each stash entry)
   * - u_model
     - g_entry[0] to g_entry[15].valid_q
     - 16
     - 1 bit each, loaded on the entry's select apart from its word gates
   * - u_sequencer
     - setup_state, slot_state, slot_armed, product_step, caliper, seq_index, geo_index, iteration,
       iter_number, entry_length_m1, entry_width_m1, entry_polarity, walk_bin, walk_line,
       walk_slot, peak_guard, geo_wait, load_req, load_slot, load_pointer
     - 62
     - narrow: state, counters and flags of 6 bits or less
   * - u_fit
     - task_q, index_q, geo_index_q, edges_seen, final_index, iteration_q, word_q, twelve run
       flags, u_core.running, and the divider's step, destination_q, done_index, active, overflow
     - 61
     - narrow
   * - u_control
     - state, count_q, iterations_q, kind_q, last_status, reg_status, bad_command,
       refused_sticky, result_valid, result_last, skid_valid, skid_last
     - 26
     - narrow
   * - u_loader
     - finish_count, finish_slot, next_tag, queue_count, queue_slot, slot_full, stale_beats,
       tile_req_tag, tile_req_valid, tlast_error
     - 17
     - narrow
   * - u_edge
     - state, step, quotient, negative, edge_found
     - 15
     - narrow
   * - u_ring
     - mailbox_state, hold_count, clk_track_count, access_abort, ack_toggle, reg_write,
       resp_status_clk
     - 11
     - narrow
   * - u_profile
     - peak_valid, search_busy
     - 2
     - narrow

Some narrow fields share an enable with a finding (entry_length_m1, entry_width_m1 and
entry_polarity load with the sequencer's entry, and the divider's destination_q with its
divisor), so they could join that gate.

Checks on bad inputs
====================

Each edited netlist below was written under build/gating/bad and run by hand. The first three
failed with exit 1, and the fourth changed the count as expected.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - clock buffer clkbuf_1_0_0_clk changed to sg13g2_and2_1
     - ``FAIL cell sg13g2_and2_1 (clkbuf_1_0_0_clk) on the path to clknet_leaf_140_clk``
   * - clock pin of u_control.access_q moved to rst_n
     - ``FAIL flop u_control.access_q$_DFF_PP0_ is clocked from rst_n, not a clock port``
   * - a line ``frobnicate the netlist;`` added
     - ``FAIL build/gating/bad/unparsed.v:62: unknown cell or statement frobnicate``
   * - gate u_edge.u_held_gate replaced by a buffer
     - u_edge 0 gated and 134 more free-running, 6,134 of 8,565 clk flops (71.6%)
   * - FINAL_NETLIST set to a missing file
     - ``missing build/gating/bad/none.v``, and make failed

Not checked
===========

* The share counts flops, not clock power. No activity was read, so how often each enable is
  low was judged from the RTL only.
* A hold is shown to exist in the logic between Q and D, with the other inputs of that logic
  taken as independent. It is not proven reachable from reset.
* The ring_clk registers (189 flops in u_ring with an enable) were counted but not listed, because
  the specification names no gate on ring_clk.

After the gates
===============

Every register group of the findings table was put behind a ``clock_gate`` in the RTL at 1de7350
(commits 11d45bb to 1de7350). The gate's enable is the group's load condition, and the registers
load on every gated edge with no hold branch left. A group whose bits load under different
conditions got one gate for each, so the sequencer's setup arithmetic has nine gates, the result
words four and the configuration registers seven. Control and the ring node took
scan_en as a new port. Narrow fields that sat in the same block with the same load condition
joined the gate (36 flops, such as the divider's destination_q, done_index, overflow and step, the
edge locator's quotient and step, and tile_req_tag).

We rebuilt synthesis to GDS with ``make final views`` and ran ``make clock-gating`` on the new
final netlist. It ended with:

.. code-block:: text

   clock gating: 7716 of 8565 clk flops behind a gate (90.1%), 329 with an enable and no gate in 91 registers, 520 free-running

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 14 14

   * - Unit
     - Flops
     - Gated before
     - Gated after
     - Before
     - After
   * - u_control
     - 287
     - 0
     - 212
     - 0.0%
     - 73.9%
   * - u_edge
     - 299
     - 134
     - 295
     - 44.8%
     - 98.7%
   * - u_fit
     - 2,466
     - 1,776
     - 2,382
     - 72.0%
     - 96.6%
   * - u_loader
     - 895
     - 688
     - 732
     - 76.9%
     - 81.8%
   * - u_ring (clk)
     - 93
     - 0
     - 77
     - 0.0%
     - 82.8%
   * - u_sequencer
     - 836
     - 325
     - 673
     - 38.9%
     - 80.5%
   * - clk total
     - 8,565
     - 6,268
     - 7,716
     - 73.2%
     - 90.1%

The other units did not change. The 1,448 new gated flops are the 1,412 of the findings and the 36
narrow ones. The 329 flops that still hold without a gate are the ones under "Other registers",
apart from the narrow fields that joined a gate. The sequencer's entry_length_m1, entry_width_m1
and entry_polarity stay as they were, because they load in SETUP_ENTRY of every iteration while
the entry loads only in iteration 0 or on a geometry answer.

Gates that also open in reset
-----------------------------

The first bench run after the change failed ring_reset and reset_lengths, the two runs that start
from a random state (``+verilator+rand+reset+2``):

.. code-block:: text

   MISMATCH at 33644.3 ns: tests/cases/singular.hex step 15: result word 0 is 10510205, expected 10510201

The extra bit is the stream error flag. The loader's beat count had started at 383 and was never
cleared. The synchronized reset rst_n_sync comes from a flop, and when that flop starts at 0 the
reset has no falling edge in simulation. A free-running flop still clears on its first clock edge
in reset, but a gated flop whose gate stays closed keeps its random start value. The old RTL passed
with seeds 1 to 8 of that run, and the changed RTL failed with seeds 3, 6 and 7.

The gates of the beat count and the drain count, which are used from reset on, now also open while
rst_n is low. The configuration registers are read back over the ring, so their seven gates do the
same. Every other new group is written before it is read. With this change ring_reset,
reset_lengths and engine_reset passed with seeds 1 to 10, and ``make bench`` passed. In silicon
the reset clears every flop without a clock, so the extra term costs one OR gate for each of these
nine gates and changes no value.

Sign-off
========

``make bench`` passed with lines 99.6% and branches 98.3% covered and 96.7% of all mutants and
95.0% of control mutants caught (survivors 11 and 102). ``make synth eq`` passed both proofs.
``make signoff`` on the new layout took 11 minutes, and the sign-off command ended with:

.. code-block:: text

   SIGNOFF FAIL tusker_cge (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The project's own checks all passed (floorplan-check, sram-clock, scan-sim, reset-xcheck,
slices-check, clock-gating). The only failure is the record check, which compares the run's main
figures with runs/signoff.csv, written before the gates:

.. code-block:: text

   fail power_mw: 37.991, recorded as 47.099 (within 0.942)
   fail setup_slack_ns: 0.79018, recorded as 0.48267 (within 0.17)
   fail synth_cells: 36812, recorded as 39569 (within 791)

Six figures are outside the record's tolerance (cell area, excepted endpoints, power, setup
slack, synthesized cells and wire length). runs/signoff.csv has to be recorded
again from this layout before the sign-off can pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-full)
     - After
   * - Setup slack, func: slow, typical, fast
     - +0.483, +1.932, +2.209 ns
     - +0.790, +1.824, +2.193 ns
   * - Hold slack, func: slow, typical, fast
     - +0.253, +0.163, +0.059 ns
     - +0.291, +0.140, +0.045 ns
   * - Setup and recovery slack, shift: slow, typical, fast
     - +4.267, +5.960, +6.897 ns
     - +3.654, +5.567, +6.639 ns
   * - Clock skew, latency at slow, clock-pin slew at typical
     - 131 ps, 1.71 ns, 77 ps
     - 159 ps, 1.74 ns, 77 ps
   * - Port registers from the mean clock arrival
     - 66 ps
     - 83 ps
   * - Power on the workload run
     - 47.1 mW (macros 19.3, clock 8.5)
     - 38.0 mW (macros 19.3, clock 5.7)
   * - Static drop, VDD and VSS
     - 0.093%, 0.126%
     - 0.082%, 0.076%
   * - Synthesized cells, logic cells
     - 39,569, 37,613
     - 36,812, 35,056
   * - Cell area, utilization after routing
     - 959,466 um², 57.4%
     - 930,530 um², 56.3%
   * - DRC markers, LVS faults, router violations
     - 0, 0, 0
     - 0, 0, 0

The flow's own summaries of the same layout gave a setup WNS of +0.665 ns at slow and +2.062 ns at
fast, a hold WNS of +0.227 ns and +0.044 ns, and an SRAM clock advance of 0.903 to 0.916 ns at slow
and 0.390 to 0.417 ns at fast. The shift-mode setup figure is the recovery check from rst_n, and
the worst plain setup check in shift mode now ends at the enable of a configuration register gate
(rst_n to ``u_control.g_register_gate[9].u_gate.u_cell/GATE``, +4.691 ns at slow).

Power fell by 9.1 mW, 2.8 mW of it in the clock network. The clock skew of 159 ps is over the
150 ps that the clock tree builder was asked for. The sign-off sets no bound on skew, and the hold
slack stayed positive at every corner.

Not checked
-----------

* The equality of the new RTL with the old was shown by the bench only. A proof of the new
  synthesized netlist against the old RTL, with the clock gates read as enables and both resets
  named, ended without an answer after 15 minutes (no relation found between the registers, and
  no differing run). Synthesis and layout were proved equal to the new RTL.
* The register groups on ring_clk were left without gates, as before.
