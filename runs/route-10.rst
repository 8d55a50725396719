route-10: the layout of release 1.6
===================================

route-10 is laid out anew from the RTL of release 1.6: release 1.4's RTL with
read-to-clear (``CONTROL`` bit 4, which release 1.5 made in metal as ECO 1)
and the mends of faults F1 to F3 (``doc/design_review.rst``, Verification of
release 1.5). The floorplan, outline, pins, macro placement, power grid and
spare grid are route-9's, and every stage is the flow's own, with one change
to the ECO stage (below). It closes at 666 ps and is judged at 1.40 GHz by
``signoff/sct.toml`` and at 1.50 GHz by ``signoff/sct_1500.toml``
(``signoff-15``). The picture ``route-10.png`` is the flow's ``final.png``,
reduced to 900 pixels wide. Synthesized netlist ``8836bf895826``, final
netlist ``494ef1d7444b``, DEF ``2f14ea6ff2b2``, GDS ``60c8ed975caf`` (SHA-256,
first 12 digits).

Netlist
-------

Synthesis gives 85,878 cells with 15,273 registers (release 1.4: 15,294), an
area of 56,798 um2, and estimates the 666 ps clock missed by 82 ps before the
layout, as for release 1.4. The RTL mends remove the replay controller's own
copies of the symbol length and middle (26 flip-flops) and add four (the hold
of live advances for the replay decision and the live guard's flag).
Read-to-clear adds one. The stitching stage puts 15,250 flip-flops on the 16
chains; the other 23 are the reset synchronizers' asynchronous flops, so the
read-to-clear flip-flop is on a chain (fault F4).

Stages
------

Flow figures at SS in function mode, in ps, from the stage logs, at 666 ps.

============================== =========== =========== ===========
Point                          route-9     route-10    route-10
                               setup/hold  setup       hold (FF)
============================== =========== =========== ===========
After placement                +11.5 / --  +4.8        not timed
Tree stage, before repair      -158.0      -212.7      -40.6
                               / -39.7
Tree stage, end                -9.5 / -8.0 +1.4        -7.0
Global routes, after repair    -1.0        0.0         -9.3
                               / -10.5
Extracted, before the ECO      -6.3 / -3.8 -5.6        -5.6
After ECO round 1              -2.1 / +3.0 +2.2        +3.2
After ECO round 2              +1.8 / +0.9 +4.0        +3.1
After ECO round 6 (final)      +5.3 / +3.0 +4.0        +3.1
============================== =========== =========== ===========

Routing left no violation and no antenna violation, and the spare check
passed after placement, the tree, routing and the ECO (98 complete modules,
every row point within 17.58 um of a module).

Decision inputs and the ECO
---------------------------

The first ECO on this routed database (r10a) ended at -9.2 ps setup at SS
with hold +0.7 ps at FF, on 61 decision input registers. These registers are
clocked from leaves that drive more wire and fewer cells than the port
reference's gated path: at SS with the early derate 44 ps before the
reference (290.8 ps), at FF with the late derate 31.7 ps after it (171.2 ps).
The window between hold at FF and setup at SS of their input paths was 3 to
13 ps. Hold repair left them at -0.1 to -3.5 ps, and the hold mend then put
its smallest buffer (about 9 ps at FF and 22 ps at SS) in front of each pin,
which broke setup::

   eco: g_stream[0].u_decision.port_tone[8]$_DFF_P_/D had hold -2.2 ps and
        setup 8.9 ps, now behind a BUFx2_ASAP7_75t_SL: hold 6.6 ps, setup -10.5 ps
   eco: after round 6, extracted at slow, setup -9.2 ps (total -283.2 ps)

The mend now leaves such a pin to a balancing step: each single-load buffer
or delay cell on its path tries every size and threshold voltage of BUFx2 to
BUFx4f and HB1 to HB4, and the swap that raises the lesser of setup and hold
most is kept, up to 12 steps. A first version with only BUFx2 and the delay
cells and 6 steps (r10b) ended at +2.8 ps setup and +0.1 ps hold: a pin whose
input buffer was a BUFx3 had no step small enough. With the stronger buffers
in the ladder, route-10 ends at +4.0 ps setup and +3.1 ps hold on the flow's
extraction, after 119 balanced pins.

============ ========================================== ========== ==========
Build        ECO                                        Setup (SS) Hold (FF)
============ ========================================== ========== ==========
r10a         hold mend with a whole buffer              -9.2       +0.7
r10b         balancing, BUFx2 and delay cells, 6 steps  +2.8       +0.1
route-10     balancing, BUFx2 to BUFx4f, 12 steps       +4.0       +3.1
============ ========================================== ========== ==========

r10a, r10b and route-10 share one synthesis, placement, tree and route.

Own checks
----------

Beside ``signoff-15`` and ``signoff-16`` every own check passed on route-10:
utilization 66.03%, SLVT 24.47% of cells, register skew 38.2 ps, earliest
memory 39.0 ps before the earliest register and the latest 12.3 ps before the
latest, insertion 314.9 / 218.4 ps (route-9: 299.3 / 206.2 ps), clock slew
margin 209.6 ps, scan shift through all 16 chains (15,250 flip-flops), the
four-state checks, the final netlist proved equal to the RTL in 47 s, the
macro clock checks and the spare check. ``make tap-compare`` passes with its
worst miss at 3.1 ps (chain 0 macro 3; bar 15 ps).
