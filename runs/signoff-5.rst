signoff-5: whole sign-off run on route-4
========================================

The whole sign-off command ran on the route-4 layout inside the working
checkout, with the lock check applying, 6 jobs and ``--record``. It ended in
SIGNOFF PASS. It took 101 minutes beside other runs on the machine.

::

   signoff run signoff/sct.toml -j 6 --record
   SIGNOFF PASS sct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks that did not apply, with the command's reasons:

========= ==============================================================
Check     Reason given
========= ==============================================================
frozen    the configuration freezes nothing
antenna   the kit has no antenna rules
rebuilt   no [[rebuilt]] view is listed
levels    no macro is a hardened block with a gds and no netlist
faults    no [[fault]] is listed for this run
record    19 figures were written to runs/signoff.csv, not compared
========= ==============================================================

A run with ``--record`` writes ``runs/signoff.csv`` and compares nothing, so
the record check of this run is not a pass. The file committed with this
record holds its figures, and the next whole run is compared with them.

Figures
-------

=============================== ==========================================
Figure                          signoff-5 (route-4)
=============================== ==========================================
Setup, function mode            +24.6 ps at SS, +88.1 at TT, +116.5 at FF
Hold, function and shift        +5.0 ps at FF (scan_in[13] into a scan input)
Setup, shift mode               +3,277 ps at SS
Register clock skew (sign-off)  63.2 ps, port skew 30.6 ps
Mean register clock arrival     301.8 ps SS, 204.9 ps FF (core_clk)
Static IR drop                  0.58% (4.0 mV) at 408 VDD and 385 VSS points
Power                           132.0 mW, 102.8 of it in the macros, 5.4 clock
Cell area, utilization          15,216 um2, 65.6%
Wire length                     1.191 m, 1,063,708 vias
DRC                             0 violations, 93,540 stock markers not judged
LVS                             clean (metal and vias traced to cell pins)
Coverage                        98.7% lines, 98.5% branches
Mutants                         100% all, 95% control
=============================== ==========================================

Sign-off's own clock skew figure (63.2 ps) counts every way and edge with the
derates; the specification's bar of 60 ps is held by ``make own-checks``,
which read 59.4 ps on route-4 (``route-4.rst``), and route-5 brings it to
32.9 ps (``route-5.rst``).

The reset testbench was being extended while this run built it, so its
extra runs were those of the file at that moment. The six runs that were
listed then passed in coverage and mutants.

Notes the command printed, in short: the equivalence and RTL checks compare
with ``scan_en`` at 0 and leave the 16 scan outputs out, and 2,769 of 50,867
compare points of the RTL check rest on 20,000 random cycles; paths through
the memories are estimates, since their timing view is typical only; the
routing check held nets with a non-default rule to the LEF's spacing; the
DRC deck ran on 198 of the die's 988 windows.
