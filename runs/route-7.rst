route-7: window reads in range, estimates that follow the router
=================================================================

route-7 is the layout of release 1.2. It is rebuilt from synthesis, because
the window's two reads changed, and every stage of the layout changed with the
estimates. Its sign-off figures are in ``signoff-8.rst``. The picture
``route-7.png`` is the flow's ``final.png`` of this layout, reduced to 900
pixels wide.

Synthesis
---------

The pair read at the first-tap offset and the lane's tap read in
``sct_window`` are now selects over the offsets that the specification
produces, so no index can pass the end of its array. The synthesis log has no
range warning, and the synthesis target now fails on one (its check fails on
the log of release 1.1).

============================ ============ ============
Figure                       Release 1.1  route-7
============================ ============ ============
Cells                        87,497       84,770
Registers                    15,298       15,294
Cell area (um2)              56,908.2     56,637.9
Range warnings in the log    2 (twice)    0
============================ ============ ============

The four registers gone are the NCO's lane offset and lane integer
registers, which nothing reads with one lane. The main testbench passed on
the new RTL, and the equivalence checker proved the netlist (SHA-256
``0934f97edd05...``) equal to it.

Estimates
---------

The layout's estimates of placement, clock tree and global routing priced
every wire at the kit's signal figure of 32 ohm/um. The router puts the long
clock wires to the memories on M6 and M7, which extract at about 14 ohm/um, so
on route-6 the north row's macro pins were estimated 65 to 100 ps late and
every register 23 to 39 ps late. The fitted correction of 0.35 ps per um hid
part of that at the macros. Every stage now estimates from the kit's
extraction rules, and the correction is gone.

A first trial with the rules alone left the north row 6 to 17 ps high, and
``make tap-compare`` failed its 15 ps bound on it (16.7 ps at macro 0 of chain
0). The
estimate priced each gate's 86 to 92 um channel wire at M4's resistance
(20.3 ohm/um), while the router lays it on M7 (12.5 ohm/um); capacitance, the
gate's slew and the cells after the tree stage agreed. The tree stage now
routes the design globally before the search's second pass, after which the
estimate takes each net's layers from its global route. The north gate wires
then read 35 to 38 ps, against 47 to 51 ps before.

With the rules the stages agree with the extraction far better than before
(SS setup, ps):

============================ ========= =========
Point                        route-6   route-7
============================ ========= =========
After placement              +13.3     +12.9
Tree stage, before repair    -20.2     -96.9
Tree stage, after repair     +1.0      +10.6
Global routes, before repair -80.9     +6.5
Global routes, after repair  +2.2      +13.7
Extracted, before the ECO    +5.0      +15.0
After the ECO                +5.0      +15.0
============================ ========= =========

The tree stage read -96.9 ps before its own repair; the paths behind that
miss were not recorded. The route stage's repair kept 15 ps in hand, because
the credit outputs once lost that much from the global routes to the
extraction. With the rules the two now agree within 1.3 ps, and the repair
keeps the ECO's 11 ps. On the first trial the repair moved 12,800 cells to
SLVT for 13 ps (38.9% of cells against the bar of 35%). It now changes no
threshold voltage, and sizing and buffers reached the margin with about 650
more cells.

One lane path (``product[0][2][12]`` to ``term[0][4]`` of chain 0) missed hold
at FF by 19.9 ps after the tree stage and by 8.9 ps after the route stage; it
runs through full adders whose SN arcs have negative delays. The ECO's first
round repaired it to +3.4 ps, the block's least hold margin in the flow.

Memory taps
-----------

The tap search hangs each gate's feed on the branch whose estimate comes
closest to 30 ps ahead of the leaf registers without passing them. It
balances the tree first, searches twice (the second time with every other
feed hung and on the global routes' layers), treats the feeds as clock nets
and skips a branch whose feed would give the gate over 100 ps of slew.
``make tap-compare`` sets its estimates beside the extracted arrivals of the
final layout (flow extraction, ps; the FF error is the stage's own estimate
at its end):

======= ===== ====== ========= ========= ======== ========
Chain   Macro Row    Estimate  Extracted Error SS Error FF
======= ===== ====== ========= ========= ======== ========
0       0     north  271.2     265.8     +5.5     +1.2
0       1     north  271.1     266.8     +4.3     +1.4
0       2     north  251.3     250.9     +0.4     -1.2
0       3     north  254.0     258.1     -4.2     -2.4
0       4     north  264.3     265.9     -1.6     -2.5
0       5     north  268.4     268.8     -0.3     -1.6
0       6     north  248.4     250.1     -1.6     -1.5
0       7     north  242.4     246.1     -3.7     -2.2
1       0     south  244.7     243.8     +0.9     +1.3
1       1     south  241.7     241.7     +0.1     +0.7
1       2     south  263.4     265.9     -2.5     -0.7
1       3     south  265.9     269.7     -3.9     -1.8
1       4     south  233.8     240.0     -6.1     -4.3
1       5     south  237.1     244.8     -7.7     -6.0
1       6     south  257.9     262.8     -4.9     -3.4
1       7     south  225.4     232.6     -7.2     -6.5
======= ===== ====== ========= ========= ======== ========

The 16 macros lie within -7.7 to +5.5 ps at SS. A sample of 15 registers
spread over the die reads -5.6 to +0.2 ps, and the seven leaf registers that
the macros aim at -10.1 to -0.6 ps. On route-6 the corrected estimates were
still 12 to 34 ps off. The lead rule holds with room: the earliest macro
clocks 23.0 ps before the earliest register (bar 100 ps), and the latest
18.5 ps ahead of the latest register.

Port references
---------------

The route stage and the ECO pick the port budgets' reference per corner, as
sign-off does, and set output delays as numbers from it. The ECO repairs to
an 11 ps setup margin, the 3 ps kept in hand plus 8 ps, because its
extraction reads the long wires of some port paths up to 7.7 ps faster than
sign-off's. It needed no setup repair on route-7 (+15.0 ps), and its three
rounds (360, 59 and 10 cells) mended hold and slew.

Figures
-------

Flow figures in function mode, from ``make own-checks`` and the ECO log.

======================================= ========= =========
Figure                                  route-6   route-7
======================================= ========= =========
Register skew (ps, worst corner)        32.9      40.5
Earliest memory before earliest         53.1      23.0
register, SS (ps, bar 100)
Latest memory before latest register,   24.9      18.5
worst corner (ps, bar 0)
Insertion delay SS / FF (ps)            302 / 211 296 / 205
SLVT share of cells                     26.4%     19.7%
Cells                                   101,872   97,325
Utilization                             65.5%     65.1%
Setup at SS after the ECO (ps)          +5.0      +15.0
Hold at FF after the ECO (ps)           +7.7      +3.4
Clock slew, least margin (ps)           221.1     230.7
======================================= ========= =========

Every own check passed on route-7, and ``make tap-compare`` passed (worst
10.1 ps against its 15 ps bound). A second build of the layout stages from
the same placement gave the same tree, routed and final databases byte for
byte. The final netlist has SHA-256 ``a376a69ad49a...``, the DEF
``d2be57ab45af...`` and the GDS ``f60850943320...``. The feed points of the
supply pins are unchanged (``make check_power_sources``).
