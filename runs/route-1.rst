Route 1: first clock tree and route
===================================

This run took ``placed.odb`` of ``place-1`` through ``make cts route``
(8 threads): a balanced ``scan_en`` tree, the clock tree with the macros hung
on the register tree, repair at both corners, global and detailed routing on
M1 to M7, antenna check and fill. The sign-off command was not run on it.

========================================= ========= ========= ============ ============
Stage                                     WNS SS    TNS SS    Hold SS      Hold FF
========================================= ========= ========= ============ ============
Placed, ideal clocks                      -7.2 ps   -9.9 ps
Tree built, repaired                      +0.1 ps   0         +14.1 ps     +6.8 ps
Global routes, repaired                   +4.8 ps   0         +18.9 ps     +2.5 ps
Final, extracted                          -9.9 ps   -19.1 ps  +9.5 ps      +5.0 ps
========================================= ========= ========= ============ ============

Global routing ended without overflow, and detailed routing ended with 0
violations and no antenna violation. The core_clk tree has 628 buffers, with
about 300 ps of insertion estimated by the builder. Each macro has its own
clock buffer at the mouth of its pin channel, because the north row's clock
pins sit 84 um from the band, and hanging them straight on a register leaf made
them about 150 ps late.

The two failing paths are the credit outputs (``dm1_credit`` -9.87 ps,
``dm0_credit`` -9.25 ps), which were not critical before extraction. A repair
round on the routed, extracted design is the next step. Cell count, SLVT share
and skew were not measured on the final layout.
