==========================================
SRAM gaps at CALIPERS = 16, 32 and 48
==========================================

The four SRAM pairs leave five equal gaps across the core, and every channel sends its nets
north through the gaps at both of its ends. The core width follows the cell area, so the gaps
shrink with CALIPERS. We took CALIPERS = 32 and 48 through synthesis, the floorplan files,
placement, the clock tree, global and detailed routing, each in its own build folders, and read the
delivered CALIPERS = 16 layout from its own stage reports. All three use the same floorplan
rules (53% at the floorplan, 1.6:1 outline, 80 um channels).

Each point was run as follows, with the generated floorplan files kept out of ``flow/``:

.. code-block:: text

   make CALIPERS=48 SYNTH_DIR=build/sweep/c48/synth synth
   python3 flow/floorplan.py --netlist build/sweep/c48/synth/tusker_cge.v ... --out build/sweep/c48/fp
   make CALIPERS=48 SYNTH_DIR=build/sweep/c48/synth LAYOUT_BUILD=build/sweep/c48/layout \
        FLOORPLAN_DIR=$PWD/build/sweep/c48/fp place cts grt route
   python3 scripts/check_floorplan.py ... --generated build/sweep/c48/fp

The CALIPERS = 32 point was run again on the current RTL and flow. The earlier 32 run
(route-first-netlist) used an older netlist and outline, so its figures are not used here.

Results
=======

.. list-table::
   :header-rows: 1

   * - CALIPERS
     - 16
     - 32
     - 48
   * - Cells after synthesis (registers)
     - 39,577 (8,782)
     - 44,351 (10,446)
     - 48,950 (12,110)
   * - Outline (um)
     - 2,189.04 x 1,368.15
     - 2,279.76 x 1,424.85
     - 2,370.48 x 1,481.55
   * - Gap width, generator (placed)
     - 92.45 um (92.16 to 92.64)
     - 110.59 um (110.40 to 110.88)
     - 128.74 um (128.64 to 129.06)
   * - Utilization, floorplan and after global routing
     - 52.9%, 57.8%
     - 53.0%, 57.9%
     - 52.9%, 57.9%
   * - Global routing overflow
     - 0 (29 edges over the reserve)
     - 0 (6 edges over the reserve)
     - 0 (4 edges over the reserve)
   * - Gap congestion (edges over the reserve in gaps and mouths)
     - 5, all in the centre gap
     - 0 (2 before repair)
     - 0
   * - Tightest area of the global route
     - centre gap, 104%
     - centre gap, 101%
     - logic band, 100%
   * - Demand at the top of gap 1 and gap 2
     - 79% and 78%
     - 65% and 54%
     - 54% and 60%
   * - Macro check
     - pass
     - pass
     - pass
   * - Detailed routing violations
     - 0
     - 0
     - 0

The macro check is the floorplan check (8 of 8 passed at each point, with the four pairs, MX
below R0, the 80 um channels, equal gaps and no cell in the 4 um band at the R0 array edges) and
the flow's own placement check, which reported ``macros legal`` each time. Overflow is counted
against the real tracks. An edge over the reserve is a gcell edge above the capacity left after
the layer adjustments of ``flow/fastroute.tcl``, and each of them still had free tracks.

Gap congestion counts the edges that the router's last congestion report of the stage lists
inside a gap (core edge to the top of the SRAM row) or within two gcells of a channel mouth. At
16 three of the five sit where the east end of channel 1 opens into the centre gap. Demand is the
share of the Metal2 and Metal4 tracks, after the reserve, that nets use where they leave an inner
gap at the top of the SRAM row. Gaps are counted from the west, so gap 2 is the centre gap. We
counted it from the route guides with a one-off script that is not part of the flow. A guide can
be wider than its wire, so the figure is an upper bound.

.. list-table::
   :header-rows: 1

   * - CALIPERS
     - Gap 1, nets on Metal2 / Metal4 (tracks)
     - Gap 2, nets on Metal2 / Metal4 (tracks)
   * - 16
     - 55 / 116 (63 / 153)
     - 53 / 116 (63 / 153)
   * - 32
     - 51 / 113 (74 / 179)
     - 43 / 102 (79 / 191)
   * - 48
     - 55 / 110 (89 / 217)
     - 51 / 133 (89 / 217)

The outer gaps (0 and 4) carry at most 10 nets at each point.

The floorplan check gave these lines for the macros at 16 and 48:

.. code-block:: text

   PASS macros: 4 pairs, MX below R0, 80 um channels, gaps 92.58, 92.64, 92.16, 92.64, 92.22 um
   PASS macros: 4 pairs, MX below R0, 80 um channels, gaps 129.06, 128.64, 128.64, 128.64, 128.70 um

The tightest area that the global router names lies at (1066, 418) to (1094, 446) um at 16,
inside the centre gap, and at (1973, 533) to (2002, 562) um at 48, in the logic band above the
east pair.

Smallest CALIPERS
=================

The arrangement supports every setting from 16 to 48, so the smallest is CALIPERS = 16. At 16
the gaps are 92 um, wider than the 60 um that two channel mouths need, and global routing ends
without overflow. The centre gap is the tightest place of the block there, with five edges over
the reserve and the tightest area at 104%. Its nets still had free tracks, and detailed routing
finished with no violation. At 32 and 48 the gaps widen to 111 and 129 um, and no gap edge stays
over the reserve. A setting below 16 is outside the legal range and was not built.

Not checked
===========

* Sign-off was not run at 32 and 48. The flow's stage timing reports gave positive setup and hold
  slack at both corners after routing.
* No congestion picture was made.
* The gap demand rests on route guides, not on routed wires.
