=====================================
Grade sources: release 1.2 merged in
=====================================

Main carries the 135 MHz grade from this point. Its ``rtl/``, ``model/``, ``tb/`` and ``tests/``
are the copies that release 1.2's make rules wrote at 1175997 (the 1.1 patches, then the 1.2
ones, on the 1.0 sources, with the cases written again from the patched model), and the patches,
the ECO flows and their configurations leave main. ``tb/`` equals the locked 1.2 bench.

Proof of the merged RTL
=======================

Before any timing change we proved the merged RTL against release 1.2's resynthesized netlist,
the reference of that release's equivalence checks (``build/eco2/synth/tusker_cge.v`` of a
release 1.2 build, sha256 70bd9e8d..., made by the frozen synthesis script at 8.51 ns from the
patched copy whose file list hashes to defb6ed3...). The project's ``eq`` rule ran with that
netlist in place of a new synthesis:

.. code-block:: text

   make -o build/synth-12/tusker_cge.v build/eq-merge/pass SYNTH_DIR=build/synth-12 \
       EQ_DIR=build/eq-merge EQ_NETLIST=build/synth-12/tusker_cge.v THREADS=8

   RTL against netlist:    EQUIVALENT (exit 0), registers free, scan_en held at 0, 8 SRAMs
                           compared at their pins
   netlist against itself: EQUIVALENT (exit 0), register by register

The second proof compares the netlist with itself, because the rule chains a placed netlist to the
synthesized one, and says nothing here. Each merged RTL file is also byte-equal to the patched copy
(``cmp`` on all 23 files). The cases under ``tests/cases`` are those written from the patched
model, so they equal release 1.2's byte for byte.
