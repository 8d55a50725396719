signoff-8: whole sign-off run on route-7, with the record renewed
=================================================================

``signoff run signoff/sct.toml --record -j 12`` ran in the working checkout,
beside the locked limits and with nothing open, on the route-7 build of
commit ``6a87bbc``. It ended in SIGNOFF PASS after 60 minutes and wrote the
figures of ``runs/signoff.csv`` (commit ``a082ead``), which the release runs
compare against. A run on an earlier trial of the layout was stopped when the
tap search changed, and its figures were not kept.

::

   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================== =================== ===================
Figure                          signoff-7 (route-6) signoff-8 (route-7)
=============================== =================== ===================
Power, workload run (TT)        72.7 mW             71.5 mW (goal 76)
Power of the macros             43.3 mW             43.3 mW (goal 45)
Clock network, leakage          5.7, 2.4 mW         5.3, 2.3 mW
Setup, function mode, SS        +10.6 ps            +14.7 ps
                                (``dm0_y_i[9]``)    (``dm1_y_i[9]``)
Setup, function mode, TT / FF   +81.4 / +118.3 ps   +88.0 / +122.8 ps
Hold, SS / FF                   +23.3 / +7.6 ps     +22.0 / +9.5 ps
Setup, shift mode, SS           +3,261 ps           +3,265 ps
Register clock skew (sign-off)  27.5 ps             39.5 ps
Port skew, core_clk SS / FF     13.8 / 14.3 ps      25.3 / 24.7 ps
                                                    (bar 35.7)
Worst slew, worst load          276.0 ps, 12.0 fF   267.7 ps, 16.5 fF
                                                    (limits 320 ps, 23 fF)
Static IR drop VDD / VSS        0.73% / 0.79%       0.64% / 0.62%
DRC                             0 violations        0 violations
Cells placed, cell area         101,872, 15,125 um2 97,325, 14,706 um2
Coverage, lines / branches      99.3% / 99.3%       99.3% / 99.8%
Mutants, all / control          96.7% / 95%         100% / 95%
=============================== =================== ===================

The worst hold path at FF is a scan input (``u_estimator.lower_d[40]`` to
``lower_d[50]``, pin SI). The worst setup path is again a decision input,
whose budget leaves about 210 ps inside the block. Register skew and port
skew are higher than on route-6 and stay inside their bars; where the tree
gained them was not analysed.

Mutants
-------

All 30 drawn mutants and 19 of 20 in control logic were caught. The macro
clock testbench caught the mutant that holds the gate of
``g_chain[0].g_macro[3]`` open (``test=closes``). The control survivor is the
symbol-end test of ``u_nco``, as in every draw. On the design's own testbench
alone, which is what binds at a release, the figures are 96.7% and 95%: the
sign-off command does not count an extra testbench at a release, so the gate
mutant survives there.

Flow against sign-off
---------------------

``make correlate`` set the ECO stage's timing on its own extraction beside
this run (ps, flow minus sign-off, setup at SS and hold at FF):

========================= ======== ======== ========== ===========
Interface                 Flow     Sign-off Setup      Hold
                          setup    setup    difference difference
========================= ======== ======== ========== ===========
Worst of all              15.0     14.7     +0.3       -6.2
Registers                 14.99    19.26    -4.3       -6.2
ADC inputs                98.3     107.7    -9.4       +3.8
FFT ready inputs          24.9     26.2     -1.3       +1.7
FFT outputs               106.0    112.2    -6.2       -0.3
Decision inputs           15.0     14.7     +0.3       +1.5
Credit outputs            88.8     91.4     -2.6       -0.6
Register port inputs      2350.6   2349.9   +0.8       -0.1
Register port outputs     2263.5   2265.7   -2.2       +0.8
Scan inputs               75.8     72.2     +3.6       +0.2
Scan outputs              71.2     59.7     +11.5      -1.3
========================= ======== ======== ========== ===========

The decision inputs, which set the block's worst setup, read within 0.3 ps.
The flow's mean clock arrival is 2.8 ps earlier than sign-off's at SS and
2.3 ps at FF. Scan outputs read 11.5 ps better in the flow, more than the
8 ps that the ECO's margin allows for, because the flow's extraction reads
their long wires faster. They keep 59.7 ps of slack at sign-off, so no path
is at risk on route-7.
