Route 2: ECO on the extracted routes, GDS
=========================================

This run rebuilt the layout from the synthesized netlist of ``synth-1``
(LANES = 1) with ``make gds final-picture`` (8 threads): floorplan, scan,
placement, clock tree, routing, the new ECO stage, fill and the GDS merge.
Stitching now records the chain order, and the ``scan_en`` tree's nets no
longer share their buffers' names, which a Verilog reader refused in
``route-1``. A second run of the same commands gave the same final netlist
(SHA-256 ``8c5682ebdef2...``), so the flow repeats exactly at 8 threads.

========================================= ========= ========= ============ ============
Stage                                     WNS SS    TNS SS    Hold SS      Hold FF
========================================= ========= ========= ============ ============
Placed, ideal clocks                      -7.2 ps   -9.9 ps
Tree built, repaired                      +0.1 ps   0         +14.1 ps     +6.8 ps
Global routes, repaired (15 ps margin)    +9.1 ps   0         +18.6 ps     +1.4 ps
Routed, extracted                         -3.7 ps   -5.8 ps   +6.1 ps      +1.2 ps
ECO round 1, extracted                    +5.9 ps   0         +17.9 ps     +8.6 ps
========================================= ========= ========= ============ ============

Routing ended with 0 violations and no antenna violation. The ECO round
repaired setup and hold on the extracted wires, changed 126 cells, dropped the
wires of the 257 nets on them and routed those again, with 0 violations. The
second round was not needed. The flow's own timing uses one extraction for
both corners, so the sign-off run (``signoff-1``) gives the figures that count.

The project's measurements on the final layout (``make measure own-checks``):

=============================== ========================== ====================
Figure                          Measured                   Bar
=============================== ========================== ====================
Cells (no fill or tap)          102,033                    160,000
Core utilization                65.6%                      63% at floorplan
SLVT share of cells             22.2%                      at most 35%
Register skew, core_clk         59.4 ps SS, 57.7 ps FF     at most 60 ps
Macro lead, core_clk            53.4 ps SS, 26.4 ps FF     at most 100 ps
Insertion delay, core_clk       345.2 ps SS, 240.4 ps FF   400 ps SS, 300 ps FF
Worst clock-tree slew           163.9 ps SS                Liberty, 320 ps
=============================== ========================== ====================

The worst clock slew is at the macros' clock buffers, which drive the 84 um
wire along each pin channel. An attempt to clock the macros at their
registers' arrival, with a stronger buffer, lost 75 ps of setup at the
repaired global routes and was stopped there, so the macros keep their lead.
