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
