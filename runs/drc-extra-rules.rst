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

Release 1.1 layout
==================

The same rules ran once on the ECO layout of release 1.1 (run record eco1-layout; final DEF sha256
96f0dc2f..., the same file as in run record release-1.1), from a drc-only configuration of its own
(``signoff/tusker_cge-eco1-extra-rules.toml``, committed in d52df23: the same locked limits, no
extra_rules line, patience 12). ``make extra-drc-eco1`` runs the same command into
``build/eco1/extra-drc/run``; the run recorded here wrote to ``build/eco1/extra-drc``:

.. code-block:: text

   signoff run signoff/tusker_cge-eco1-extra-rules.toml --only drc --out build/eco1/extra-drc

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5777 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL tusker_cge-eco1-extra-rules (not signed off): 1 passed; not run: ...

SIGNOFF PARTIAL is the verdict of any run with ``--only``; the drc check is the one that ran. It
read 862 rules and found no marker, and the GDS held every shape and cell of the database. Each
part's log ends with 0 errors; the KLayout time of each part:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Markers
   * - Main rules (front end, back end, wells)
     - 5 to 6 min each
     - 0
   * - Extra parts 1, 2, 3 and 5
     - 7 to 12 min
     - 0
   * - Extra part 0 (front-end rules)
     - 82 min
     - 0
   * - Extra part 4 (latch-up)
     - 93 min
     - 0

Parts 0 and 4 took 8 and 9 minutes longer than on the release 1.0 layout; the ECO layout has
3,872 cells added, 641 removed and 0.68 m more signal wire (run record eco1-layout). The same two items as above were not checked.

Release 1.2 layout
==================

The same rules ran once on the metal-only layout of release 1.2 (run record eco2-layout, try 3;
final DEF sha256 6c668d10..., the same file as in run record release-1.2), from
``signoff/tusker_cge-eco2-extra-rules.toml`` (the same locked limits, patience 12) with ``make
extra-drc-eco2``, which writes to ``build/eco2/extra-drc/run``. A first run on try 2's layout was
stopped when the mapping changed, and gave no result.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5080 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL tusker_cge-eco2-extra-rules (not signed off): 1 passed; not run: ...

It read 862 rules and found no marker, and the GDS held every shape and cell of the database.
Extra parts 0 and 4 took 74 and 80 minutes, while other runs shared the machine. The same two
items as above were not checked.

Release 2.0 layout
==================

The same rules ran once on the grade's final layout (final DEF sha256 d4e5a0df..., the same file
as in run records grade-layout and release-2.0), from ``signoff/tusker_cge-f135-extra-rules.toml``
(the grade's locked limits, patience 12) with ``make extra-drc``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5463 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL tusker_cge-f135-extra-rules (not signed off): 1 passed; not run: ...

It read 862 rules and found no marker, and the GDS held every shape and cell of the database. The
two longest parts took 78 and 88 minutes while other runs shared the machine. The same two items as
above were not checked.

Release 2.1 layout
==================

The same rules ran once on release 2.1's final layout, in the release clone of 384583b (final DEF
sha256 1540592a..., the same file as in run records power-layout and release-2.1), with ``make
extra-drc`` (``signoff/tusker_cge-f135-extra-rules.toml``, patience 12), 97 minutes with other runs
sharing the machine:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5840 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL tusker_cge-f135-extra-rules (not signed off): 1 passed; not run: ...

It read 862 rules and found no marker, and the GDS held every shape and cell of the database. The
same two items as above were not checked.
