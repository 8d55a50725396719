route-5: balanced register tree, port budgets from the registers
=================================================================

route-5 rebuilds the layout from the placed database of route-4 with three
changes to the clock tree stage, one to routing and one to the router's
constraints. Synthesis, floorplan and placement are those of route-4. The
sign-off figures of this layout are in ``signoff-6.rst``. The picture
``route-5.png`` is the flow's ``final.png`` of this layout, reduced to 900
pixels wide.

Register skew
-------------

On route-4 the core_clk registers were 59.4 ps apart at SS, against the
specification's 60 ps. Timing the route-4 layout with sign-off's parasitics
showed two groups of registers, 290 to 305 ps and 331 to 354 ps (latest
arrival), split at one branch point:

======================================= ========= ==================
Branch below clknet_2_0__f_core_clk     Registers Mean arrival (ps)
======================================= ========= ==================
clkbuf_3_0__f_core_clk (east, 86 um)    6,319     298.1
clkbuf_leaf_0_core_clk (west, 103 um)   8,896     343.6
======================================= ========= ==================

The net clknet_2_0__f_core_clk also fed three memory clock buffers at the
mouths of their pin channels, which gave it 325 um of wire. Its far end
reached clkbuf_leaf_0_core_clk 45 ps after the driver, with a 141 ps slew.
Right after the tree builder had run, before the memories were hung on it, the
timer put the registers only 13.5 ps apart, so the split came from hanging the
memories on the trunk.

Each memory now gets two strong buffers (BUFx12f): one at its channel mouth,
and a feed buffer beside the tapped branch's cell nearest to that mouth, which
carries the long wire. The trunk sees one input pin. The first trials used
the leaf driver's cell (BUFx4 in places) for both buffers, and the two far
memories of the north row then came 15 ps after the latest register, since
a BUFx4 took 85 ps to drive 87 um at a 150 ps slew. Each memory aims 30 ps
ahead of its leaf registers and may tap any branch up to the root. A
balancing pass on the first four levels of the tree stays in as a guard; on
route-5 it found no gap over 10 ps and added nothing.

Hold repair after global routing no longer changes threshold voltages. In
the first trial its setup recovery swapped 19,408 cells to faster ones to win
back 1.5 ps at one endpoint, and the SLVT share rose from 22% to 39%.

======================================= ========= ========= ========= ========= =========
Figure (flow, function mode)            route-4   trial a   trial b   trial d   route-5
======================================= ========= ========= ========= ========= =========
Register skew, SS (ps)                  59.4      24.0      26.7      26.8      32.5
Register skew, FF (ps)                  57.8                                    32.9
Earliest memory before earliest         53.3      55.9      38.0      54.8      98.2
register, SS (ps, bar 100)
Latest memory before latest register,   14.7      -16.2     -14.9     -15.8     24.0
worst corner (ps, bar 0)
Insertion delay SS / FF (ps)            345 / 240 316 / 213 320 / 204 323 / 213 312 / 212
SLVT share of cells                     22.3%     39.5%     18.9%     21.0%     22.2%
Cells                                   102,049   102,035   102,278   101,603   101,695
Setup at SS after the ECO (ps)          +5.9      +12.4     +2.7      +2.3      +5.2
Hold at FF after the ECO (ps)           +8.6      +6.2      +4.6      +9.0      +7.3
======================================= ========= ========= ========= ========= =========

Trial a had one buffer per memory beside the tapped branch's driver, trial b
the feed buffer beside the driver and no threshold swap in hold repair,
trial d the feed buffer beside the branch's nearest cell; all three used the
leaf driver's cell. Two further trials were stopped at the clock tree, since
their choices of taps equalled trial d's. The skew and memory figures are
those of ``make own-checks`` (midway between early and late arrival); setup
and hold are the flow's own, on its extraction.

The earliest memory now leads the earliest register by 98.2 ps, within the
100 ps bar but with little margin. The feed buffers' arrivals are estimated
at the clock tree stage with placement wires, which put the long memory
wires up to 80 ps later than the routed layout does, and the taps are one
branch level (30 to 40 ps) apart.

Port budget reference
---------------------

The constraints count the port budgets from the register nearest the mean
clock arrival, through the sign-off command's helper. The router does not see
the memories as macros, so in every flow session the helper took their clock
pins into the mean and picked a memory pin as the reference
(``g_chain[1].u_buffer.g_macro[5].macro.macro/clk`` on route-4). The flow now
filters the memories out of the helper's sinks each time it is read
(``flow/setup.tcl``). On route-4 the flow's reference then became
``g_chain[0].g_lane[0].u_lane.first[3]$_DFF_P_/CLK``, the register that
sign-off picks at SS.

Flow against sign-off
---------------------

``make correlate`` times the final layout in the router as the ECO stage
does (constraints first, then its own extraction, both corners in one
session) and sets each figure beside a sign-off run on the same layout. On
route-4, against ``signoff-5``, with the filtered reference (slew figures at
SS, over all drivers):

========================================  ============  =============  ========================
Figure                                    Flow (ps)     Sign-off (ps)  Flow minus sign-off (ps)
========================================  ============  =============  ========================
Worst setup, SS                           5.9           24.6           -18.7
Worst hold, FF                            8.6           5.0            +3.5
adc_in setup                              100.1         121.5          -21.4
adc_in hold                               25.4          9.3            +16.1
fft_ready_in setup                        49.4          62.8           -13.4
fft_ready_in hold                         52.0          41.6           +10.3
fft_out setup                             23.7          40.5           -16.8
fft_out hold                              43.0          72.2           -29.2
demapper_in setup                         26.8          41.2           -14.4
demapper_in hold                          18.2          7.3            +11.0
credit_out setup                          5.9           26.9           -21.0
credit_out hold                           27.1          59.5           -32.5
register_in setup                         2331.3        2330.6         +0.7
register_in hold                          14.4          15.2           -0.9
register_out setup                        2228.3        2234.9         -6.6
register_out hold                         66.1          68.0           -1.9
scan_in setup                             73.9          90.7           -16.8
scan_in hold                              16.3          5.0            +11.3
scan_out setup                            6.0           24.8           -18.8
scan_out hold                             47.1          57.6           -10.5
Slew at hold39204/Y, SS                   268.4         281.8          -13.4
Worst slew in the flow (hold39181/Y), SS  287.4
Slew ratio, 5028 drivers over 100 ps      lowest 0.904  median 1.021   highest 1.266
========================================  ============  =============  ========================

Paths between registers agree: the worst internal setup path
(``tone_phase_c[27]``) reads 24.50 ps in the flow with sign-off's parasitics
and 24.60 ps at sign-off, and internal hold paths agree to 0.01 ps. The
difference in worst setup (+5.9 against +24.6 ps) lies on the port paths.
Sign-off sets up each corner in a session of its own, so it picks the
reference register for each corner (``first[3]`` at SS,
``u_capture.port_sample[16]`` at FF), while the flow, with both corners in
one session, applies one reference to both. The flow therefore reads the
core_clk port paths 13 to 21 ps low for setup at SS, the output holds about
30 ps low, and the input holds 10 to 16 ps high at FF. The register port
(cfg_clk) agrees within 7 ps. The input hold paths are the only ones the flow
reads better than sign-off, which the ECO stage's hold margin of 3 ps does
not cover; sign-off's worst hold on route-4 is on such a path
(``scan_in[13]``, +5.0 ps).

The router's extraction takes no further option that changes its result
(``-cc_model``, ``-context_depth``, ``-coupling_threshold`` and ``-exact``
gave the same SPEF), and it sets the same via resistances as sign-off. Its
total net capacitance is 6% above sign-off's (median per net 13%). Over the
5,028 drivers with a slew above 100 ps, the flow's slew lies between 0.904
and 1.266 times sign-off's, median 1.021. For a pin that sign-off reads at
the 320 ps limit, the flow can read 289 ps, so the ECO stage must keep at
least 10.6% of margin on slew. It keeps 20%, which leaves about 9 points for
the nets that the last ECO round reroutes after its extraction. The
capacitance margin is kept equal, since the worst capacitance at sign-off
(17.4 fF of 23.0) is far from its limit.

On route-5, against ``signoff-6a`` (a run of the slack, power, placement,
constrained, exceptions and goals checks on this layout, ``signoff-6.rst``):

===========================================  ============  =============  ========================
Figure                                       Flow (ps)     Sign-off (ps)  Flow minus sign-off (ps)
===========================================  ============  =============  ========================
Worst setup, SS                              5.2           2.7            +2.4
Worst hold, FF                               7.2           9.0            -1.8
adc_in setup                                 100.8         101.3          -0.5
adc_in hold                                  22.9          21.8           +1.1
fft_ready_in setup                           46.9          43.1           +3.8
fft_ready_in hold                            22.6          25.3           -2.7
fft_out setup                                106.3         134.5          -28.2
fft_out hold                                 46.2          56.4           -10.2
demapper_in setup                            6.2           2.7            +3.5
demapper_in hold                             17.2          19.5           -2.3
credit_out setup                             63.2          93.6           -30.4
credit_out hold                              22.9          35.2           -12.3
register_in setup                            2334.1        2334.1         +0.0
register_in hold                             15.1          15.2           -0.1
register_out setup                           2200.5        2205.6         -5.2
register_out hold                            65.7          67.2           -1.5
scan_in setup                                31.2          38.1           -6.9
scan_in hold                                 15.6          17.0           -1.4
scan_out setup                               50.5          74.4           -23.9
scan_out hold                                27.1          36.8           -9.8
Slew at rebuffer8404/Y, SS                   277.0         277.7          -0.7
Worst slew in the flow (rebuffer8404/Y), SS  277.0
Slew ratio, 5016 drivers over 100 ps         lowest 0.865  median 1.020   highest 1.264
===========================================  ============  =============  ========================

With the memories out of the mean, the input ports now agree within 4 ps.
Sign-off took ``u_replay.replay_ratio[23]`` as its core_clk reference at SS
on route-5, and the flow, with both corners in one session, another register;
the outputs still read 10 to 30 ps lower in the flow, which is on the safe
side. The worst setup path at sign-off is a decision input
(``dm1_d_q[3]``, +2.7 ps), which the flow reads 3.5 ps better; the ECO
stage's setup margin of 3 ps did not quite cover that. The lowest slew ratio
is now 0.865, so the flow needs 15.6% of margin against sign-off's limit, and
the 20% margin leaves 4 points.
