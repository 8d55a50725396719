signoff-11 and signoff-12: whole runs on route-9 at both grades
===============================================================

Both configurations ran whole with ``--record`` in the working checkout,
beside the locked limits and with nothing open, side by side on the route-9
build of commit ``0dcae91`` (documents of later commits were being edited at
the time; sign-off reads none of them):

* ``signoff-11``: ``signoff run signoff/sct.toml --record -j 7``, the
  1.40 GHz grade (714 ps), SIGNOFF PASS after 69 minutes.
* ``signoff-12``: ``signoff run signoff/sct_1500.toml --record -j 7``, the
  1.50 GHz grade (666 ps), SIGNOFF PASS after 70 minutes.

The clean clone's rebuild of the layout and its own checks ran beside them
(``release-5``). Each run wrote its 19 figures to ``runs/signoff.csv`` (rows
``sct`` and ``sct_1500``) in commit ``fc61f7e``, which the release runs
compare against.

::

   PASS  slack        42 of 42 items passed, 2296 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 2369 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================== =================== =================== =================== ===================
Figure                          signoff-9 (route-8, signoff-10 (route-8 signoff-11 (route-9 signoff-12 (route-9
                                1.40 GHz)           1.50 GHz)           1.40 GHz)           1.50 GHz)
=============================== =================== =================== =================== ===================
Setup, function mode, SS        +29.5 ps            +4.2 ps             +52.5 ps            +4.6 ps
Setup, function mode, TT / FF   +106.8 / +132.4 ps  +58.9 / +84.5 ps    +108.3 / +138.0 ps  +60.4 / +90.1 ps
Hold, SS / FF                   +20.0 / +2.9 ps     +20.0 / +2.9 ps     +22.5 / +2.9 ps     +22.5 / +2.9 ps
Scan outputs, setup SS          +29.5 ps            +5.5 ps             +54.4 ps            +30.4 ps
Setup, shift mode, SS           +3,302 ps           +3,302 ps           +3,303 ps           +3,303 ps
Power, workload run (TT)        72.5 mW (goal 76)   74.7 mW (goal 78)   73.1 mW (goal 76)   75.3 mW (goal 78)
Power of the macros             43.3 mW (goal 45)   43.4 mW (goal 45)   43.2 mW (goal 45)   43.3 mW (goal 45)
Clock network, leakage          5.6, 2.5 mW         6.0, 2.5 mW         5.6, 2.4 mW         6.0, 2.4 mW
Register clock skew (sign-off)  27.7 ps             27.7 ps             39.8 ps             39.8 ps
Port skew, core_clk SS / FF     8.4 / 9.5 ps        8.4 / 9.5 ps        23.8 / 18.3 ps      23.8 / 18.3 ps
                                (bar 35.7)          (bar 33.3)          (bar 35.7)          (bar 33.3)
Worst slew, worst load          287.6 ps, 15.4 fF   287.6 ps, 15.4 fF   255.3 ps, 15.4 fF   255.3 ps, 15.4 fF
Static IR drop VDD / VSS        0.71% / 1.03%       0.76% / 1.10%       0.51% / 0.62%       0.55% / 0.66%
DRC                             0 violations        0 violations        0 violations        0 violations
Cells placed, cell area         98,753, 15,019 um2  98,753, 15,019 um2  106,064, 15,769 um2 106,064, 15,769 um2
Cells synthesized               87,188              87,188              87,188              87,188
Coverage, lines / branches      99.3% / 99.75%      99.3% / 99.75%      99.3% / 99.75%      99.3% / 99.75%
Mutants, all / control          100% / 95%          100% / 95%          100% / 95%          100% / 95%
Ratio / replay latency (worst)  51 / 56 cycles      51 / 56 cycles      51 / 56 cycles      51 / 56 cycles
Replay of 5,120 samples         5,173 cycles        5,173 cycles        5,173 cycles        5,173 cycles
=============================== =================== =================== =================== ===================

The worst setup path at both grades is a decision input (``dm1_y_i[10]``),
and the worst hold path another (``dm1_tone[11]``, +2.913 ps against
+2.855 ps on route-8). The scan outputs gained 24.9 ps at 1.50 GHz. The
placed cells include the 2,156 spare and tie cells, the 1,920 mouth buffers of
the read wires and the ECO's cells.

The drop fell to 0.62% on VSS and 0.51% on VDD at 1.40 GHz (0.66% and 0.55%
at 1.50 GHz), with its worst points at single strong clock buffers:
``clkbuf_2_0__f_core_clk`` at (244.4, 120.4) um on VSS and a leaf buffer at
(84.0, 133.7) um on VDD. On route-8 four strong buffers shared one rail
segment at (92.4, 125.3) um (``route-9.rst``). It leaves 1.38% on VSS to the
top at 1.40 GHz and 1.34% at 1.50 GHz.

Register skew rose from 27.7 to 39.8 ps and port skew from 9.5 to 23.8 ps,
both inside their bars; the latest port registers are chain 0's ADC capture
registers (``g_chain[0].u_capture.port_sample[8]``, 23.8 ps after the mean at
SS). The workload run is the locked testbench's at each grade's clock, which
feeds the ADC 32 samples in 70 cycles: 640 Msps at 714 ps and 686 Msps at
666 ps, so the 1.50 GHz power is slightly pessimistic.

Flow against sign-off
---------------------

``make correlate`` on route-9 against each run, sign-off's column:

========================= ============== ============== ======================
Interface                 signoff-11     signoff-12     Flow minus sign-off
                          setup / hold   setup / hold   (setup, ps)
========================= ============== ============== ======================
Registers                 +58.8 / +8.7   +10.8 / +8.7   -0.8
ADC inputs                +57.4 / +24.0  +31.0 / +24.0  +0.7
FFT ready inputs          +60.9 / +21.7  +32.1 / +21.7  -3.2
FFT outputs               +118.6 / +60.2 +89.8 / +60.2  -0.4
Decision inputs           +52.5 / +2.9   +4.6 / +2.9    +0.7
Credit outputs            +121.0 / +38.4 +73.1 / +38.4  -0.4
Scan inputs               +75.7 / +17.3  +51.7 / +17.3  +0.9
Scan outputs              +54.4 / +51.3  +30.4 / +51.3  -0.3
========================= ============== ============== ======================

Every interface agrees within 0.9 ps of setup and 0.2 ps of hold, but the FFT
ready inputs, which the flow reads 3.2 ps low, as on route-8.
