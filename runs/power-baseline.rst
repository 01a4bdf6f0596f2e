=====================================
Power of release 2.0, counted
=====================================

Sign-off's power check takes each pin's duty and toggle rate from the workload and prices an
SRAM's clock energy from the duties of A_MEN, A_WEN and A_REN as if they were independent. In
release 2.0 an array has A_MEN high 0.63 of the time, A_WEN 0.36 and A_REN 0.64 (A_REN was the
inverse of A_WEN), so sign-off charges about 15% of the cycles at the 47.6 pJ of the state with
all three high, which the design never enters, and misses the correlation that makes every A_MEN
cycle a full read or write. ``make array-power`` counts instead. It takes the workload run and the
window of a sign-off power run, simulates that run on the RTL with a monitor bound to every SRAM
(``scripts/array_activity.sv``), counts each array's clock edges by access state and its input
transitions inside the window, and prices them from the array's typical Liberty
(``scripts/array_power.py``). The block figure is sign-off's power less its array internal power
plus the counted array power. The script fails when the window, the bench's figures at its bounds,
the array count or a line of the log don't agree with the sign-off run.

We ran it at 27a7fe9 on the release 2.0 layout (final DEF d4e5a0df, the release build). The
7.40 ns run is the sign-off run of the release build. The 8.51 ns run is ``signoff run
signoff/tusker_cge.toml --only sdc,slack,power`` on the same layout with the 117.5 MHz product's
own SDC (f836b5a), whose slack check gave setup +1.394 ns and hold +0.091 ns at 8.51 ns. The
memory test run is ``make mbist-power`` of the release build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Release 2.0, typical corner
     - Workload, 7.40 ns
     - Workload, 8.51 ns
     - Memory test, 7.40 ns
   * - Window (ns)
     - 0 to 420,235
     - 0 to 474,547
     - 420,235 to 507,451
   * - Sign-off power (mW)
     - 45.453
     - 40.115
     - 52.654
   * - Sign-off array internal power (mW)
     - 21.813
     - 19.301
     - 36.616
   * - Counted array power (mW)
     - 27.481
     - 24.330
     - 44.918
   * - Block power, counted (mW)
     - **51.120**
     - **45.144**
     - **60.956**

At 7.40 ns each array sees 56,789 clock edges in the window: writes 0.361 of them, reads 0.269 and
idle clocks 0.370. Writes take 16.50 mW of the counted 27.48 mW, reads 10.48 mW, idle clocks with
A_REN high 0.13 mW and input transitions 0.38 mW. A tile's 2,048 writes are fixed by the function,
so reads and the logic are where power can be recovered.

.. code-block:: text

   counted array power: 27.481 mW (writes 16.498, reads 10.478, idle clocks 0.129, input transitions 0.375)
   A_CLK edges an array: 56789; writes 0.3606, reads 0.2692, idles 0.3702
   block power counted: 51.120 mW (sign-off 45.453 mW)

Breakdown
=========

Groups and units at 7.40 ns, from sign-off's instance table with the arrays counted (their
switching and leakage, 0.005 mW, included). Clock tree
buffers are the clock tree builder's cells. Units hold their own cells, and the repair, port and
reset-tree buffers stand at the top level.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Group
     - Cells
     - mW
   * - Arrays (counted)
     - 8
     - 27.486
   * - Flip-flops, clock pins included
     - 9,180
     - 12.424
   * - Clock gates
     - 262
     - 0.627
   * - Clock tree buffers and inverters
     - 2,343
     - 6.592
   * - Other buffers and inverters
     - 12,776
     - 2.589
   * - Logic
     - 24,451
     - 1.402
   * - Total
     -
     - 51.120

.. list-table::
   :header-rows: 1
   :widths: 40 15

   * - Unit
     - mW
   * - u_loader
     - 3.487
   * - u_tiles (without the arrays)
     - 3.137
   * - Top level (repair, port and reset-tree buffers)
     - 2.340
   * - u_profile
     - 1.874
   * - u_fit
     - 1.712
   * - u_sampler
     - 1.475
   * - u_sequencer
     - 1.247
   * - u_model
     - 0.947
   * - u_control
     - 0.437
   * - u_ring
     - 0.321
   * - u_edge
     - 0.051

At 8.51 ns the same groups read 24.335 (arrays), 10.951, 0.546, 5.778, 2.293 and 1.242 mW.

The read enable alone
=====================

A layout whose only RTL change is A_REN high only for a read (``access & ~write`` in
``sram_512x32``, on the release 2.0 sources at 94b8a60, rebuilt by ``make final`` with six
threads, 1 minute 48 seconds) shows why sign-off's figure can't judge the arrays:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - 7.40 ns, typical
     - Release 2.0
     - A_REN for reads only
     - Change
   * - Sign-off power (mW)
     - 45.453
     - 39.375
     - -6.078
   * - Counted array power (mW)
     - 27.481
     - 27.352
     - -0.129
   * - Block power, counted (mW)
     - 51.120
     - 51.265
     - +0.145

Sign-off drops by 6.1 mW because the duty of A_REN falls from 0.64 to 0.27, while the arrays save
only the 0.13 mW of their idle clocks. The counted block rises by 0.15 mW, which is the new layout's
other cells (flip-flops 12.450 against 12.424 mW, for example), not the change. The rebuilt layout
met timing (setup +0.265 ns at slow, hold +0.071 ns at fast in the flow's own reports).

Which figure to budget
======================

The SoC should budget with the counted figure, 51.1 mW at 7.40 ns and 45.1 mW at 8.51 ns on the
workload and 61.0 mW during the memory test. It prices every array clock by the access that the
array really makes in that cycle, from the same Liberty table that sign-off uses, where sign-off's
independent duties under-price the arrays by 5.7 mW on the workload at 7.40 ns, 5.0 mW at 8.51 ns
and 8.3 mW in the memory test.
The rest of the block is sign-off's own figure in both.

Checks of the script
====================

The script was seen to fail on a sign-off run whose workload command lacks ``+so_to_ns`` and on a
log with one ARRAY_PIN line damaged:

.. code-block:: text

   ARRAY POWER FAIL: .../activity/run.log.cmd: the workload run has no +so_to_ns, so the power window is not known
   ARRAY POWER FAIL: .../bad.log: can't read the line 'ARRAY_PIN tusker_cge_tb.dut.u_tiles.u_bank_t0_b0.u_macro.u_array_activity four 0 0 114143 114123'

Both exited with 1. The RTL simulation starts the memory test at 420,235 ns, the end of sign-off's
window, as the final netlist does in sign-off's own run. It gives refit_cycles 225 and
first_tile_cycles 529 in the four-state simulator where sign-off's run reads 224 and 530, with the
same start of the memory test; the arrays' counts are taken in sign-off's window either way.
Glitches are left out, as in sign-off's figure.
