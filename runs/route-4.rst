Route 4: slew margins in the ECO stage
======================================

The whole sign-off run on ``route-3`` (``signoff-2``) found three hold delay
cells up to 7.7 ps over the 320 ps slew limit at SS, with sign-off's maximum
RC, where the flow's single extraction had seen none. The sign-off command
extracts with coupling capacitance and reads these slews about 15% higher.
This run took the routed database of ``route-2`` through the ECO stage again
with margins in its slew and capacitance repair, then through fill and the
GDS merge (``make gds final-picture``, 8 threads). A first try at 10% left two
of the pins over (``signoff-3``), so the margins are 20%.

=========================== ========= ========= ========= ========= ===========
Stage                       WNS SS    TNS SS    Hold SS   Hold FF   Slew misses
=========================== ========= ========= ========= ========= ===========
Routed, extracted           -3.7 ps   -5.8 ps   +6.1 ps   +1.2 ps   43
ECO round 1, 10% margins    +5.9 ps   0         +17.9 ps  +8.6 ps   0 (2 at
                                                                    sign-off)
ECO round 1, 20% margins    +5.9 ps   0         +17.9 ps  +8.6 ps   0
=========================== ========= ========= ========= ========= ===========

With 20% margins one round changed 219 cells and routed 421 nets again, with
0 routing violations and no antenna violation. The final netlist (SHA-256
``934962c7a6fc...``) passed the own checks on this layout:

============================ ==================================================
Check                        Result
============================ ==================================================
``make own-checks``          pass: 65.6% utilization, SLVT 22.3% of 102,049
                             cells, register skew 59.4 ps, macro lead 53.3 ps,
                             insertion 345.2 ps SS and 240.4 ps FF, worst clock
                             slew 163.9 ps
``make scan-shift``          pass: 16 chains, 15,275 flops
``make fourstate-final``     pass: no unknown control output after reset
``make equiv-final``         pass: equivalent to the RTL with ``scan_en`` at 0
============================ ==================================================

Sign-off on this layout is ``signoff-4``, a run of the slack and electrical
checks only.

.. image:: route-4.png
   :width: 600
