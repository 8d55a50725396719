route-9: the layout of release 1.4, with spare cells
====================================================

route-9 is built from release 1.3's synthesized netlist (``synth.v``
``0a68632d4bfb``, the same file as route-8's) with 98 spare modules, the
south macro row mirrored, each read gather held under its row's middle, a
tap search calibrated on a trial route and an ECO that mends hold with the
least delay. It closes at 666 ps and is judged at 1.40 GHz by
``signoff/sct.toml`` and at 1.50 GHz by ``signoff/sct_1500.toml``
(``signoff-11`` and ``signoff-12``). The picture ``route-9.png`` is the
flow's ``final.png``, reduced to 900 pixels wide. Final netlist
``983e8ee503a8``, DEF ``b80bac3fa438``, GDS ``4c5489ceb3f3`` (SHA-256, first
12 digits).

Stages
------

Flow figures at SS in function mode, in ps, from the stage logs.

============================== =========== ===========
Point                          Setup       Hold (FF)
============================== =========== ===========
After placement                +11.5       not timed
Tree stage, before repair      -158.0      -39.7
Tree stage, end                -9.5        -8.0
Global routes, after repair    -1.0        -10.5
Extracted, before the ECO      -6.3        -3.8
After ECO round 1              -2.1        +3.0
After ECO round 2              +1.8        +0.9
After ECO round 5 (final)      +5.3        +3.0
============================== =========== ===========

The tree stage ends below zero because its last tap pass moves memory clocks
after setup repair (chain 0 macro 1's gate enable). The route stage repairs
it. The ECO added no repeater to a memory output wire. One read wire
(``g_chain[0]`` macro 0, ``rd_out[21]``) came within 4.7 ps of the 5 ps
margin in round 1 and ends on its mouth buffer, and setup repair mended its
path elsewhere.

Spare cells
-----------

The spare check passed after placement, the tree, routing and the ECO: 98
complete modules, 2,058 spares and 98 tie cells, every input on its own
module's tie net, no spare on a chain or a clock net, and every row point
within 17.82 um of a module (at (49.31, 162.27) um, limit 20 um). With the
spares the cells take 66.2% of the core, against 65.4% on route-8.

South macro row and read paths
------------------------------

The south row stands in R180 and MX pairs, 24 nm above the core edge, since
flipped at the edge its M4 pins lay half a track off the grid and the router
found no access to them. Each chain's read gather (1,228 and 1,230 cells,
221 um2) was held in a 44 x 24 um region under its row's middle during global
placement, and 1,920 read wires of 90 um or more took a BUFx4f buffer at their
channel mouth. Worst read path slack per chain at SS, by ``make read-paths``
on sign-off's extraction:

========= ========= ========= ========= =========
Chain     route-8   route-9   route-8   route-9
          666 ps    666 ps    714 ps    714 ps
========= ========= ========= ========= =========
0 (north) +91.3     +20.1     +139.3    +68.1
1 (south) +6.5      +46.1     +54.5     +94.1
========= ========= ========= ========= =========

Chain 0's worst paths now start at the west pair (macros 0 and 1), whose
wires run 116 um across the band to the middle, where route-8 had placed
the gather nearer to them.

Memory tap estimates
--------------------

On route-8 the search missed chain 1 macro 5 by 31.8 ps on sign-off's
extraction. The split by stage showed repair moved no memory clock cell
(-4.4 to +0.9 ps from the search to the tree stage's end). The error came
later, from the wire as routed (up to +17.2 ps, coupling to signal wires at
minimum spacing on the 144 um feed net) and from sign-off's extractor, which
lumps each segment's coupling at one end (+4.5 to +12.1 ps). Four attempts
were built from route-8's placement and judged by ``make tap-compare``:

====================== =============================================== ==========
Attempt                Change                                          Worst miss
====================== =============================================== ==========
spacing rule           feed and gate wires take the tree's rule and    13.5 ps
                       clock type, feed and gate kept from repair
trial route            a trial route before the second pass corrects   25.7 ps
                       the search per clock pin
both                   both of the above                               20.3 ps
trial after repair     the spacing rule, and a third pass after        5.3 ps
                       repair on estimates corrected by a trial
                       detailed route extracted as sign-off extracts
====================== =============================================== ==========

A trial before repair read less coupling than the final routes. The last
attempt is in the flow, and on route-9 ``make tap-compare`` passes with its
worst miss at 5.8 ps (chain 1 macro 3), the 15 ps bar unchanged.

Static drop
-----------

On route-8 four BUFx12f cells (a leaf buffer, the feed buffers of chain 1
macros 0 and 1 and a branch buffer) stood within 3.1 um on one 5.4 um VSS
rail segment between two strap crossings. The segment carried 183 uA, 176 uA
of it theirs, against a median of 2.1 uA, and its two via stacks were the
block's most loaded. The rails lost 3.2 to 3.8 mV along 2.5 um of M1 and M2
and 1 to 1.7 mV in the stacks. The grid was that of route-7, no via
missing. The tree stage now moves each strong clock cell that shares a rail
segment with another to the nearest clear site, and places each feed buffer
so during the search: 14 cells moved, none shared a segment after repair.
Sign-off's drop analysis at each grade's workload current:

========= ========== ========= ================ ================
Grade     Rail       route-8   route-9          Worst point on route-9
========= ========== ========= ================ ================
1.40 GHz  VDD        0.71%     0.51% (3.57 mV)  a leaf buffer
1.40 GHz  VSS        1.03%     0.62% (4.30 mV)  a trunk buffer
1.50 GHz  VDD        0.76%     0.55% (3.83 mV)  a leaf buffer
1.50 GHz  VSS        1.10%     0.66% (4.61 mV)  a trunk buffer
========= ========== ========= ================ ================

The worst points are now single buffers, ``clkbuf_leaf_33__019468_`` at
(84.0, 133.7) um and ``clkbuf_2_0__f_core_clk`` at (244.4, 120.4) um
(``signoff-11``, ``signoff-12``).

Insertion delay
---------------

``make tree-stages`` on route-8 (sign-off's extraction, SS, mean over the
register paths): root wire 5.8 ps, trunk 108.8 ps (three BUFx12f, 398 um),
branches 124.7 ps (2 to 4 levels, the longest), clock gates 23.9 ps, leaves
33.3 ps. Three attempts on the tree, each from route-8's placement:

========================== ========================== ============= ==============
Attempt                    Cause addressed            Insertion SS  Result
                                                      min/mean/max
========================== ========================== ============= ==============
root BUFx24, strong        weak branch and leaf cells 281.5 / 297.3 longer, skew
buffers only, clusters of                             / 315.7       34.1 ps
64 pins within 50 um
east column fed from the   the east column's          272.8 / 280.8 after routing
pin by its own buffer      registers fed back east    / 294.1       301.8 ps max,
                           through two trunk stages                 decision input
                                                                    setup -8.5 ps
slew bound 75 ps instead   8.25 stages a path         257.0 / 275.7 skew 45.1 ps,
of 60                                                 / 302.0       max longer
========================== ========================== ============= ==============

The slew bound with the memory feeds kept off the top two levels reached
247.7 / 258.4 / 275.1 ps at SS after routing, but two memories of chain 0
were clocked after the latest register (the lead bar) and the decision
inputs' hold need rose by 7 ps. None was kept. On route-9 the tree is the
builder's as before, with the strong cells spread: 261.9 / 281.0 / 305.3 ps at
SS and 170.7 / 189.4 / 212.0 ps at FF on sign-off's extraction (route-8:
282.1 / 292.1 / 308.0 and 187.0 / 198.4 / 217.7). The own check reads 299.3
and 206.2 ps on the router's extraction (route-8: 301.5 and 211.3).

The decision input registers sit 21.7 to 27.2 ps before the reference at SS
and 1.6 to 8.9 ps after it at FF (nominal). Their leaves drive more wire and
fewer cells than the reference's gated path, and wire delay is the same at
both corners, so moving them later would trade setup at SS for hold at FF at
about 1 to 0.7. They were not moved, so the port registers are not clocked
nearer the reference than on route-8. The setup and hold targets of release
1.3 are still met (below), because the ECO no longer overpads these paths.

============================== ======================== ========================
Figure                         route-8                  route-9
============================== ======================== ========================
Insertion, SS (own check)      301.5 ps                 299.3 ps
Insertion, FF (own check)      211.3 ps                 206.2 ps
Register skew (own check)      28.2 ps                  40.3 ps
Port skew, SS (sign-off)       8.4 ps                   23.8 ps
Decision input hold need, FF   35.2 ps: clock 21.1      39.2 ps: clock 25.4
                               (3.0 arrival, 18.2       (7.9 arrival, 17.6
                               derate), uncertainty 8,  derate), uncertainty 8,
                               library 6.0              library 5.8
============================== ======================== ========================

ECO
---

On the first layouts of this release the hold mend put an HB2xp67 in front
of every pin that hold repair left, whatever its setup: it multiplied
slacks already in ps by 1e12. The decision inputs then kept up to 7.9 ps of
hold and missed setup at 666 ps (-4.3 ps on ``dm1_y_q[13]``). The mend now
grows a new buffer from BUFx2 through the delay cells until hold is met, and
otherwise steps an existing hold cell through the delay cells' sizes and
threshold voltages. Hold cells on paths below the setup margin take a lower
threshold voltage where their endpoint keeps 3 ps of hold. The decision
inputs end at +5.31 ps setup (``dm1_y_i[10]``) and +3.02 ps hold
(``dm1_tone[11]``) at 666 ps on sign-off's extraction (``make port-paths``).

Own checks
----------

``make own-checks`` on route-9: utilization 66.23%, SLVT 22.01% of cells,
register skew 40.3 ps, earliest memory 33.9 ps before the earliest register
and the latest 10.7 ps before the latest, insertion 299.3 / 206.2 ps, clock
slew margin 236.7 ps. Route-8: 65.4%, 29.6%, 28.2 ps, 27.1 ps, 11.0 ps,
301.5 / 211.3 ps. Register skew rose with the spread of the strong clock
cells and the calibrated taps, and stays within its 60 ps bar.

Layouts that were not kept
--------------------------

====== ================================================ =====================================
Build  Change                                           Result
====== ================================================ =====================================
r9a    spares, mirrored row, gather regions, mouth      ECO -0.3 / -2.8 ps; chain 0 macro 1
       buffers, release 1.3's tree stage                clocked 44 ps after its estimate
r9b    the strong clock cells spread                    ECO +0.8 / +0.5 ps; tap-compare
                                                        15.3 ps
r9c    the calibrated tap search                        ECO -4.3 / +0.8 ps (decision input
                                                        behind HB2xp67 cells); taps 6.0 ps
r9d    the hold mend in ps, the hold cell trade         ECO +1.7 / +0.4 ps
r9e    the mend below the 3 ps margin with whole        stopped: a memory read wire's
       buffers                                          repeater before a protected mouth
                                                        buffer (RSZ-3017), then -2.0 ps
r9f    the mend only where setup allows                 ECO +1.7 / +0.4 ps
====== ================================================ =====================================

The ECO figures are setup at SS and hold at FF on sign-off's extraction at
666 ps. r9d to r9f and route-9 share r9c's placement, tree and routes.
