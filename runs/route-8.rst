route-8: the layout of release 1.3, closed at 666 ps
====================================================

route-8 is rebuilt from synthesis at 666 ps with the 1.3 RTL (the output
FIFO sized from the beats in flight and ``fft_ready`` kept off its space
flag). The same layout is judged at 1.40 GHz by ``signoff/sct.toml`` and at
1.50 GHz by ``signoff/sct_1500.toml``; their whole runs are ``signoff-9``
and ``signoff-10``. The picture ``route-8.png`` is the flow's ``final.png``,
reduced to 900 pixels wide. Final netlist ``ef19626160e0``, DEF
``d650c9f3bdfd``, GDS ``4848ed9fa681`` (SHA-256, first 12 digits).

Synthesis at 666 ps gave 87,204 cells (15,294 registers, 56,896 um2) against
84,770 at 714 ps. Its own estimate misses 666 ps by 105 ps in the
estimator's products, which placement and repair close.

Stages
------

Flow figures at SS in function mode, in ps.

============================== =========== ===========
Point                          Setup       Hold (FF)
============================== =========== ===========
After placement                +6.0        not timed
Tree stage, before repair      -127.9      -31.2
Tree stage, after repair       +1.4        -8.6
Global routes, after repair    +0.8        -8.9
Extracted, before the ECO      -58.1       -10.4
After ECO round 1              -61.6       +4.0
After ECO round 2              -64.0       +3.6
After ECO round 3              +5.0        +3.5
Final (ECO round 4)            +5.0        +3.5
============================== =========== ===========

The stages up to routing are those of release 1.2. The ECO stage changed
(``flow/eco.tcl``): it extracts the routed design as sign-off does, repairs
to a 5 ps setup margin, and puts a repeater on each memory output wire on a
path short of that margin.

Extraction
----------

On the first 666 ps trial the ECO, with the router's own extraction, ended
at +7.5 ps setup, while ``signoff run signoff/sct_1500.toml --only slack``
read -58.0 ps on 7 endpoints of the read gather (``g_chain[1]`` macro 0,
``rd_out[44]`` to ``rd_data[44]``) and -0.6 ps of hold on ``dm1_y_q[15]``.
The net on ``rd_out[44]`` runs 330 um on M6 and M7 to the gather with
3.6 kohm in both extractions. The router's extractor splits it into 76
pieces with its load spread along it; sign-off's keeps 12 with the load at
the ends, and its wire delay is 250.2 ps against 134.7 ps. On route-7 the
same difference read the scan outputs 11.5 ps faster than sign-off. The
router's options (``-max_res``, ``-cc_model``, ``-context_depth``,
``-coupling_threshold``) and a DEF round trip with the cut resistances
changed nothing, so the ECO now writes the DEF and extracts it with the
open extractor (``flow/extract.tcl``), whose SPEF of that layout equals
sign-off's byte for byte. The router's timer on it agrees with sign-off
within 0.45 ps of setup, so the ECO keeps 3 ps in hand plus 2 ps.

Repair does not buffer a net that a memory pin drives, and its first rounds
left the gather at -19.7 ps. The ECO now puts a repeater (BUFx6f) halfway
along the route of each memory output wire on a path below the margin: 17
repeaters in three rounds. The first two rounds read worse (-61.6 and
-64.0 ps), because a repeater put halfway between a pin and a load in the
bottom row lands among the memories and is legalised away from the route.
The third round, with the repeaters of the rounds before as loads, reached
the margin.

Trials that were not kept
-------------------------

=============================== ================================ ===============================
Trial                           Result                           Why not kept
=============================== ================================ ===============================
Tap search with at most two     register skew 32.9 ps, insertion ECO on sign-off's extraction
feeds on a branch below the     312.7 / 219.6 ps, SLVT 24.6%;    ended at -66.4 ps (read gather)
trunk, a 2 ps bound on the      8 memories on the trunk, padded
registers a feed slows, pads    with up to 6 buffers; that ECO
to the aim, balance after       had no repeater step yet
Wires broken at 100 um in       5,412 buffers; global routes     the route stage stopped at
placement and ECO               -78.6 and -74.2 ps               -18.7 ps
Memory read wires timed 1.9     placement -107.2 ps (total       stopped at placement
times slower before routing     -27.2 ns)
=============================== ================================ ===============================

Figures
-------

Flow figures in function mode, from ``make own-checks`` and the ECO log.

======================================= ========= =========
Figure                                  route-7   route-8
======================================= ========= =========
Register skew (ps, worst corner)        40.5      28.2
Earliest memory before earliest         23.0      27.1
register, SS (ps, bar 100)
Latest memory before latest register,   18.5      11.0
worst corner (ps, bar 0)
Insertion delay SS / FF (ps)            296 / 205 301.5 / 211.3
SLVT share of cells (bar 35%)           19.7%     29.6%
Cells                                   97,325    98,753
Utilization                             65.1%     65.4%
Setup at SS after the ECO (ps)          +15.0     +5.0 (666 ps)
Hold at FF after the ECO (ps)           +3.4      +3.5
======================================= ========= =========

The register skew fell back to 28.2 ps without a change to the tap rule:
on this placement the search hung 8 feeds on ``clknet_3_0__f_core_clk``,
5 on ``clknet_leaf_0_core_clk``, 2 on ``clknet_leaf_1_core_clk`` and 1 on the
trunk, where route-7 put 11 on one branch (``grade-1.rst``). The rule that
let that happen is unchanged.

``make tap-compare`` fails on route-8. On sign-off's extraction 11
estimates miss by more than 15 ps (worst -31.8 ps at ``g_chain[1]`` macro 5),
because the search estimates with the router's wire model, which reads the
whole tree 10 to 12 ps early; on the router's own extraction 2 miss (worst
19.4 ps).

Decision inputs
---------------

Parts of the decision input paths on route-8 (``make port-paths`` on the
final SPEF, which is sign-off's), against route-7 at 666 ps, in ps.

========================================= ================= =================
Part                                      route-7           route-8
========================================= ================= =================
Reference arrival, SS late / FF early     275.3 / 159.3     292.0 / 171.2
Port register arrival, SS early / FF late 225.1 / 182.2     246.5 / 192.4
Hold need at FF (clock, 8, library)       36.8              35.2
Hold delay at FF on the worst path        40.5 (HB4xp67)    25.3 (HB1xp67
                                                            and BUFx2)
Worst hold, FF                            +15.7             +3.5
Worst setup, SS                           -33.2             +5.0
========================================= ================= =================

The hold need is almost unchanged: 21.1 of its 35.2 ps is the capture
register's late arrival after the reference's early one, mostly the two
derates on 211 ps of insertion. What changed is that the hold delay now
fits the need (3.5 ps over it at FF, not 15.7 ps), because the tree stage's
margin on estimated wires is followed by an ECO on sign-off's extraction.
The insertion delay and the port registers' clock were not changed.

Flow against sign-off
---------------------

``make correlate SIGNOFF_RUN=build/signoff/sct_1500`` on route-8: the
router's timer on the ECO's SPEF, which is sign-off's extraction, beside
signoff-10, in ps.

========================= ============ ============= ==================
Figure                    Flow         Sign-off      Flow minus sign-off
========================= ============ ============= ==================
Worst setup, SS           +5.0         +4.2          +0.8
Worst hold, FF            +3.5         +2.9          +0.7
Registers setup, SS       +6.48        +6.60         -0.12
Registers hold, FF        +6.54        +7.73         -1.19
FFT ready inputs, setup   +33.2        +35.9         -2.6
Decision inputs, setup    +5.0         +4.2          +0.8
Scan inputs, setup        +41.6        +41.0         +0.6
Scan outputs, setup       +5.5         +5.5          0.0
========================= ============ ============= ==================

Every other interface agrees within 0.4 ps, and the slews of the 4,284
drivers over 100 ps agree exactly. The flow reads the decision inputs 0.8 ps
better than sign-off, inside the 2 ps that the ECO's margin allows for the
timers. The scan outputs keep only 5.5 ps at 666 ps, where route-7 kept
35.6 ps.
