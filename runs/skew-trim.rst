===========================================
Release 4.3 layouts: the clock skew trimmed
===========================================

Release 4.2's compact layout read 0.182 ns of clock skew at sign-off against its limit of 0.151 ns,
release 3.0's figure of the same outline (specification, "The compact derivative (release 3.0)").
Release 4.3 finds where the spread comes from and trims it in the flow, on both outlines. The RTL,
the netlist (release 4.1's synthesis), the placements, the clock trees and the routing up to the
power stage are release 4.2's; only the power stage and what follows it ran again. The figures are
from the working build at 9a4f299 and its four whole sign-off runs with ``--record``.

.. image:: skew-full-layout.png
   :alt: Final layout of the full outline, release 4.3

.. image:: skew-compact-layout.png
   :alt: Final layout of the compact outline, release 4.3

Where the spread comes from
===========================

Sign-off's skew is the spread of clk's arrival over its 8,911 registers (SRAMs apart) at the slow
corner. On release 4.2's compact layout (sign-off's own sink latencies in its slow corner's
``sta.tsv``) the spread is set at both ends by a few small groups:

.. code-block:: text

   registers                          8,911, clock arrival 2.178 to 2.360 ns, spread 0.182 ns
   1% and 99% of them                 2.222 and 2.328 ns
   earlier than the latest - 0.151    40 registers on 12 drivers, 8 of them clock gates;
                                      the other 8,871 spread over 0.150 ns
   earlier than the latest - 0.140    82 registers on 21 drivers, 11 of them clock gates
   later than the earliest + 0.151    85 registers, 71 of them below the memory test's stream gate

The earliest are the fit engine's task register and the flag registers of its point store, three
registers each behind a clock gate that clocks them with no buffer below it. The latest are the
memory test's ``where_delay`` registers, four inverter levels below the stream gate.

The tree builder balances on the placement's estimates, and on those the same tree spreads over
0.149 ns, within its 150 ps target (the clock tree stage's database timed in a session of its own
on the flow's estimates, with the 5% late derate as the flow times). Against sign-off's arrivals
with the same derate, routing the clock nets adds 0.047 to 0.131 ns to a register's arrival
(median 0.080 ns), most on the long branches: the memory test's ``where_delay``
registers gained about 0.12 ns, the fit engine's three-register groups about 0.06 ns. Release 4.2's
tree choice ranks the trial trees by the spread at global route, which the detailed wires and
extraction move again: the kept tree read 0.187 ns at global route and 0.182 ns at sign-off, and
the tree of 1.15 ns, release 4.1's, 0.136 ns and 0.153 ns. The figure is made after the last change
that routes clock nets, and that is where the flow now sets it.

The trim
========

``flow/clock_skew.tcl`` runs at the end of the power stage, after the power recovery and its setup
and slew repairs, each of which can route clock nets again. On the stage's extracted RC corners it
reads each clock's spread at slow. Where a spread exceeds the outline's limit less 20 ps (0.186 ns
full, 0.131 ns compact), the registers earlier than the latest less that aim are early, and their
drivers are delayed:

* a buffer or inverter driver is sized down one step at a time, while its registers stay 10 ps
  under the latest register before the trim and within 0.20 ns of clock slew at slow;
* where that does not bring them to the bound, the driver gets a buffer below it, inside its gated
  branch, the smallest of buf_1, buf_2 and buf_4 that the timer foretells to bring them there and
  to keep them 15 ps under the ceiling; a driver with no smaller size, such as a clock gate, starts
  here;
* each round is routed and extracted again, with hold and setup repaired as in the rest of the
  stage, and a driver that an earlier round changed is sized up again where routing took its
  registers past the latest or over the slew bound.

The trim runs in a trial and is taken back where it would leave a spread wider than it found.

The margin covers what the stage and sign-off read differently: the stage times with the 5% late
derate on its own extraction, sign-off reports sink latencies without it on its own. The clock slew
bound keeps the clock pins under sign-off's 150 ps at typical: the tree's worst was 0.122 ns at slow
and 76.6 ps at typical on the compact, so 0.20 ns at slow stands for about 126 ps.

.. code-block:: text

                                   compact                            full outline
   spread before the trim          0.1816 ns                          0.1977 ns
   rounds with changes             2 (a third found nothing)          4 (a fifth found nothing)
   after the trim                  0.1273 ns                          0.1823 ns
   drivers sized down              14                                 3 inverters
   buffers added                   20 (15 buf_1, 4 buf_2, 1 buf_4)    1 (buf_1 under a clock gate)
   sign-off clock skew             0.1311 ns                          0.1774 ns

Three earlier forms of the trim were run on the same databases and left out:

* With a 10 ps margin, buf_1 buffers only and no slew bound the compact read 0.1408 ns in the stage
  and 0.1463 ns at sign-off, 5 ps under the limit, with sign-off's clocks check passed.
* With a 20 ps margin and still no slew bound it read 0.1311 ns at sign-off, but it had sized
  leaf drivers down with no regard to slew, and the clock pins of 16 registers (u_fit.geo_valid's
  the worst) reached up to 233 ps of slew at typical, over sign-off's 150 ps, so the clocks check
  failed.
* With a slew bound and the latest register read afresh each round, it ran away on the compact: a
  buf_1 under a leaf that was early by 10 ps added 0.1 to 0.2 ns and became the latest, the bound
  moved with it, and six rounds added 2,445 buffers. The reference is now the latest register before
  the trim, and a buffer goes in only where the timer foretells that it stays under it. After
  routing, a new buffer's registers came 8 to 15 ps later than it foretold, hence the allowance.

Results
=======

The four whole runs (``make signoff SIGNOFF_RUN_OPTIONS=--record``) each gave SIGNOFF PASS with 30
checks passed, and every project step passed on both outlines, ``layout-targets`` 6 of 6 on both.
Release 4.2's figures (run record tree-choice) in brackets, full outline first:

.. code-block:: text

                                        full outline                 compact
   clock skew (limit 0.206 / 0.151)     0.1774 ns (0.1904)           0.1311 ns (0.1820)
   clock pin slew at typical            106.8 ps (63.3)              119.4 ps (76.6)
   setup at slow, 7.40 ns               +0.189 (+0.189)              +0.171 (+0.171)
   setup at slow, 8.51 ns               +1.299 (+1.299)              +1.281 (+1.281)
   hold at slow / fast                  +0.295 / +0.093 (same)       +0.216 / +0.075 (+0.215 / +0.079)
   power counted, 7.40 ns               42.200 mW (42.200)           41.484 mW (41.493)
   power counted, 8.51 ns               37.281 mW (37.281)           36.652 mW (36.661)
   power counted, memory test           55.894 mW (55.894)           55.437 mW (55.445)
   power, sign-off, 7.40 ns             30.58 mW (30.58)             29.86 mW (29.87)
   static drop, workload, worst rail    0.125% (0.125%)              0.141% (0.141%)
   SRAM clock advance at slow           1.184 to 1.242 ns            1.236 to 1.274 ns
   cells changed after the tree         90 (89)                      159 (139)

``make layout-targets``:

.. code-block:: text

   full     PASS  sign-off clock skew: 0.1774 ns (at most 0.206)
            PASS  counted power, memory test: 55.894 mW (at most 55.894)
            layout targets: 6 of 6 met
   compact  PASS  sign-off clock skew: 0.1311 ns (at most 0.151)
            PASS  cells changed after the tree: 159 (... power recovery 15+23; at most 500)
            layout targets: 6 of 6 met

The compact's counted power fell by 9 uW, with 14 drivers sized down and 20 buffers added. The
clock slew at the registers rose on both outlines, within sign-off's 150 ps. Setup at slow reads as
before at three decimals, so no register that the trim delayed lies on a worst path.

The kit's extra DRC rules (``signoff/tusker_cge-f135-extra-rules.toml`` and
``signoff/tusker_cge-c135-extra-rules.toml``, the sign-off command's drc check alone, as ``make
extra-drc`` runs it) passed on both final layouts, 3 of 3 items each (862 KLayout rules, 125 min on
the full outline and 69 min on the compact, side by side with other runs), with the SRAMs as black
boxes and density not checked.

What failed or was not run
==========================

* The second form of the trim failed sign-off's clocks check on the compact (clock slew, see
  above); it was not kept.
* The full outline's memory-test count equals release 4.0's 55.894 mW at the report's three
  decimals; the layout targets hold it to that figure, and its budget of 56.211 mW is met.
* The trim was not tried on release 4.2's other trial trees, since it acts after routing on
  whatever tree the flow keeps; the tree choice itself is release 4.2's.
