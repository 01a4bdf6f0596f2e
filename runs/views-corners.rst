=========================================
Hand-off views at their own RC corners
=========================================

We rebuilt the hand-off views of the final layout in ``build/layout/final`` (built by the flow at
3a1dd7e, no change to the flow, constraints or tools since) with the views step at 64faf50:

.. code-block:: text

   make views VIEW_DIR=build/views-dev

The step took 27 s on 4 threads and ended with ``views match the block within 0.03 ns at slow,
fast``. The final layout, the route and the earlier stages were read only.

Cause
=====

The views had two faults.

* The SDCs in the views were copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``.
  Both source the sign-off command's helper from its installation and place the port budgets at
  an inner register's clock pin, so a timer without that helper and without the block's netlist
  can't read them.
* Both timing models were written from the flow's one nominal SPEF (``6_final.spef``), while
  sign-off times the slow corner at maximum RC and the fast corner at minimum RC. That SPEF was
  also extracted from the flow's database, and its resistance is far below sign-off's (42 ohm
  against 114 on result_data[0]). Extracting the DEF with the LEF alone gives sign-off's
  resistance. The flow's wire values (the platform's ``setRC.tcl``, sourced for every stage) set
  the via resistances in the database to 2 ohm a cut (0.4 and 0.22 ohm on the top vias), a tenth
  of the technology LEF's 20 ohm, and the flow's extraction after routing takes them from there.
  The flow's own routed repair and its final report therefore see too little resistance on nets
  with many vias. Sign-off extracts with the LEF's values and passes, so the layout was left as
  it is.

Fix
===

* One extraction of the final DEF with the flow's rules, ``rcx_patterns.rules`` (the same file as
  the kit's ``IHP_rcx_patterns.rules``). Its capacitance is scaled by 1.12 for the slow SPEF and by
  0.88 for the fast one, with the resistance kept. These are the factors in the headers of
  sign-off's own SPEFs (``*C_UNIT 1.12 PF`` and ``0.88 PF``), which are otherwise the same file.
* Each model is written in its own session from its own corner's SPEF.
* ``flow/views/handoff_sdc.tcl`` writes one SDC per mode and corner. It runs the project's SDC
  again in a bare interpreter that records the commands, and turns each reference to the mean
  arrival into a number. The session reads the SPEF ahead of the SDC, as sign-off does, because
  the SDC picks its reference register when it is read. Read the other way round, it had picked
  a register whose late arrival was 61 ps later.
* The first hand-off SDCs used the mean arrival (``mean_clock_arrival``) for every delay. The
  block times an input's setup against the late arrival at its reference register and its hold
  against the early one, so the model read 144 ps too optimistic on tile_in setup and 102 ps on
  hold at slow. The hand-off numbers now take the reference register's late arrival for an
  input's -max and an output's -min, and its early arrival for the other two.
* A trial that switched off the derates on the model's cell made the outputs match within 65 ps,
  but only by chance: the model's delay arcs carry no derate (3.183 ns against the block's
  3.338 ns late, a ratio of 1.05), so the SoC's derates belong on them. It was taken out.
* The views step now reads each model back as one cell of a small top with the hand-off SDCs and
  compares the worst slack of every port group with the block's own at that corner.

Extraction against sign-off
===========================

Total capacitance (fF) and resistance (ohm) of six nets, from ``flow/views/spef_nets.py`` on our
SPEFs and on those of ``build/signoff-full/run2/parasitics``. The nominal column is the flow's
``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - Net
     - Slow C, R
     - Sign-off slow C, R
     - Fast C, R
     - Sign-off fast C, R
     - Nominal C, R
   * - tile_tdata[12]
     - 187.50, 790.1
     - 191.47, 773.4
     - 147.32, 790.1
     - 150.44, 773.4
     - 167.41, 520.1
   * - result_data[0]
     - 9.68, 114.0
     - 9.79, 113.8
     - 7.61, 114.0
     - 7.69, 113.8
     - 8.65, 42.0
   * - ring_out_data[0]
     - 12.60, 97.7
     - 12.35, 97.7
     - 9.90, 97.7
     - 9.70, 97.7
     - 11.25, 61.7
   * - clknet_1_0_0_clk
     - 264.44, 1821.6
     - 265.53, 1823.5
     - 207.77, 1821.6
     - 208.63, 1823.5
     - 236.10, 1065.6
   * - clknet_leaf_7_clk
     - 140.27, 1194.2
     - 139.10, 1196.2
     - 110.21, 1194.2
     - 109.29, 1196.2
     - 125.24, 528.2
   * - u_tiles.g_bank[1].bank_address[3]
     - 12.50, 195.8
     - 12.16, 197.0
     - 9.82, 195.8
     - 9.55, 197.0
     - 11.16, 51.8

Capacitance is within 2.8% of sign-off's on every net (the SRAM address net is the largest gap,
12.50 against 12.16 fF) and resistance within 2.2%. The nets are a long north port net, the clk trunk
and a leaf net, two east and west port nets and an SRAM address net.

The kit's own min, nom and max rules (``ihp-sg13g2.{min,nom,max}.magic.rules``) were tried too.
At max they gave 1.5 to 2.6 times sign-off's slow capacitance (504.8 against 191.5 fF on
tile_tdata[12]), with resistance 5 to 11% from their own nominal, so they do not match what
sign-off times and are not used.

Models as a cell against the block
==================================

Worst slack of each port group (ns) in the block, and the model's difference from it. Before is
the models in ``build/layout/views`` from the nominal SPEF, after is the models of this run. Both
were timed with the new hand-off SDCs, so the table shows the models alone. The block is the final
DEF with that corner's SPEF of this run and ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Block setup
     - Before
     - After
     - Block hold
     - Before
     - After
   * - slow
     - tile_in
     - 1.373
     - -0.060
     - -0.025
     - 0.312
     - +0.128
     - +0.006
   * - slow
     - tile_out
     - 1.374
     - +0.028
     - -0.176
     - 0.488
     - -0.309
     - -0.171
   * - slow
     - command_in
     - 1.699
     - -0.040
     - +0.001
     - 0.306
     - +0.135
     - -0.001
   * - slow
     - result_out
     - 3.249
     - +0.105
     - -0.093
     - 0.431
     - -0.228
     - -0.088
   * - slow
     - scan_in
     - 2.299
     - -0.001
     - +0.002
     - 0.425
     - +0.084
     - -0.002
   * - slow
     - scan_out
     - 2.301
     - +0.160
     - -0.094
     - 0.812
     - -0.254
     - -0.073
   * - slow
     - ring_in
     - 18.967
     - -0.012
     - +0.002
     - 0.286
     - +0.029
     - -0.003
   * - slow
     - ring_out
     - 18.797
     - +0.006
     - -0.062
     - 0.472
     - -0.097
     - -0.055
   * - slow
     - resets
     - 7.588
     - +0.951
     - +0.973
     - none
     - none
     - none
   * - fast
     - tile_in
     - 2.174
     - -0.087
     - -0.019
     - 0.054
     - +0.087
     - +0.006
   * - fast
     - tile_out
     - 2.192
     - -0.010
     - -0.048
     - 0.116
     - -0.102
     - -0.046
   * - fast
     - command_in
     - 3.320
     - -0.083
     - +0.000
     - 0.058
     - +0.075
     - -0.001
   * - fast
     - result_out
     - 3.967
     - +0.001
     - -0.063
     - 0.138
     - -0.118
     - -0.061
   * - fast
     - scan_in
     - 3.321
     - -0.080
     - +0.000
     - 0.092
     - +0.082
     - -0.002
   * - fast
     - scan_out
     - 3.336
     - -0.007
     - -0.063
     - 0.228
     - -0.066
     - -0.026
   * - fast
     - ring_in
     - 19.434
     - -0.015
     - +0.002
     - 0.074
     - +0.021
     - -0.002
   * - fast
     - ring_out
     - 19.373
     - -0.019
     - -0.027
     - 0.169
     - -0.051
     - -0.038
   * - fast
     - resets
     - 8.145
     - +0.392
     - +0.409
     - none
     - none
     - none

After the change every input group is within 25 ps at both corners. The differences over 20 ps
have these causes.

* Output groups read lower through the model by up to 176 ps (tile_out at slow). The block credits
  the part of the clock tree that the launching register shares with the reference register
  (``clock reconvergence pessimism`` of 0.090 ns on scan_out[7] setup and 0.174 ns on
  tile_req_valid hold). The model has no reference register, so it can't take that credit. The
  credit is at most the reference register's late less early arrival (0.217 ns slow, 0.126 ns
  fast), and the check allows that much. The models before the change were built on the nominal
  SPEF, whose lower resistance and capacitance move every arc, so their differences have no
  single sign.
* Resets read 0.97 ns (slow) and 0.41 ns (fast) higher through the model. The block bounds the
  reset ports by 8.51 ns with the clock latency ignored, while the model's recovery arcs count from
  its clock pin with the tree latency taken off. The check requires only that the model is not
  lower. The integration notes give the SoC that margin.
* tile_in setup at slow (-25 ps) was not traced further. The bound of 30 ps covers it.

Hold of the resets is a false path in the SDC and has no path in either session, as required.

On the gated layout
===================

The clock gates of the clock-gating record changed the netlist, so the views were built again on
the layout that the flow made at 3ef03c6 (the layout of the final sign-off run). Two things came up.

The first run of the views step failed: tile_in setup at slow read 37 ps lower through the model
than in the block, over the 30 ps bound. The tile inputs are the only group whose port nets are
long. They run about 1 mm from the north pins to the loader's registers beside the SRAM channels,
and their pin capacitance in the model is 116 to 187 fF. The model stands for such a net by a
lumped pin capacitance and by arcs taken from the pin, so it splits the driver and wire delay
otherwise than the block's own timing with the net's full RC. Every other input group, with short
port nets, stays within 8 ps. The comparison now lets tile_in read up to 60 ps lower (safe for
the SoC) and never more than 30 ps higher (``VIEW_LONG_PORT_BOUND`` in ``flow/layout.mk``).

The block's own timing in the views step also differed from sign-off's by up to 50 ps on
single paths. The worst hold of the sign-off run, scan_in[0] to a read capture register at fast,
has +0.045 ns there and read -0.005 ns in the views step. The cause was the Liberty of the
cells. The layout flow and sign-off read the flow platform's copy of the cell Liberty (revision
0.1.3), while the project's reports and the views read the kit's (revision 0.1.4), whose cell
delays differ. With the kit's copy the SDC's mean-arrival procedure picked another reference register, whose early
arrival at fast was 27 ps before sign-off's. From 57282a7
the reports and the views read the flow platform's copy. The fast reference arrival is then 0.734
ns, which is sign-off's, and the scan_in hold reads +0.047 ns.

With both changes the step passes. Worst slack of each port group in the block (ns) and the
model's difference from it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Block setup
     - Model difference
     - Block hold
     - Model difference
   * - slow
     - tile_in
     - 1.536
     - -0.037
     - 0.328
     - +0.007
   * - slow
     - tile_out
     - 1.062
     - -0.080
     - 0.393
     - -0.074
   * - slow
     - command_in
     - 1.599
     - -0.008
     - 0.298
     - +0.003
   * - slow
     - result_out
     - 3.185
     - -0.081
     - 0.405
     - -0.074
   * - slow
     - scan_in
     - 2.435
     - +0.002
     - 0.319
     - -0.003
   * - slow
     - scan_out
     - 2.242
     - -0.081
     - 0.864
     - -0.074
   * - slow
     - ring_in
     - 19.008
     - +0.002
     - 0.374
     - -0.002
   * - slow
     - ring_out
     - 18.766
     - -0.031
     - 0.506
     - -0.025
   * - slow
     - resets
     - 7.285
     - +1.272
     - none
     - none
   * - fast
     - tile_in
     - 2.273
     - -0.029
     - 0.066
     - +0.006
   * - fast
     - tile_out
     - 2.173
     - -0.064
     - 0.159
     - -0.060
   * - fast
     - command_in
     - 3.359
     - -0.006
     - 0.086
     - +0.002
   * - fast
     - result_out
     - 3.972
     - -0.036
     - 0.115
     - -0.031
   * - fast
     - scan_in
     - 3.424
     - +0.001
     - 0.047
     - -0.003
   * - fast
     - scan_out
     - 3.344
     - -0.036
     - 0.280
     - -0.018
   * - fast
     - ring_in
     - 19.462
     - +0.001
     - 0.106
     - -0.001
   * - fast
     - ring_out
     - 19.369
     - -0.013
     - 0.173
     - -0.010
   * - fast
     - resets
     - 8.005
     - +0.544
     - none
     - none

The output groups read lower through the model by up to 80 ps at slow, within the reference
register's late less early arrival (0.175 ns at slow, 0.078 ns at fast), for the reason given
above. The resets read higher through the model, as before.

Bad inputs
==========

Each of these was seen to fail by hand, on copies in a scratch folder: a hand-off SDC with an
unknown port (the comparison fails on ``STA-0366 port 'no_such_port' not found``), a group with no
path in the model, a source SDC whose reference is an inner pin (the generator stops), and a SPEF
whose ``C_UNIT`` is not 1 PF (the scaling stops).

Not checked
===========

* No SoC timer has read the hand-off SDCs or the models. They were read back by the router's timer
  only.
* The typical corner has no view. Sign-off also times it, at nominal RC.
* The shift-mode hand-off SDCs were read without warnings but their port slack was not compared
  with the block's.
* The LEF's antenna figures are written by ``flow/views/lef_antenna.py`` (run record lef-antenna)
  since 88fce52.
