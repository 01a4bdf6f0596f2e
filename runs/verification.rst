==========================================
Verification: coverage holes and survivors
==========================================

The bench passed with 98.9% of lines and 97.4% of branches covered, but no case placed a caliper
near a frame border, so the tile-origin clamp of the sequencer was never reached. The mutant run at
seed 1 left five survivors. We added cases to the generator and one bench sweep, and reran the CI
set (``signoff run signoff/tusker_cge.toml --only lock,design,bench,coverage,mutants``) and the
mutant draw at seed 2 (``--only mutants --seed 2``). No RTL or model file was changed.

What was added
==============

* limits: calipers whose boxes touch each border of a 720 x 700 frame (box corner at 0 or at the
  frame size less 64), cross each border and cross a corner, over 2 iterations. A shaft in the far
  corner of a 4095 x 4095 frame, whose edge points lie more than 2048 px from the fit reference and
  are clamped (moment flag, fit failed). A caliper near the shaft centre that faces outward and
  looks for a falling edge, so it never finds one in 3 iterations and is re-placed from its own
  previous re-placed centre. The 16-caliper circle again with the reference moved by half a pixel,
  which flips bit 5 of every stored relative point.
* profile: ten single-line calipers across a faint edge (700 against 500, blur 12, noise 4,
  threshold 100). Their peaks are a few hundred with curvatures below 1,024, so the low bits of
  g move the sub-pixel offset.
* singular: a good 3-caliper circle against a determinant floor of 2^23, which saturates and
  fails the fit.
* registers: every entry just inside and just past the span limit on each axis, for L - 1 = 61
  and 58.
* forwarding run: the second request of an overrun moved one ring_clk cycle later at a time, up to
  the point where it still ends before the first response would leave. With a response latency of
  12 cycles that is 4 gaps, and in 3 of them the first response is ready before the second request
  ends, so the status-4 response waits behind it. The bench fails if no gap reaches that state.

The generator checks each of these (for example that the tile origins sit on all four borders and
that the boxes cross all four). Before committing, each new test was run against a copy of the RTL
with the survivor's change put in by hand, in a build of our own:

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - Result
   * - place_write dropped from point_write (fit_store)
     - limits
     - fail: word 0 10250780, expected 10250680; tile request 20 at (249, 661), expected (724, 657)
   * - held_b bit 2 inverted (edge_locator)
     - profile
     - fail: word 4 00000209, expected 00000208
   * - overrun_valid not held (ring_node)
     - forwarding
     - fail: a response is missing with 2, 3 and 4 idle cycles between the requests
   * - none
     - all 12 runs
     - pass, 14 s in all on our build

The two seed-2 survivors that got tests were first tried on the model (with bit 5 of entry 8's y
forced to 0, the new limits run makes different tile requests) and then by the seed-2 draw again,
which catches both.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first bench's last runs)
     - After (0d5faba)
   * - Lines covered
     - 98.92% (2,193 of 2,217)
     - 99.55% (2,208 of 2,218)
   * - Branches covered
     - 97.39% (1,194 of 1,226)
     - 98.21% (1,204 of 1,226)
   * - Mutants, seed 1, all
     - 27 of 30
     - 29 of 30
   * - Mutants, seed 1, control
     - 18 of 20
     - 19 of 20
   * - Mutants, seed 2, all
     - 27 of 30 (at 64697eb)
     - 29 of 30
   * - Mutants, seed 2, control
     - 20 of 20 (at 64697eb)
     - 20 of 20
   * - Bench runs together (sign-off's rtl_simulation_s)
     - not read
     - 19.3 s

The bench figures did not move: caliper_cycles 537, refit_cycles 218 for 8 calipers,
first_tile_cycles 530. The CI set took 3 min 38 s at 897e462 with the command free to use the
machine, and 6 min 40 s at 0d5faba when we held it to three cores.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Seed, number
     - Change
     - Disposition
   * - 1, 14
     - fit_store.sv:33, place_write stuck at 0 in point_write
     - Caught by the unplaced caliper in limits.
   * - 1, 23
     - edge_locator.sv:68, held_b[2] inverted
     - Caught by the faint edge in profile.
   * - 1, 31
     - caliper_sequencer.sv:174, frame width at least 64 stuck at 1
     - Stays. It changes the tile-origin limit only for a frame narrower than 64 px, which the
       specification excludes.
   * - 1, 95
     - ring_node.sv:286, overrun_valid not held
     - Caught by the overrun sweep in forwarding.
   * - 1, 106
     - fit_engine.sv:449, TASK_FINISH case match stuck at 0 for word_q
     - Stays, with no observable effect. word_q wraps from 3 to 0 on the edge that ends the
       stream, and only rst_n writes it otherwise, so it is already 0 when the next stream
       starts. A result after a fit-failed result and results under backpressure are both in
       the bench (singular, busy, stalls) and pass with the mutant.
   * - 2, 2
     - fit_store.sv:79, entry 8 y_q[5] stuck at 0
     - Caught by the circle refitted with the reference half a pixel away (limits). In the model,
       forcing that bit to 0 changed none of the earlier runs.
   * - 2, 11
     - caliper_table.sv:54, bit 1 of selected_length_m1 stuck at 1 in the entry select
     - Caught by the span-limit entries (registers). The illegal entries of the case all had
       L - 1 with bit 1 set, so the stuck bit changed no verdict.
   * - 2, 17
     - fit_divider.sv:50, divisor[23] stuck at 0 in the overflow test
     - Stays. The solve normalizes the weight sum and the determinant into [2^22, 2^23) after
       checking that both are positive, so bit 23 of the divisor is never set.

Still uncovered
===============

Ten lines and 23 branches stay uncovered. Among them are the edge locator's edge-point clamp
(edge_locator.sv:192 and 193), which the border cases were meant to reach. A peak needs bins k-2
to k+2 free of saturated and replicated samples, so the edge point lies between two bins inside
the tile, at least 1 px inside the frame for a unit direction. No input reaches either arm. The
others are default arms of case statements, the scan bypass of reset_sync, microcode words and
seed-table entries that no fit reads, and the fit core's guards on register numbers. The
specification's test plan lists the points that can't be reached.

The bench's check that the overrun sweep reaches a waiting status-4 response was seen to fail on a
copy of the bench whose sweep stops 4 cycles early ("the status-4 response never had to wait
behind the first response"). The mutant runs were held to three cores, and the gate-level runs
(gatesim) were not part of this work.

Release 1.1: the memory test
============================

The memory test's bench (``eco/mbist-tb.patch``) was written from the specification by someone
other than its RTL's author, and run with ``make eco-bench`` (``signoff run
signoff/tusker_cge-eco1.toml --only lock,design,bench,coverage,mutants``) on the patched sources.
Three faults were found and fixed on the way:

* RTL: after a test, cmd_ready stayed low until a command was offered, because the start's decode
  on the ring node's register bus held it off while the start's fields stayed on the bus. The
  workload run caught it (``cmd_ready still low 12176 cycles after the hold-off``). Once a start
  has been seen it now holds cmd_ready only in its own access cycle (76d64ad).
* Bench: the fault run still placed three faults in bits 12 to 15 and 28 to 31 of a word and
  expected them reported, after the specification had limited the compare to the 24 pixel bits.
  The bench's reference now compares those bits only, and the three faults moved to compared bits
  (one of them a coupling from a bit that is not compared into one that is). The sweep of one
  stuck bit per array over every bit position expects no report where the bit is not compared.
* A new mutant survived: ``.A_REN(~write)`` with ``write`` stuck at 0, so every write also asks for
  read data. The kit's model then drives A_DOUT with the written word, which no capture register
  takes, so no output changed. The bench's SRAM model now asserts that no write has the read
  enable high, judged from the first edge with the enable low, and catches it.

Result: 29 of 30 mutants over all modules and 18 of 20 control mutants caught. The two survivors are
those of release 1.0 above (``caliper_sequencer.sv:188``, ``fit_engine.sv:484``). Coverage over
all runs of both benches is 99.2% of lines and 98.1% of branches by the main bench alone, and no
line or branch of ``sram_bist`` is left unreached.

Release 1.2: STATUS clear and revision
======================================

The model, case and bench patches of release 1.2 (``eco/status-model.patch``,
``eco/status-tests.patch``, ``eco/status-tb.patch``) were written from the interface
specification by someone other than the RTL patch's author, and run with ``make eco2-bench``
(``signoff run signoff/tusker_cge-eco2.toml --only lock,design,bench,coverage,mutants``). No fault
of the RTL against the specification was found.

* The patched model's own unit tests (27) cover the clear, the other bits kept, the revision and
  ``rst_n`` clearing the flag. Make writes every case again from the patched model. Only
  ``registers.hex`` and ``unmapped.hex`` differ from their 1.1 copies: the old STATUS write of ones
  now ends with status 0, every STATUS read gains 0x12 in bits 31 to 24, and the registers case
  gains 13 STATUS writes and 6 reads (a clear at the start, bit 2 at 0, writes after refused
  writes, and writes of ones, ~4 and 0 with the model valid and flags set). The main bench itself
  is unchanged, apart from STATUS leaving the shadow that the reset runs read back.
* Four runs join the memory-test bench: ``status_idle`` (refused while a run goes, cleared only by
  bit 2 while idle, no other bit changed, and writes with bit 2 set to the addresses that share
  low bits with STATUS leave the flag), ``status_memory_test`` (cleared during a test, and a
  refused MBIST_CONTROL write does not set it), ``status_command_race`` (a STATUS write and a
  THRESHOLD write swept over seven command edges around the race; both are done from the same
  edge on and refused before it, and a refused one sets the flag), and ``status_resets``
  (``ring_rst_n`` keeps the flag, the first access after either reset, ``rst_n`` clears it).
* The new checks were seen to fail on the 1.1 RTL (the forwarding run: ``write 001 = 00000004
  status 2, expected 0``, and all four new runs), on the 1.1 RTL with only the revision added (the
  write checks still fail), and on a 1.2 RTL that drops the clear in the cycle a command is taken
  (only ``status_command_race`` fails, at the boundary edge).

Result: every run of both benches passes, with the 1.0 figures unchanged (537 and 218 cycles) and
mbist_cycles 11,787. Coverage over all runs is 99.6% of lines and 98.7% of branches (99.2% and
98.1% by the main bench alone). In ``control.sv`` only two 1.0 points stay unreached (line 453's
else and line 472's default), none of the change; counted from the simulator's coverage points of
that file (our own count, not a sign-off figure), that is 50 of 51 lines and 63 of 64 branches. The default mutant draw caught 29 of 30 and 19
of 20, with the two 1.0 survivors above, and put only two mutants on the changed lines (the
writable decode, both caught). A configuration of its own (``signoff/tusker_cge-eco2-control.toml``,
every unit but control kept) draws all mutants in the control unit: at seed 5, which
``make eco2-control-mutants`` holds, it caught 30 of 30 and 17 of 20, with mutants on the clear term
(line 269), the STATUS read value (line 300) and the writable decode (line 114) all caught. Seed 4
fails the control bar on 1.0 logic, which is why the seed is held. Its three survivors are 1.0
logic with no test yet: ``access_q`` without its reset, ``skid_valid`` without its reset, and
``result_valid && result_last`` stuck at 1; catching them needs a reset in the exact acknowledge
cycle, a reset with the skid register full, or result_valid low in the last state. One more,
``kind_q`` without its reset, is now caught by the CONFIG step of ``status_resets``.

Weaknesses: the bench can't see the cycle in which a write reaches the register file, so "the
cycle a command is taken" is found as the edge where THRESHOLD, whose rule is 1.0's, changes from
done to refused; the run fails rather than passes if the boundary moves by more than three edges.
The case generator has no busy write, so the busy, memory-test and race cases live in the bench
alone. A STATUS write while ``rst_n`` is held (status 3) has no run of its own; the 1.0 mailbox
sweeps on THRESHOLD cover that path.
