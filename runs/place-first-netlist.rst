=====================================
Placement of the first full netlist
=====================================

The first synthesized netlist of the whole design (``build/synth/tusker_cge.v``, CALIPERS = 32,
46,793 cells without buffers, 10,731 flops) was run through ``make floorplan-files``, ``make
place``, ``make floorplan-check`` and ``make place-picture``. Timing is read at placement with
ideal clocks, 5% derates, 0.255 ns setup uncertainty, scan flops and clock gates in, and a -0.9 ns
latency on the SRAM clock pins for the planned SRAM clock advance.

.. image:: place-first-netlist.png
   :width: 800

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 2,320.56 x 1,450.35 um (1.6:1)
   * - Utilization at the floorplan
     - 53.01% of the core
   * - Cells after placement repair
     - 57,941 instances (3,422 buffers added)
   * - Global placement overflow
     - 0.099
   * - Slow corner setup WNS, TNS
     - -1.099 ns, -28.6 ns (51 endpoints)
   * - Slow corner hold WNS
     - +0.300 ns
   * - Fast corner setup WNS
     - +2.146 ns
   * - Fast corner hold WNS
     - +0.093 ns
   * - Floorplan and scan check
     - 8 passed, 0 failed

The goal at placement is a slow-corner WNS no worse than -0.43 ns, so this run misses it by
0.67 ns. Every failing endpoint but two is the fit engine's instruction register.

Failing paths
=============

49 endpoints, ``u_fit.u_core.instruction[*]``, worst -1.099 ns. The next instruction depends on
the ``running`` flag through the fit engine's top-level control and the core's decode, about 30
cells deep, and some drivers in u_fit's top level are minimum size on long wires (slews of
0.7 to 1.0 ns) because placement repair does not size for setup:

.. code-block:: text

   u_fit.u_core.running$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)      0.340 v
   _1623_/X (sg13g2_or2_1)                                    0.592 v
   u_fit._5767_/Y (sg13g2_inv_1)        load 0.161 pF         1.369 ^
   u_fit._5777_/X (sg13g2_and3_2)       load 0.147 pF         2.212 ^
   u_fit._5778_/Y (sg13g2_o21ai_1)      load 0.084 pF         3.102 v
   u_fit._5781_/X (sg13g2_or2_1)        load 0.137 pF         3.996 v
   u_fit.u_core._08329_/Y (sg13g2_o21ai_1)                    4.324 ^
   ...
   u_fit.u_core.instruction[0]$_DFFE_PP0P_/D                  8.899 v
   data required time                                         7.800
   slack (VIOLATED)                                          -1.099

2 endpoints, ``u_fit.u_core.u_multiplier.shift0_q[*]``, worst -0.044 ns, from
``u_fit.u_core.instruction[24]``: operand selection and shift decoded straight from the
instruction register.

The steering and horizontal interpolation path from the tile buffer into the sampler
(``u_tiles.g_side[2].stage_data[34]`` to ``u_sampler.mid_top[16]``) meets with 0.077 ns, and the
bin accumulate loop meets with more than 0.6 ns.

Both fit engine paths need an RTL change: the next-instruction decision should come from
registered conditions (or the instruction fetch be pipelined by one cycle), and the multiplier's
operand select should use a decoded, registered copy of the instruction fields.

Check on a bad input
====================

``scripts/check_floorplan.py`` was run once on a copy of the placed DEF with the clk pin moved
to the east edge (``( 1160160 1450350 ) N`` changed to ``( 2320560 900000 ) W``). It failed as
intended, with exit status 1:

.. code-block:: text

   FAIL pins: clk at (2320.56, 900.00), not on the north edge; clk at x 2320.56, not at the
   centre of the north edge
   7 passed, 1 failed

Not run
=======

* Clock tree synthesis, global and detailed routing, extraction and the static drop are not run
  yet, so the SRAM clock advance and the routing congestion in the gaps are unchecked.
* The floorplan was not built at CALIPERS = 16 or 48.
* ``signoff run --early`` and the equivalence check on the placed netlist were not run in this
  record.
