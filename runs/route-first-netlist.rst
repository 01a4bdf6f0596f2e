====================================================
Clock tree and routing of the first full netlist
====================================================

We took the first full netlist (CALIPERS = 32, 49,156 cells and 10,495 registers after
synthesis) through every layout stage with ``make place cts grt route final views`` and
judged the result with ``signoff run signoff/tusker_cge.toml --only slack,electrical``. The
netlist is not the final one, so the figures below show that the stages work and where the
margins lie, not the delivered block.

.. image:: route-first-netlist.png
   :width: 480

Results
=======

Stage figures are read one corner a session. After the tree and after routing they come from
the stage database (placement estimates after the tree, extracted wires after routing). The
sign-off column is the sign-off command's own extraction and timing in functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After routing
     - Sign-off
   * - Slow setup WNS, TNS
     - +0.557 ns, 0
     - +0.353 ns, 0
     - +0.708 ns, 0
   * - Slow hold WNS
     - +0.174 ns
     - +0.206 ns
     - +0.295 ns
   * - Fast setup WNS
     - +2.135 ns
     - +2.165 ns
     - +2.231 ns
   * - Fast hold WNS
     - +0.059 ns
     - +0.054 ns
     - +0.058 ns
   * - SRAM clock advance, slow
     - 0.875 to 0.886 ns
     - 0.888 to 0.910 ns
     -
   * - SRAM clock advance, fast
     - 0.374 to 0.396 ns
     - 0.398 to 0.410 ns
     -
   * - SRAM input hold WNS, slow and fast
     - +0.174, +0.083 ns
     - +0.206, +0.077 ns
     -

Further figures of the same run:

* clock tree of ``clk``: 10,286 sinks, 2,485 buffers, 5 to 12 levels, latency 0.94 to 1.88 ns at
  the slow corner, skew 109 ps among the flops by the tree builder's count (routing may add
  61 ps); ``ring_clk``: 217 sinks, 37 buffers, skew 2 ps;
* hold buffers: 159 after the tree and 82 at global routing;
* global routing: no overflow against the tracks, and 59 gcell edges over the reserved capacity
  by 70 tracks in all, each with free tracks; 38 antenna diodes;
* detailed routing: 0 violations, 0 antenna violations, 8 s on 6 threads;
* 60,672 cells without fill, 57% utilization of the core after routing;
* sign-off: functional mode passes setup, hold, recovery, removal and pulse width at all three
  corners, and the electrical checks pass (19 of 19).

SRAM clock at the end of routing
--------------------------------

``flow/report_sram_clock.tcl`` measures the advance as the mean flop clock arrival less the
arrival at A_CLK, both midway between early and late, and reads the hold slack at each of the
352 timed SRAM inputs. The table gives the worst of each group.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Advance slow
     - Hold slow (address, data, control)
     - Advance fast
     - Hold fast (address, data, control)
   * - t0_b0
     - 0.889
     - 0.298, 0.214, 0.757
     - 0.398
     - 0.138, 0.117, 0.306
   * - t0_b1
     - 0.888
     - 0.287, 0.206, 0.767
     - 0.398
     - 0.142, 0.119, 0.319
   * - t0_b2
     - 0.907
     - 0.292, 0.208, 0.786
     - 0.407
     - 0.102, 0.077, 0.289
   * - t0_b3
     - 0.910
     - 0.332, 0.228, 0.821
     - 0.410
     - 0.115, 0.087, 0.300
   * - t1_b0
     - 0.889
     - 0.279, 0.219, 0.766
     - 0.398
     - 0.130, 0.119, 0.310
   * - t1_b1
     - 0.888
     - 0.234, 0.233, 0.787
     - 0.398
     - 0.119, 0.124, 0.328
   * - t1_b2
     - 0.907
     - 0.284, 0.217, 0.796
     - 0.407
     - 0.096, 0.083, 0.292
   * - t1_b3
     - 0.910
     - 0.310, 0.219, 0.809
     - 0.410
     - 0.104, 0.082, 0.296

All figures are in ns.

The script was run once on the placed database, where no tree exists. It failed as intended,
with 360 problems:

.. code-block:: text

   FAIL u_tiles.u_bank_t0_b0.u_macro/A_CLK advance 6.110 ns is outside 0.8 1.0 ns
   FAIL u_tiles.u_bank_t1_b3.u_macro/A_MEN hold slack -65.794 ns
   Error: report_sram_clock.tcl, 118 360 SRAM clock problems at slow

Limiting paths
==============

At the slow corner after routing, the worst register paths are:

* ``u_edge.remainder[1]`` to ``u_edge.remainder[23]`` (+0.353 ns), the division step of the
  sub-pixel fit;
* ``u_sampler.mid_top[1]`` to ``u_sampler.smp_value[15]`` (+0.368 ns), vertical interpolation
  and rounding;
* ``u_fit.u_core.u_multiplier.negative1_q`` to ``low2_q[23]`` (+0.445 ns), the second stage of
  the fit multiplier.

Decisions
=========

Buffer distance in the clock tree
---------------------------------

With ``CTS_BUF_DISTANCE = 160`` the tree builder put a buffer every 160 um along every branch
from the north pin. We removed the setting.

.. list-table::
   :header-rows: 1

   * - Tree of clk (slow corner, same placement)
     - Levels
     - Buffers
     - Latency
   * - Buffer distance 160 um
     - 28 to 40
     - 3,894
     - 3.01 to 4.05 ns
   * - No buffer distance
     - 6 to 13
     - 2,568
     - 0.95 to 1.89 ns

The SRAM clock pins get a latency of -0.9 ns before the tree (``flow/pre_cts.tcl``), which the
tree builder builds as skew and then removes. The advance came out at 0.87 to 1.00 ns on the
first try.

Stage reports on extracted wires
--------------------------------

The first routed report extracted the wires but never read them back, so the timer saw the
routed design without wires. It showed a slow hold WNS of -0.152 ns and an SRAM clock advance of
0.63 to 0.67 ns, while the sign-off extraction of the same layout gave a positive hold and an
advance of 0.93 to 1.05 ns. The report scripts now write the extraction to a SPEF file and read
it back, and the flow's estimates before routing are held to the same extraction rules. The
routed report then agreed with sign-off within about 0.1 ns.

Reset and scan_en trees
-----------------------

Sign-off failed shift-mode setup on every scan flop:

.. code-block:: text

   fail setup/shift/slow_1p08V_125C: -12.568 ns (at least 0), scan_en to
        u_fit.u_core.register_q[20][3]$_DFFE_PP0P_/SCE; 10714 of 32256 endpoints miss

scan_en is held at 0 in the functional SDC, so no repair looked at it. Timing-driven placement
had left chains of up to 40 trial buffers and inverter pairs on it, and when these were removed,
placement repair built chains of up to 57 buffers for capacitance. ``flow/rebuild_trees.tcl``
now removes every repeater behind the RESET_B and SCE pins and builds each of these nets again
as a tree, splitting the loads by location into groups of at most 8 with a buffer at the centre
of each group. The tree's nets are marked dont_touch, because later repair had restructured
them into chains again. ``flow/port_buffers.tcl`` puts a buffer on every port that still meets
logic directly.

.. list-table::
   :header-rows: 1

   * - Run
     - Shift setup WNS (slow)
     - scan_en insertion delay
     - Ports without buffer
   * - Placement's buffer chains
     - -12.568 ns
     - 10.1 ns
     - 13
   * - Buffer chains removed, placement repair rebuilt the net
     - -13.100 ns
     - 10.6 ns
     - 4
   * - Tree built by script, restructured by repair
     - -8.773 ns
     - 6.2 ns
     - 1
   * - Tree built by script, kept
     - -7.136 ns
     - 3.2 ns
     - 0

Open items
==========

* Shift mode still fails setup on the scan_en paths, by -7.136 ns at the slow corner. The shift
  SDC gives scan_en an input delay of 10 ns on both clk and ring_clk, and the crossing bound of
  8.51 ns between the two clocks then applies to scan_en paths into the other clock's flops.
  The input delay alone exceeds that bound, so no layout can meet it, and the constraint must
  change. Against its own clock's 20 ns period the scan_en tree meets setup.
* Checks not run on this layout: routing, antenna, DRC, LVS, clocks, power, IR drop and the
  equivalence check of the routed netlist. The router reports no DRC violation and no antenna
  violation.
* The figures are for the netlist at CALIPERS = 32. The floorplan was not rebuilt at 16.
