=====================================
Antenna figures in the hand-off LEF
=====================================

The SoC's router and antenna check see the block only through its abstract LEF. A pin without
ANTENNAGATEAREA is read as an input that no gate loads, and a pin without ANTENNADIFFAREA as an
output with no diffusion behind it, so the SoC's check cannot protect the wires that end on the
block. ``flow/views/lef_antenna.py`` reads the final DEF, finds every instance pin on each signal port's
net, sums the gate and diffusion areas of those cell pins from the cell LEFs and writes both sums
on the port in the layer-free form. It is meant for the views step:

.. code-block:: text

   python3 flow/views/lef_antenna.py --abstract IN.lef --def FINAL.def \
       --cell-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
       --out OUT.lef --allow signoff/tusker_cge.toml

Every other line of the abstract is copied as it is. Where a cell pin carries layered figures (the
SRAM's A_BIST_EN has 1.43 on Metal2 and 27.5275 on Metal3), the largest is taken, because they
grow from the bottom layer up. Supply pins are left alone.

The script exits 1 and names the pins when a signal input ends without a gate area, a signal
output without a diffusion area, or when a port, net, component or cell pin cannot be found. It
also fails when the DEF holds fewer COMPONENTS, PINS or NETS entries than its section headers
declare, when the abstract and the DEF disagree on a pin's direction, and when the abstract
already carries a layered figure that differs from the sum. An input whose net reaches no instance
pin is the one input allowed without a gate, and only when the sign-off configuration lists it as
an unread input (``--allow``). It is listed and counted, and gets no figure. An unread input that
is not listed, or a listed one that is read, fails the run.

What the abstract held
======================

The abstract that the views step writes with ``write_abstract_lef`` already carries figures of
its own. There are 171 ANTENNAGATEAREA lines and 146 ANTENNADIFFAREA lines, one on every read
input and every output, and none on the 20 unread inputs. Each names the top layer of the inner
wire rather than the pin's layer (``tile_tdata[0]`` has its pin on Metal2 and its figures on
Metal5), and a reader that takes the LAYER form as applying to that layer alone will see no gate
on the layers below. The layered figures equal the sums from the DEF on all 252 pins, so the
script keeps them and adds the layer-free line beside each one. The cell LEF names Metal1 on
every figure, while the block's pins are written layer-free to cover whichever layer the SoC
reaches them on.

Run
===

We ran the script at 0c4cdcc on the final layout of runs/signoff-full (built by the flow at
3a1dd7e), with the abstract from the views step of that layout, and wrote
``build/antenna/tusker_cge.lef``. It took 1.1 s and printed 20 unread inputs and:

.. code-block:: text

   antenna: 252 pins written (171 inputs, 81 outputs), 20 unread inputs without a figure

The output differs from the abstract only by 317 added lines (171 gate, 146 diffusion). The
router read it back with the kit's technology LEF without a warning, and its database shows the
layered and the layer-free figure side by side on ``clk``, ``cmd_data[0]``, ``cmd_ready`` and
``ring_clk``, and no figure on ``cmd_data[10]``.

No port net reaches an SRAM or a cell pin other than these:

.. list-table::
   :header-rows: 1

   * - Cell pins on the port net
     - Ports
     - Gate area (um²)
     - Diffusion area (um²)
   * - sg13g2_buf_1 A
     - 90 inputs
     - 0.1807
     -
   * - sg13g2_buf_1 A and sg13g2_antennanp A
     - 65 inputs (``tile_req_ready`` and 64 bits of ``tile_tdata``)
     - 0.1807
     - 2.0154
   * - sg13g2_buf_2 A
     - 13 inputs
     - 0.2132
     -
   * - sg13g2_buf_4 A
     - ``result_ready``
     - 0.3146
     -
   * - sg13g2_buf_16 A (root of the clk tree)
     - ``clk``
     - 1.4508
     -
   * - sg13g2_inv_8 A (root of the ring_clk tree)
     - ``ring_clk``
     - 1.9344
     -
   * - sg13g2_buf_1 X
     - 72 outputs
     -
     - 0.7086
   * - sg13g2_buf_2 X
     - 9 outputs
     -
     - 0.7068

Most port buffers are the flow's ``inputN`` and ``outputN`` of sg13g2_buf_1. The 22
``port_buffer_*`` cells (sg13g2_buf_2) sit on the scan ports, ``test_mode`` and the two resets.
The script does not rely on either name or master.

Pins before and after
---------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Net reaches
     - In the abstract
     - Added
   * - ``tile_tdata[0]`` (input)
     - ``input87`` A, ``ANTENNA_1`` A
     - ANTENNADIFFAREA 2.015400 LAYER Metal5, ANTENNAGATEAREA 0.180700 LAYER Metal5
     - ANTENNADIFFAREA 2.015400, ANTENNAGATEAREA 0.180700
   * - ``result_data[0]`` (output)
     - ``output220`` X
     - ANTENNADIFFAREA 0.708600 LAYER Metal4
     - ANTENNADIFFAREA 0.708600
   * - ``clk`` (clock)
     - ``clkbuf_0_clk`` A
     - ANTENNAGATEAREA 1.450800 LAYER Metal3
     - ANTENNAGATEAREA 1.450800

The diffusion line is placed with the other figures ahead of ANTENNAMODEL, and the gate line in
the OXIDE1 group after the layered one:

.. code-block:: text

   PIN tile_tdata[0]
     ...
     ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
     ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
     ANTENNADIFFAREA 2.015400 ;
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
     ANTENNAGATEAREA 0.180700 ;
     ANTENNAMAXAREACAR 599.651633 LAYER Metal5 ;

Unread inputs
-------------

``cmd_data[8]`` to ``cmd_data[27]`` (20 pins) reach no instance pin. The interface ignores these
command bits, and the sign-off configuration lists them as unread inputs. They keep their pin
lines only.

Bad inputs
==========

Each case was made by hand under ``build/antenna/`` from the DEF or the abstract above.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - DEF without the component ``input61``, the port buffer of ``cmd_data[0]`` (header count
       lowered to match)
     - Exit 1 with ``component input61 not found in COMPONENTS``, the abstract's 0.180700 against
       a sum of 0 and ``cmd_data[0] (INPUT, no gate area)``. No LEF was written.
   * - The same with ``( input61 A )`` also taken off the net
     - Exit 1 with ``the abstract has ANTENNAGATEAREA 0.180700 LAYER Metal3, the layout sums to
       0.000000``
   * - Only the SRAM LEF as cell LEF
     - Exit 1 with 634 errors, such as ``pin A of sg13g2_buf_1 (input61) not found in the cell
       LEFs``
   * - DEF cut off inside COMPONENTS
     - Exit 1 with ``COMPONENTS declares 374131 entries, 23937 were read``
   * - DEF path that does not exist
     - Exit 1 with the file error

The script was also run on a copy of the abstract with every ANTENNAGATEAREA and ANTENNADIFFAREA
line removed, as an abstract without figures would be. It wrote the same 317 lines in the same
places, and the output equals the full run's output less the layered lines.

Open items
==========

* With an abstract that has no figures of its own, a port whose only load is removed from its net
  looks like an unread input. That copy with the DEF of the second bad case first passed with 21
  unread inputs. The script now compares the unread inputs with the sign-off configuration's list
  and fails on any difference. Given a copy of that configuration without ``cmd_data[27]``, it
  exits 1 with ``cmd_data[27]: unread but not listed``.
* ANTENNAMAXAREACAR, ANTENNAMAXSIDEAREACAR and ANTENNAMAXCUTCAR are copied from the abstract and
  not recomputed.
* The LEF was read back by the router only. No SoC tool has read it, and the views step does not
  call the script yet.
