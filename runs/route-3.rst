Route 3: slew repair in the ECO stage
=====================================

This run took the routed database of ``route-2`` through the ECO stage again,
now with slew and capacitance repair ahead of setup and hold in each round,
and through the GDS merge (``make gds final-picture``, 8 threads). Nothing
before the ECO stage changed, so the routed database is ``route-2``'s.

========================= ========= ========= ========= ========= ===========
Stage                     WNS SS    TNS SS    Hold SS   Hold FF   Slew misses
========================= ========= ========= ========= ========= ===========
Routed, extracted         -3.7 ps   -5.8 ps   +6.1 ps   +1.2 ps   43
ECO round 1               +5.8 ps   0         +17.9 ps  +8.6 ps   1
ECO round 2               +5.8 ps   0         +17.9 ps  +8.6 ps   0
========================= ========= ========= ========= ========= ===========

Round 1 changed 173 cells and routed 343 nets again, round 2 changed 20 cells
and 40 nets, both with 0 routing violations and no antenna violation. The
final netlist (SHA-256 ``46e8199e6996...``) passed the own checks on this
layout:

============================ ==================================================
Check                        Result
============================ ==================================================
``make own-checks``          pass: 65.6% utilization, SLVT 22.3% of 102,056
                             cells, register skew 59.4 ps, macro lead 53.4 ps,
                             insertion 345.2 ps SS and 240.4 ps FF, worst clock
                             slew 163.9 ps
``make scan-shift``          pass: 16 chains, 15,275 flops
``make fourstate-final``     pass: no unknown control output after reset
``make equiv-final``         pass: equivalent to the RTL with ``scan_en`` at 0
============================ ==================================================

The whole sign-off run on this layout is ``signoff-2``.

.. image:: route-3.png
   :width: 600
