signoff-6: make signoff from a clean checkout on route-5
========================================================

``make signoff SIGNOFF_FLAGS="-j 12"`` ran in a clean clone of the repository
at commit ``2819806``, placed beside the working checkout so that the lock
check applies. The clone had built the layout with ``make`` from an empty
build folder at commit ``cdaf07b``; the commits between the two change no
input of the flow, so ``make`` rebuilt nothing, and the final netlist is the
one of the route-5 trial (SHA-256 ``1fff5c5386c9``). The whole sign-off run
and every own check passed, and ``make signoff`` exited 0 after 78 minutes.

::

   SIGNOFF PASS sct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   own: PASS
   own-checks-selftest: PASS
   scan-shift: PASS: 16 chains, 15275 flops shifted in, read back and shifted out, 19 s
   fourstate: PASS
   fourstate: self-test PASS: unknown outputs found with u_core_reset.rst[14] never asserted
   equivalence: exit 0 after 69 s
   make signoff exit 0

The record check compared the run with ``runs/signoff.csv``, whose figures
come from ``signoff-5`` (route-4, whole run) and, for the slack, power,
placement, constrained, exceptions and goals checks, from ``signoff-6a``, a
run of those checks with ``--record`` on route-5.

Checks that did not apply, with the command's reasons:

========= ==============================================================
Check     Reason given
========= ==============================================================
frozen    the configuration freezes nothing
antenna   the kit has no antenna rules
rebuilt   no [[rebuilt]] view is listed
levels    no macro is a hardened block with a gds and no netlist
faults    no [[fault]] is listed for this run
========= ==============================================================

Checks
------

===========  ======  ======================================================
Check        Items   Note
===========  ======  ======================================================
lock         2       locked limits equal the project's copy
design       14
size         2
structure    7       two unread inputs, listed under [[allow]]
bench        15
crossings    10
coverage     3       99.3% lines, 99.0% branches (98.5 and 98.2 by the
                     design's own testbench alone)
equiv        6       scan_en held at 0, scan outputs not compared
mutants      2       100% all, 95% control; one control survivor
grid         7
lvs          7       metal and vias traced to the cells' pins; memories
                     as LEF black boxes
gatesim      22
macros       7
placement    4
rtl          7
electrical   13      worst slew 277.7 ps (limit 320), worst load 11.5 fF
parasitics   3
slack        42
corners      11
power        4
drc          3       0 violations; 91,794 stock markers not judged
ir           2
exceptions   3
constrained  19
clocks       16
sdc          21
routing      6
goals        6
record       21
===========  ======  ======================================================

Figures
-------

=============================== ==================== ====================
Figure                          signoff-5 (route-4)  signoff-6 (route-5)
=============================== ==================== ====================
Setup, function mode, SS        +24.6 ps             +2.7 ps
Setup, function mode, TT / FF   +88.1 / +116.5 ps    +74.3 / +108.1 ps
Hold, FF                        +5.0 ps              +9.0 ps
Setup, shift mode, SS           +3,277 ps            +3,253 ps
Register clock skew (sign-off)  63.2 ps              33.1 ps
Port skew                       30.6 ps              15.9 ps
Mean core_clk arrival SS / FF   301.8 / 204.9 ps     279.5 / 188.6 ps
Static IR drop                  0.58% (4.0 mV)       0.58% (4.0 mV)
Power                           132.0 mW             132.3 mW
Cells placed, cell area         102,049, 15,216 um2  101,695, 15,172 um2
Wire length, vias               1.191 m, 1,063,708   1.197 m, 1,042,918
=============================== ==================== ====================

Setup at SS fell from +24.6 to +2.7 ps. The worst path is a decision input
(``dm1_d_q[3]``), whose budget counts from a reference register that sign-off
picks per corner; on route-4 the flow had repaired the port paths against a
memory clock pin, which left them with more slack than needed, and on route-5
against the registers' mean. The flow read this path 3.5 ps better than
sign-off (``route-5.rst``). The trade is kept: every bar holds, the register
skew has 27 ps of margin against its bar, and hold gained 4 ps.
