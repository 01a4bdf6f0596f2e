=================================
Hand-off views read in a wrapper
=================================

We read the hand-off views as a new integrator would, from the kit and the views folder alone,
with the views step at 92a6c7f on the final layout in ``build/layout/final`` (no change to the
layout since 3ef03c6):

.. code-block:: text

   make views

The step took 37 s on 4 threads. The views folder holds the 16 files of ``CONTENTS.txt`` and
nothing else.

Wrapper
=======

``flow/views/wrapper.py`` reads only the block's LEF and the two functional hand-off SDCs. It
writes a wrapper, ``tusker_cge_wrapper``, with one kit register (sg13g2_dfrbp_1) at each of the
187 inputs and 81 outputs of the block, an sg13g2_buf_2 between each launching register and its
pin, and the block's clocks, test_mode and scan_en brought out. The block's clock pins are
driven as the hand-off SDC drives them, and the registers take the same clock from a port of
their own, so that their clock arrives at 0 like the SDC's port delays. Each corner gets a wrapper
SDC (the hand-off clocks, derates and mode settings, the 25 fF loads on the output nets, the reset
bounds from the reset registers) and a table of the budgets.

.. code-block:: text

   python3 flow/views/wrapper.py --lef build/layout/views/tusker_cge.lef --block tusker_cge \
       --top tusker_cge_wrapper \
       --sdc slow=build/layout/views/tusker_cge_func_slow.sdc \
       --sdc fast=build/layout/views/tusker_cge_func_fast.sdc \
       --wrapper-port clk --wrapper-port ring_clk --wrapper-port test_mode --wrapper-port scan_en \
       --reset-clock rst_n=clk --reset-clock ring_rst_n=ring_clk \
       --out build/layout/views-work/integration
   wrapper: 187 launching and 81 capturing registers, 4 ports brought out, corners slow, fast

``flow/views/integrate.tcl`` times the wrapper in a session of its own for each corner and each
way of reading the block. The model way reads the kit's technology and cell LEF and the corner's
cell Liberty, the block's LEF and the corner's timing model. The flat way reads the kit's views
with the SRAM's, the block's netlist and the corner's SPEF under the wrapper instance.

.. code-block:: text

   CORNER=slow STYLE=model VIEW_DIR=build/layout/views \
   WORK_DIR=build/layout/views-work/integration TOP=tusker_cge_wrapper \
   KIT_LEFS="$KIT/sg13g2_stdcell/lef/sg13g2_tech.lef $KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
   KIT_LIBS="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
       $(ROUTER_EXE) -exit -threads 4 flow/views/integrate.tcl

Here ``KIT`` is ``$PDK_ROOT/ihp-sg13g2/libs.ref``. The kit's cell Liberty is release 0.1.4, while
the block and its models were timed with the flow platform's copy (0.1.3), so the wrapper's own
cells are the kit's.

Budgets on the registers
========================

A first wrapper annotated each launching register's clock-to-output with its input delay and
drove the pin through a placed sg13g2_buf_2. It read every input group 100 ps below the model's
own read-back at slow (tile_in setup 1.399 ns against 1.499). The path reports showed the cause.
The SDC's set_driving_cell adds only the driver's delay above its delay at no load (0.40 ns into
the 173 fF of tile_tdata[17]), so the budget already holds the driver's own 0.094 ns, and the
placed buffer counted it a second time (0.50 ns). Its 5% derate added the rest. The session now
measures the delay of an unloaded copy of the driver (0.094 ns rise, 0.096 fall at slow) and
annotates each launching register with its budget less that delay. A capturing register's setup
and hold checks are annotated with the output delay as it stands.

The first wrapper also took the clocks through placed drivers (0.13 ns against the SDC's 0.05),
and loaded the output nets with -subtract_pin_load, which took 60 ps off tile_req_y[1]. Both
were changed to the SDC's own form.

.. code-block:: text

   integration: driver at no load rise 0.094/0.093 fall 0.096/0.095 ns (max/min)
   cell arcs                          1426         187        1239
   cell setup arcs                     436          81         355
   cell hold arcs                      434          81         353

Result
======

Every session linked with no unresolved cell or pin, read the SDC and the SDF without a warning,
and check_setup reported nothing. The flat sessions gave the two warnings that the step allows
there: the wrapper's own 379 nets have no parasitics, and the SPEF's port nodes of the block's
252 signal nets meet the wrapper's drivers without a resistor.

Worst slack of each port group in ns, slow corner (fast in ``ports_*.txt`` of the views work
folder). Block is the block's own timing, model the model's read-back under the hand-off SDC
(run record views-corners), and the last two columns the wrapper.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Block
     - Model
     - Wrapper, model
     - Wrapper, flat
   * - tile_in
     - setup / hold
     - 1.536 / 0.328
     - 1.499 / 0.335
     - 1.494 / 0.331
     - 1.534 / 0.291
   * - tile_out
     - setup / hold
     - 1.062 / 0.393
     - 0.982 / 0.319
     - 0.975 / 0.324
     - 1.002 / 0.260
   * - command_in
     - setup / hold
     - 1.599 / 0.298
     - 1.591 / 0.301
     - 1.586 / 0.297
     - 1.526 / 0.267
   * - result_out
     - setup / hold
     - 3.185 / 0.405
     - 3.104 / 0.331
     - 3.097 / 0.336
     - 3.104 / 0.269
   * - scan_in
     - setup / hold
     - 2.435 / 0.319
     - 2.437 / 0.316
     - 2.431 / 0.311
     - 2.408 / 0.292
   * - scan_out
     - setup / hold
     - 2.242 / 0.864
     - 2.161 / 0.790
     - 2.156 / 0.794
     - 2.117 / 0.751
   * - ring_in
     - setup / hold
     - 19.008 / 0.374
     - 19.010 / 0.372
     - 19.004 / 0.368
     - 18.979 / 0.346
   * - ring_out
     - setup / hold
     - 18.766 / 0.506
     - 18.735 / 0.481
     - 18.731 / 0.486
     - 18.717 / 0.398
   * - resets
     - recovery
     - 7.285
     - 8.557
     - 8.551
     - 7.263

Through the models the wrapper reads within 7 ps of the models' read-back at slow and within 3 ps
at fast, the rest being the derate on the placed drivers. It therefore agrees with the block
within the bounds of the closure (``wrapper_model matches block within 0.03 ns at slow, fast``).
Flat, the wrapper reads up to 136 ps below the block at slow (result_out hold) and 89 ps at fast,
inside the reference register's late less early arrival (175 ps and 78 ps) that bounds it,
because its budgets count from a fixed arrival and take no clock reconvergence credit. The fast
corner's lowest hold is scan_in flat at +0.022 ns.

Bad inputs
==========

* A hand-off SDC with a line that the wrapper can't carry (``set_input_transition``) stopped
  wrapper.py: ``set_input_transition is not translated onto the wrapper``.
* An input budget moved by 50 ps in the SDC that the wrapper reads, with the model's read-back
  kept, failed the comparison: ``slow command_in setup: wrapper_model 1.536 ns against model
  1.591 ns, over 0.01 ns``.
* A LEF with the pin cmd_valid renamed gave three warnings in the session (STA-0201, ORD-2001,
  ORD-2002), which fail the step.
* A stray file in the views folder failed the list: ``extra.txt is not in the list``.
* ``flow/views/check_netlists.py`` failed on a supply netlist with one VSS pin on VDD, and on the
  flow's netlist, which lacks the 91 antenna diodes.

Not run
=======

* The shift mode is not timed in the wrapper, because its SDC times scan_en against both clocks,
  which one launching register can't do.
* No timer other than the router's read the views, and no LVS tool read the supply netlist.
