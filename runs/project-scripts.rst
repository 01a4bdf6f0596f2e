=========================================================
Project checks: scan shift, reset from unknown, slices
=========================================================

Three checks cover what sign-off does not: a shift simulation through every scan chain, a
four-state simulation from an unknown start through both resets, and the placement of the sliced
registers after routing. We ran them on the final layout of the CALIPERS = 16 run in the build
tree (final netlist, final DEF, and the placement log that holds the stitcher's report).

Checks
======

``make scan-sim``
   ``scripts/scan_shift.py`` traces each chain of the final netlist from ``scan_in[i]`` through
   SCD and Q, across buffers and inverters, to ``scan_out[i]``, and compares its length with the
   stitcher's report in the placement log. It fails on a chain that forks, ends elsewhere or loops,
   on a length that differs from the report and on a scan flop that is on no chain. The netlist
   then runs on the kit's cell and SRAM models with scan_en and test_mode at 1, both clocks at
   20 ns and the resets inactive. Each chain is fed its own 23-bit LFSR sequence for the longest
   chain plus 100 shifts, and every bit read at scan_out after the chain's length must equal the
   bit shifted in, with no unknown. The expected lengths come from the report, not the trace.

``make reset-xcheck``
   ``scripts/reset_xcheck_tb.sv`` starts every register, memory and reset pin unknown, pulls rst_n
   and ring_rst_n low together 1 ns in and holds them for 160 ns, with clk at 8.51 ns, ring_clk at
   40 ns and every input idle at 0. From the first clk cycle inside the reset, every output
   (handshakes, data, scan_out) must be known on every falling clk edge, and the five handshake
   outputs must be low while the reset is asserted. It runs 500 clk cycles after the release, on
   the RTL, the synthesized netlist and the final netlist.

``make slices-check``
   ``scripts/check_slices.py`` reads the 73 columns of ``flow/slices.tcl`` and the core origin of
   ``flow/floorplan.mk``, and finds each of the 1,712 registers (64 bins of 20 bits, nine moments
   of 48 bits) in the final DEF. A register fails when it is missing, more than 0.001 um from its
   site in x or in y, or not FIXED. The first version allowed one row height (3.78 um). It was
   tightened once the final layout showed every register exactly on its site, and it was seen to
   fail on two hand-edited copies of the final DEF (one register set PLACED, one moved by one
   site).

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - scan-sim
     - pass: chains 0 to 7 of 1,071, 1,070, 1,071, 1,071, 1,070, 1,071, 1,070 and 1,071 flops,
       chain 8 (ring_clk) of 217, 8,782 in all, no inversion, 1,171 shifts, no wrong or unknown bit
     - 3 s
   * - reset-xcheck
     - pass on RTL, synthesized and final netlists: no unknown output in reset or in 500 cycles
       after, no handshake output high in reset
     - 2 s
   * - slices-check
     - pass: 1,712 registers, worst 0.00 rows from its site (every one is on its site)
     - 3 s

.. code-block:: text

   PASS chain 8: 217 flops in the netlist, 217 in the report
   PASS 8782 scan flops on 9 chains
   chain 0: 1071 flops, 101 bits compared, 0 wrong or unknown
   chain 8: 217 flops, 955 bits compared, 0 wrong or unknown
   SCAN PASS: 9 chains, 1171 shifts at 20.0 ns
   build/scripts/reset/final.log:XCHECK PASS: both resets held 160 ns, every output known for 500 clk cycles after
   1712 registers in 73 columns, worst 0.00 rows from its site, tolerance 1 row

Bad inputs
==========

Each check was run once on a damaged copy under ``build/scripts/bad/``, through its make target
with the input variable pointed at the copy (``FINAL_RESULTS``, ``RTL``, ``FINAL_DEF``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - scan-sim
     - final netlist with the SCD nets of the 101st and 401st flops of chain 3 exchanged
       (``u_loader.g_port[3].port_data[31]`` and ``u_profile.g_bin[8].bin_q[15]``)
     - trace: ``FAIL chain 3: 771 flops in the netlist, 1071 in the report``. Simulation alone,
       with the report's lengths: 54 of 101 bits wrong on chain 3, ``SCAN FAIL``
   * - scan-sim
     - final netlist with the SCD pin of ``u_profile.g_bin[45].bin_q[4]`` left open
     - trace: ``FAIL chain 3: u_profile.g_bin[45].bin_q[3]$_DFF_PP0_ leads to 0 scan inputs or
       outputs``. Simulation alone: 101 of 101 bits unknown on chain 3, ``SCAN FAIL``
   * - reset-xcheck
     - RTL copy with ``result_valid <= 1'b0;`` removed from the reset branch in ``control``
     - result_valid unknown in 18 cycles in reset and 500 after, ``XCHECK FAIL``
   * - reset-xcheck
     - synthesized netlist with RESET_B of ``u_control.result_valid`` tied high
     - the same counts, ``XCHECK FAIL``
   * - slices-check
     - final DEF with ``u_fit.u_core.u_moments.g_moment[4].moment_q[20]`` moved up two rows
     - ``2.00 rows from its site``, ``SLICES FAIL``

Each target also stops with ``missing FILE`` when the final netlist, the DEF or the placement
log is absent.

Not covered
===========

* The shift runs without delays, so it shows connectivity and order but not shift timing, which
  the shift mode of the timing sign-off covers. Both clocks run in phase.
* Capture cycles (scan_en low with test_mode high) are not simulated.
* The reset check drives no traffic and starts from unknown values only. Resets of one domain
  alone, resets in mid-traffic and random start states are left to the testbench.
* In the RTL run an ``if`` on an unknown condition takes its ``else`` branch, which can hide an
  unknown. The two netlist runs do not have that blind spot, and all three pass.
* The chain lengths come from the placement log, since the stitcher runs after global placement.
  A placement run that is not carried through to a new final layout leaves the two out of step,
  and the check then fails on any length that changed.
