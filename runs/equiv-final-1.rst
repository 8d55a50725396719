Equivalence 1: routed netlist against the RTL
=============================================

This run took ``build/sct/final.v`` of ``route-1`` (SHA-256 ``5ed34da9...``,
as the route log wrote it) through ``make equiv-final-selftest``, which runs
``make equiv-final`` first (8 threads). The reference was written from the RTL
with ``scan_out`` left out. The copy of the netlist lost ``scan_out`` and the
794,546 tap and filler cells, which have no pins and no Liberty view, so
102,120 cells were compared (16 of them macros). The Liberty list holds every
group at RVT, LVT and SLVT, because the repair brought in SLVT cells and the
hold buffers (HB1 to HB4) come from the INVBUF group.

The routed netlist was proved equivalent to the RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

The self-test then changed one gate of the copy, ``_102764_``, from
``AND2x2_ASAP7_75t_R`` to ``OR2x2_ASAP7_75t_R``. It drives the D pin of
``g_chain[1].u_capture.wr_data[218]``. The equivalence checker found 34
points that differ, the first at bit 218 of the write data of the replay
buffer macros of chain 1:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)

=================================== ================== ===== =========
Netlist                             Result             Exit  Time
=================================== ================== ===== =========
``route-1`` ``final.v``             equivalent         0     68 s
``route-1`` with one gate changed   not equivalent     1     593 s
``route-2`` ``final.v``             equivalent         0     47 s
=================================== ================== ===== =========

The claim holds under these assumptions:

* ``scan_en`` is held at 0 throughout.
* The run starts from ``core_rst_n`` and ``cfg_rst_n`` low together, held
  for 16 cycles.
* Registers are matched freely, not one to one by name.
* An x of the reference (a case without default, a read past the end of an
  array) may take any value.
* Glitches on clocks and resets are not looked for.
* The macros are compared at their pins alone.

The netlist of ``route-2`` (SHA-256 ``8c5682ebdef2...``) was proved the
same way by ``make equiv-final``.

Shift mode, the order and continuity of the scan chains and the
``scan_out`` ports were not checked. The doctored run used 593 s of its
900 s budget, against 68 s for the passing one. On a busier machine it can end
with no answer (exit 2), which the self-test counts as a failure.
