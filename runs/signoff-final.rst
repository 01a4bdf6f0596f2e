=====================================================
Final sign-off of the gated RTL from a clean checkout
=====================================================

We cloned main at 3ef03c6 into an empty folder with an empty build folder and ran:

.. code-block:: text

   make signoff

It rebuilt the block from the RTL (frozen at 1de7350, CALIPERS = 16) through synthesis, the layout
flow and the hand-off views, ran the sign-off command's whole run and then the project's own
checks. It took 728 s and ended with:

.. code-block:: text

   SIGNOFF PASS tusker_cge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS floorplan-check
   PASS sram-clock
   PASS scan-sim
   PASS reset-xcheck
   PASS slices-check
   PASS clock-gating

The outline goals of the limits (die area, width and height) passed, and the record check found
all 20 recorded figures within 2% of ``runs/signoff.csv``, which was recorded from a run of the
same layout on the clock-gating branch. The final DEF of this run is the same file, byte for
byte, as the one that the layout flow builds in the working checkout and the one that the extra
DRC rules were run on (run record drc-extra-rules).

.. image:: signoff-final.png
   :width: 480

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func: slow, typical, fast
     - +0.790, +1.824, +2.193 ns
     - 0
   * - Hold slack, func: slow, typical, fast
     - +0.291, +0.140, +0.045 ns
     - 0
   * - Setup and recovery slack, shift: slow, typical, fast
     - +3.654, +5.568, +6.639 ns
     - 0
   * - Mean clk arrival at the registers: slow, typical, fast
     - 1.739, 1.125, 0.773 ns
     -
   * - Port registers from the mean clock arrival (clk, slow)
     - 68 ps
     - 500 ps
   * - Static drop, VDD and VSS
     - 0.082% (0.99 mV), 0.076% (0.92 mV)
     - 2%
   * - Power on the workload run (typical)
     - 38.0 mW (macros 19.3, clock 5.7, leakage 0.014)
     -
   * - DRC markers (main rules), LVS faults, router violations
     - 0 (590 rules), 0, 0
     - 0
   * - Synthesized cells, logic cells, registers
     - 36,812, 35,056, 8,782
     - 93,000 (1.5 x 62,000)
   * - Die, core, utilization after routing
     - 2,189.04 x 1,368.15 um, 2,128.80 x 1,307.88 um, 56.3%
     - outline goals
   * - Lines, branches covered; mutants caught (all, control)
     - 99.6%, 98.3%; 96.7%, 95.0%
     - 90%, 90%; 85%, 70%
   * - caliper_cycles, refit overhead, first_tile_cycles
     - 537, 26 (218 cycles for 8 calipers), 530
     - 540, 250

The worst functional hold is scan_in[0] into a read capture register at the fast corner. In shift
mode the worst check is the recovery of rst_n at the fit engine's register file (+3.654 ns at
slow). The worst shift setup (+4.691 ns) ends at the enable of a configuration register's clock
gate, which rst_n opens during reset (specification, "Modes, scan and clock gating").

The two mutant survivors are the ones listed in ``runs/verification.rst`` under other numbers,
because the RTL changed: the frame width at least 64 stuck at 1 (caliper_sequencer.sv:188), and
the TASK_FINISH case match of word_q stuck at 0 (fit_engine.sv:484).

Project checks
==============

.. code-block:: text

   PASS utilization: 52.13% of a 2128.80 x 1307.88 um core (target 53 +- 1)
   PASS scan chains: 9 chains of 1071, 1070, 1071, 1071, 1070, 1071, 1070, 1071, 217 flops, clk chains within 0.1%
   slow SRAM clock advance 0.897 to 0.928 ns (clock tree database)
   fast SRAM clock advance 0.397 to 0.416 ns (clock tree database)
   SCAN PASS: 9 chains, 1171 shifts at 20.0 ns
   XCHECK PASS: both resets held 160 ns, every output known for 500 clk cycles after
   1712 registers in 73 columns, worst 0.000 um from its site, tolerance 0.001 um, all FIXED
   clock gating: 7716 of 8565 clk flops behind a gate (90.1%), 329 with an enable and no gate in 91 registers, 520 free-running

The SRAM clock check of ``make signoff`` at 3ef03c6 read the clock tree database before routing.
From 048a40b it reads the final layout with the SPEF of each RC corner from the views step
(``make sram-clock-final``). Run on the same final layout, it gives:

.. code-block:: text

   slow mean flop clock arrival 1.740 ns
   slow SRAM clock advance 0.964 to 0.985 ns
   slow SRAM input hold WNS 0.323 ns over 352 pins
   fast mean flop clock arrival 0.773 ns
   fast SRAM clock advance 0.411 to 0.441 ns
   fast SRAM input hold WNS 0.139 ns over 352 pins

Its mean flop arrivals equal sign-off's (1.739 and 0.773 ns). The advance at slow is within the
specification's 0.8 to 1.0 ns, 15 ps from its upper end. The flow's own report on its nominal
extraction, which has too little wire resistance (run record views-corners), gave 0.903 to 0.916
ns.

The views step of the same run ended with:

.. code-block:: text

   views match the block within 0.03 ns at slow, fast
   antenna: 252 pins written (171 inputs, 81 outputs), 20 unread inputs without a figure

Not covered by this run
=======================

* The kit's extra DRC rules (``[decks] extra_rules = false``). They ran once on this layout with a
  configuration of their own and found no marker (run record drc-extra-rules).
* The views were read back by the router's timer only.
