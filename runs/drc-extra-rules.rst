=====================================
Extra DRC rules on the final layout
=====================================

The main configuration leaves the kit's extra DRC rules out (``[decks] extra_rules = false``), as
at a release of over 10,000 cells, and on earlier layouts two of their parts had not finished
after 30 minutes. We ran drc once with them, from a configuration used for that run alone
(``signoff/tusker_cge_extra_rules.toml``: the same locked limits, no extra_rules line, patience
12):

.. code-block:: text

   signoff run signoff/tusker_cge_extra_rules.toml --only drc --out build/extra-drc

The layout was the final one of the gated RTL, built by the flow at 57282a7. Its DEF is the same
file, byte for byte (SHA-256 fc5881b5...), as the one of the final sign-off run from a clean clone
(run record signoff-final).

Result
======

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5247 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules, against 590 without the extra ones, and found no marker. The parts ran
side by side, one core each, and ended at these times after the start:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time
     - Markers
   * - Main rules (front end, back end, wells)
     - 590
     - 20 to 24 min
     - 0
   * - Extra parts 1, 2, 3 and 5
     -
     - 9 to 18 min
     - 0
   * - Extra part 0 (NW, PWB, NBL, Act, Gat, GFil, pSD and further front-end rules)
     -
     - 74 min
     - 0
   * - Extra part 4 (latch-up, LU.c and LU.c1)
     -
     - 84 min
     - 0

Parts 0 and 4 are the two that had run past 30 minutes before. A first attempt on the layout
before the clock gates was stopped after 73 minutes, with every other part clean, once the clock
gates changed the layout.

Not checked
===========

* The inside of the SRAM macros, which the kit supplies as black boxes.
* Density, which needs fill that the block does not carry.
