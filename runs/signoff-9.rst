signoff-9 and signoff-10: whole runs on route-8 at both grades
==============================================================

Both configurations ran whole with ``--record`` in the working checkout,
beside the locked limits and with nothing open, side by side on the route-8
build of commit ``e8e625e`` (the hand-off view scripts of commit ``0866e39``
were being edited at the time; sign-off reads none of them):

* ``signoff-9``: ``signoff run signoff/sct.toml --record -j 7``, the
  1.40 GHz grade (714 ps), SIGNOFF PASS after about 77 minutes.
* ``signoff-10``: ``signoff run signoff/sct_1500.toml --record -j 7``, the
  1.50 GHz grade (666 ps), SIGNOFF PASS after 77 minutes.

Each wrote its 19 figures to ``runs/signoff.csv`` (rows ``sct`` and
``sct_1500``), which the release runs compare against.

::

   PASS  slack        42 of 42 items passed, 2431 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 2222 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================== =================== =================== ===================
Figure                          signoff-8 (route-7, signoff-9 (route-8, signoff-10 (route-8,
                                1.40 GHz)           1.40 GHz)           1.50 GHz)
=============================== =================== =================== ===================
Setup, function mode, SS        +14.7 ps            +29.5 ps            +4.2 ps
Setup, function mode, TT / FF   +88.0 / +122.8 ps   +106.8 / +132.4 ps  +58.9 / +84.5 ps
Hold, SS / FF                   +22.0 / +9.5 ps     +20.0 / +2.9 ps     +20.0 / +2.9 ps
Setup, shift mode, SS           +3,265 ps           +3,302 ps           +3,302 ps
Power, workload run (TT)        71.5 mW (goal 76)   72.5 mW (goal 76)   74.7 mW (goal 78)
Power of the macros             43.3 mW (goal 45)   43.3 mW (goal 45)   43.4 mW (goal 45)
Clock network, leakage          5.3, 2.3 mW         5.6, 2.5 mW         6.0, 2.5 mW
Register clock skew (sign-off)  39.5 ps             27.7 ps             27.7 ps
Port skew, core_clk SS / FF     25.3 / 24.7 ps      8.4 / 9.5 ps        8.4 / 9.5 ps
                                (bar 35.7)          (bar 35.7)          (bar 33.3)
Worst slew, worst load          267.7 ps, 16.5 fF   287.6 ps, 15.4 fF   287.6 ps, 15.4 fF
                                                    (limits 320 ps,     (limits 320 ps,
                                                    23 fF)              23 fF)
Static IR drop VDD / VSS        0.64% / 0.62%       0.71% / 1.03%       0.76% / 1.10%
DRC                             0 violations        0 violations        0 violations
Cells placed, cell area         97,325, 14,706 um2  98,753, 15,019 um2  98,753, 15,019 um2
Cells synthesized               84,754              87,188              87,188
Coverage, lines / branches      99.3% / 99.8%       99.3% / 99.75%      99.3% / 99.75%
Mutants, all / control          100% / 95%          100% / 95%          100% / 95%
Ratio / replay latency (worst)  51 / 56 cycles      51 / 56 cycles      51 / 56 cycles
Replay of 5,120 samples         5,173 cycles        5,173 cycles        5,173 cycles
=============================== =================== =================== ===================

The worst setup path of signoff-10 is a decision input, like that of route-7:
the flow's ECO stopped at its 5 ps margin there on the same parasitics. Hold
is the same at both grades, since the period does not enter it; its least
margin (+2.9 ps at FF) is the thinnest figure of the release. Register and
port skew fell with the spread feeds of route-8 (``route-8.rst``).

The drop on VSS rose from 0.62% to 1.03%, with its worst point at
``g_chain[1]`` macro 0's clock feed buffer in the middle of the die
(92.4, 125.3 um), and that of VDD at the leaf buffer
``clkbuf_leaf_1_core_clk`` beside it. The cause was not analysed. It leaves
0.97% per rail to the top at 1.40 GHz and 0.90% at 1.50 GHz.

The workload run is the locked testbench's at each grade's clock, which feeds
the ADC 32 samples in 70 cycles: 640 Msps at 714 ps and 686 Msps at 666 ps,
so the 1.50 GHz power is slightly pessimistic.
