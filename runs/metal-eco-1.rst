metal-eco-1: trial change on spare cells
========================================

This run tried the metal-only change stage (``flow/metal_eco.mk``,
``flow/metal_eco.tcl``) once, on a copy of the first release 1.4 layout with
spare cells (build folder ``r9a``, 98 modules of 22 cells). The base DEF was
``0581ebcb4128`` and the base GDS ``09b19c3d4593`` (SHA-256, first 12
digits). The trial is not released.

.. code-block:: text

   make metal-eco-trial BASE=<copy of r9a> METAL_TRIAL_RESULTS=<folder>
   make metal-eco-selftest BASE=<copy of r9a> METAL_TRIAL_RESULTS=<folder>

The patch ``tests/metal_eco/trial.patch`` takes one spare of each kind from
module 053, which stands over the loop filter and the register file at
(331.6, 55.9) um. Every spare either passes its input through or copies a
register, so the design's function is kept. The final netlist is
``c7070c51e10e``, the DEF ``027071e93d1c`` and the GDS ``dc174dc2e96f``.

Spares used
-----------

================ ======================== ======================================================
Spare            Cell                     Use in the trial
================ ======================== ======================================================
``buf2_0``       BUFx2_ASAP7_75t_R        buffer in front of ``_134798_/A1``
``buf6_0``       BUFx6f_ASAP7_75t_R       buffer in front of ``_134799_/A1``
``inv1_0``       INVx1_ASAP7_75t_R        first inverter of a pair in front of ``_134800_/A1``
``inv4_0``       INVx4_ASAP7_75t_R        second inverter of that pair
``nand_0``       NAND2x1_ASAP7_75t_R      both inputs joined, an inverter
``nor_0``        NOR2x1_ASAP7_75t_R       both inputs joined, inverts again for ``_127740_/A2``
``ao_0``         AO21x1_ASAP7_75t_R       A1 and A2 joined, B on the tie
``oa_0``         OA21x2_ASAP7_75t_R       A1 and B joined, A2 on the tie
``xor_0``        XOR2x1_ASAP7_75t_R       B on the tie, drives ``_134802_/A1``
``hold_0``       HB1xp67_ASAP7_75t_R      delay in front of ``_100254_/B2``, one of two loads
``flop_0``       SDFHx1_ASAP7_75t_R       copy of ``u_loop_filter.ki_shadow[3]``, drives ``_099079_/A``
================ ======================== ======================================================

All eleven routed. The copy takes the register's D net and its leaf clock
``clknet_leaf_124_core_clk``, and its SE and SI stay on the tie, so it is on
no scan chain. Its clock pin is a new sink of that leaf net, the one
exception to the frozen clock tree. The other spares of module 053 and all
other modules kept their ties.

How the stage routes
--------------------

The stage reads the base DEF, applies the patch, and drops the wires of every
net whose pins changed. Every other net is made special, with each of its
wire segments and vias copied as special wiring, so the router treats them as
fixed shapes and routes only the changed nets, on M2 to M7. The routed nets
are then taken from that session's DEF into the base DEF, whose other lines
stay as they were, and a second session checks the whole layout with the
router's rule check and antenna check and writes ``final.odb``, ``final.def``
and ``final.v``. The GDS is merged by ``scripts/def2gds.py`` as in the flow.

Nets routed
-----------

Wire lengths in um, from ``metal_eco_changes.tsv``. The base lengths are
those of the same nets before the change.

============================ ==== ============= ============= ====== ======
Net                          Pins Length before Length after  Vias   Vias
                                                              before after
============================ ==== ============= ============= ====== ======
``_000738_`` (register QN)   5    9.09          9.40          15     20
``_019872_``                 2    1.13          3.24          2      8
``_019873_``                 2    0.43          6.01          2      12
``_019874_``                 2    0.43          2.34          2      6
``_019875_``                 3    0.27          5.59          2      11
``_019877_``                 3    0.16          8.77          2      13
``_021139_``                 3    1.19          8.11          5      14
``_036316_`` (register D)    3    0.97          6.41          3      12
``clknet_leaf_124_core_clk`` 17   19.67         24.86         47     95
``spare_053_tie_net``        26   13.11         10.54         69     65
11 new ``trial_*`` nets      24   0             41.72         0      90
============================ ==== ============= ============= ====== ======

The nets that moved are exactly these 21. ``net_changes.txt`` lists the
pins that each net gained and lost, and it equals
``tests/metal_eco/trial.expected``, which was written from the patch by hand.
No other net's wiring differs from the base.

Checks
------

=================================================== ==============================================
Check                                               Result
=================================================== ==============================================
Router violations after routing the 21 nets         0 (routed in 12.9 s)
Rule check of the whole patched layout              0 violations
Antenna check, routed nets and whole layout         0 and 0
Open, loose wire or wire above M7 on a routed net   none
Instances, masters, places, orientation and status  879,373 components identical
Supply nets (special wiring)                        2 nets identical
Held nets (connections and wiring)                  114,284 identical, 21 differ, all routed ones
Header, rows, tracks, pins, blockages, vias         identical, no via added
Base layers of the GDS (all but M1 to M7, V1 to V6) PASS, 18 layers, no difference
Sign-off's frozen check against the base DEF        PASS, 7 of 7 items
=================================================== ==============================================

The base layer comparison (``scripts/base_layers.py``) removes M1 to M7 and
V1 to V6 in every purpose from both layouts, drops the cells left empty (the
vias), and compares each remaining cell's shapes layer by layer and every
cell's instances. Equal cells with equal instances give equal flat layers.

Both layouts kept 879,357 instances of 279 cells on the base layers.

.. code-block:: text

   base layers: result: PASS, 0 differences on 18 base layers

The metal layers changed by a few hundred shapes (M4 from 481,492 to
481,679, M5 from 345,208 to 345,382, M7 from 62,798 to 62,835). Sign-off's
frozen check ran with a configuration that points ``[files]`` at the trial
and ``[frozen]`` at the base DEF, with ``keep`` set to base_layers,
placement, ports, pins, outline and clock_tree and ``spare_053_flop_0`` as
the exception. It counted 0 cells added, removed, resized or moved and 21
nets rerouted. That configuration is not committed.

Self-test
---------

``make metal-eco-selftest`` runs both comparisons on altered copies of the
trial's layout.

================================= ======== =============================================================
Copy                              Expected Result
================================= ======== =============================================================
DEF, one cell moved by one site   fail     fail, ``COMPONENTS: 1 of 879373 entries differ``
DEF, one held M3 wire moved       fail     fail, ``1 nets differ that the change does not route: _000002_``
GDS, one cell moved by one site   fail     fail, INVx1 at (273.294, 125.28) only in the base
GDS, one M3 box added             pass     pass, 0 differences on 18 base layers
================================= ======== =============================================================

Run time
--------

On 4 threads, with other runs on the machine:

================================== ======
Step                               Time
================================== ======
Patch, hold and route              16 s
Splice into the base DEF           4 s
Whole-layout checks and save       5 s
DEF comparison                     18 s
GDS merge                          3m 9s
Base layer comparison              42 s
Total (``make metal-eco-trial``)   4m 36s
Self-test                          2m 42s
================================== ======

Function
--------

The project's equivalence check (``make equiv-final`` with
``EQUIV_FINAL_NETLIST`` at the trial's netlist) ended undecided after 842 s
of its 900 s budget, with 351 registers without partner. On the base netlist
it proved equivalence in 49 s. The same patch without the register copy,
routed the same way, was proved equivalent in 48 s, so every gate change of
the trial keeps the function. The copy shares its register's D net and clock
and equals it from the first ``core_clk`` edge. The checker starts unpaired
registers free and counts no clock tick during reset, which is the likely
reason it did not relate the two. The copy is therefore argued, not proved.

Open points
-----------

* Timing of the trial layout was neither extracted nor checked.
* The short nets climbed to M5, M6 and M7 (``_019873_`` now reaches its
  spare about 6 um away over M4 to M7, where the base ran 0.43 um on M2).
  The global router reported no resource reduction for the held wires, so
  its guides ignore them and the detailed router finds room higher up.
  Every route was clean, but a real change should check the slack of the
  nets it touches.
* ``final.odb`` is read back from the patched DEF, so it lacks what the DEF
  does not carry, such as dont_touch marks on the spare gates.
* The spare check (``make spare-check`` on the trial's DEF) fails, as it
  must on any layout that uses spares. It finds 16 spare pins off their tie
  net, 11 spare outputs connected and the copy's clock pin on a clock net. A
  released change needs that check to set aside the spares it names.
* The patch names nets and spares of one layout. It applied unchanged to
  route-9 (below), whose nets and module 053 carry the same names, but a
  later base may need its own patch and expected list.

Repeated on route-9
-------------------

The same patch was run once more with ``make metal-eco-trial`` on a copy of
the released route-9 layout (base DEF ``b80bac3fa438``, GDS
``4c5489ceb3f3``). All eleven spares routed, the 21 nets of the patch were
the only ones whose wiring differs, 880,739 components and both supply nets
stayed identical, routing took 23.3 s with 0 violations, and the base layer
comparison passed with 0 differences on 18 layers. The trial's DEF is
``c7f633b32199`` and its GDS ``db1d167ed9c2``. It is not released, and the
register copy's equivalence was not run again.
