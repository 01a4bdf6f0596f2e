======================================================
Layout and deck groups of sign-off on the final layout
======================================================

This run takes the final layout of drc-sram-edge (commit 005432f, new synthesis after the ring
node change cc77b6d) through the sign-off groups that read the layout. The power grid is fed at
the assumed crossings of the SoC's TopMetal2 straps, 196 points on VDD and 168 on VSS, as the
integration notes derive them. Those points were given to sign-off in a copy of the configuration
with a ``[power]`` table added, because the project's configuration has none yet.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 29 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  macros       7 of 7 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 62 s
   PASS  power        4 of 4 items passed, 160 s
   PASS  routing      6 of 6 items passed, 207 s
   PASS  ir           2 of 2 items passed, 354 s
           note: static, with ideal supplies: VDD at the 196 points of power.sources; VSS at the 168 points of power.sources
   PASS  drc          3 of 3 items passed, 539 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power, typical corner, sign-off workload
     - 47.07 mW
   * - Static drop, VDD
     - 1.16 mV (0.10%), limit 2%
   * - Static drop, VSS
     - 1.47 mV (0.12%), limit 2%
   * - Wire length
     - 3.05 m
   * - KLayout markers (main rules)
     - 0
   * - LVS
     - 10 of 10 items passed (SRAM as the kit's black box)

Drop map
--------

We read the voltage of every supply pin from the sign-off's per-net files and split them by area.

.. list-table::
   :header-rows: 1

   * - Area
     - VDD worst, mean
     - VSS worst, mean
   * - SRAM supply pins
     - 0.44, 0.27 mV
     - 0.91, 0.28 mV
   * - Cells in the SRAM row (y below 493 um)
     - 1.16, 0.12 mV
     - 1.47, 0.13 mV
   * - Logic band
     - 0.77, 0.12 mV
     - 0.67, 0.12 mV

The Metal5 straps over the SRAMs bring their pins
within 0.44 mV (VDD) and 0.91 mV (VSS, t1_b1) of the feed, and the TopMetal1 via stacks keep the
logic band's rails under 0.8 mV. The worst points are cells in the gaps between the SRAM pairs
(x = 617 and 1132 um, y = 363 to 427 um), still under a tenth of the limit.

Port buffer of ring_rst_n
=========================

Sign-off's electrical group on the same layout (``--only slack,clocks,electrical``) failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 91 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   PASS  slack        39 of 39 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 223 s

``flow/port_buffers.tcl`` had buffered the port at placement (22 ports), but the repair at the
clock tree removed that buffer, which drives only the reset synchronizer and one gate of the ring
node after the new synthesis. The port buffers are now marked dont_touch (commit 3a1dd7e). In
the rebuilt layout ring_rst_n drives its port buffer alone, the flow's reports read +0.277 ns
setup and +0.182 ns hold at the slow corner and +0.062 ns hold at the fast corner, and the router
reports no violation. That rebuilt layout is the final one, and sign-off's electrical group
passes on it (19 of 19 items), as do drc (main rules, no marker) and lvs (10 of 10 items).

Not run
=======

* The kit's extra DRC rules. Two of their six parts had not finished after 30 minutes on the
  previous layout.
* Slack, clocks, power and IR drop of sign-off on the rebuilt layout. They passed on the layout
  before it (sign-off setup slack +0.379 ns, hold +0.065 ns), which differs by the kept buffer
  and the placement around it.
