release-1: release 1.0 at commit 5e13fb6
========================================

Release 1.0 is commit ``5e13fb6`` and its layout is route-5. Three runs were
made at that commit, one after the other, each alone on the machine:

1. ``signoff run signoff/sct.toml --release -j 12`` inside the working
   checkout, on the route-5 build of ``signoff-6``, with the lock applying and
   nothing open (``signoff/pending`` empty). It took 56 minutes and at most 16.7 GB of
   memory.
2. ``make signoff SIGNOFF_FLAGS="-j 12"`` in a clean clone beside the working
   checkout, from an empty build folder. The flow ran from synthesis to GDS in
   10 minutes, then the whole sign-off run (66 minutes) and every own check.
   ``make signoff`` exited 0 after 80 minutes.
3. ``make views`` and ``make check_views`` in the same clone, on its own build,
   with ``RUN=route-5`` and ``SIGNOFF_TIMING`` pointing at the timing reports of
   the release run. ``make views`` took 6 min 30 s and ``make check_views``,
   with its self-tests, 3 min.

Verdicts
--------

The release run:

::

   signoff 1.6d: sct (block, asap7)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` from the clean clone:

::

   SIGNOFF PASS sct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   own: PASS
   own-checks-selftest: PASS
   scan-shift: PASS: 16 chains, 15275 flops shifted in, read back and shifted out, 18 s
   fourstate: 6000 cycles without an unknown control output
   fourstate: self-test PASS: unknown outputs found with u_core_reset.rst[14] never asserted
   equivalence: exit 0 after 55 s

Its figures equal the release run's except coverage, which there counts the
reset testbench too (99.3% lines, 99.0% branches). The own checks read
register skew 32.9 ps, the earliest memory clock 98.2 ps before the earliest
register and 24.0 ps before the latest, insertion 311.9 ps at SS and 212.1 ps
at FF, SLVT 22.2% of cells and utilization 65.6%.

The clean build reproduced the delivered layout. Its final netlist
(``1fff5c5386c9``) and DEF (``cfe01f89655e``) equal those of route-5 byte for
byte. Its GDS (``ec558d6f6f3d``, against ``f28af24489e6``) differs only in the
date fields of the library header and of the 285 structure headers, since the
GDS merge writes the time of the run there. Every other record of the two
files is equal.

Release bars
------------

With ``--release``, coverage and mutants are judged on the design's own
testbench alone, without the reset testbench that the other runs add:

========== ========================= ===================
Check      Release run               Bar
========== ========================= ===================
Lines      98.5% (1,010 of 1,025)    at least 90%
Branches   98.3% (393 of 400)        at least 90%
Mutants    100% (30 of 30)           at least 85%
Control    95% (19 of 20)            at least 70%
========== ========================= ===================

The surviving control mutant is the same as in every earlier draw
(``rtl/sct_nco.sv``, the symbol-end test of ``u_nco`` stuck at 1). It differs
only at the first live advance after a core reset, with no valid record, and
is unobservable at the ports (``mutants-1.rst``).

Figures
-------

The release run's figures equal those of ``signoff-6`` on the same layout:

=============================== ====================
Figure                          release-1 (route-5)
=============================== ====================
Setup, function mode, SS        +2.7 ps (``dm1_d_q[3]``)
Setup, function mode, TT / FF   +74.3 / +108.1 ps
Hold, SS / FF                   +14.4 / +9.0 ps
Setup, shift mode, SS           +3,253 ps
Register clock skew (sign-off)  33.1 ps
Port skew, core_clk SS / FF     14.1 / 15.9 ps (bar 35.7)
Worst slew, worst load          277.7 ps (limit 320), 11.5 fF
Static IR drop VDD / VSS        0.57% / 0.58% (4.0 mV)
Power                           132.3 mW, 102.8 in the macros
DRC                             0 violations
Cells placed, cell area         101,695, 15,172 um2
=============================== ====================

Hand-off views
--------------

``make check_views`` passed:

::

   check_views: PASS arcs: 24 rows, largest residual -5.3 ps (fft1_q[7] clock-to-output max SS) against 15 ps, each the views' slack less Slack sign-off
   check_views: PASS corners: max clock-to-output of dm1_credit is 250.5 ps fast and 426.2 ps slow
   check_views: PASS

The views are not committed. Their checksums, from ``MANIFEST`` (run
route-5, final netlist ``1fff5c5386c9``):

=========== ============= ==================
View        File          SHA-256 (first 12)
=========== ============= ==================
GDS         sct.gds       ec558d6f6f3d
LEF         sct.lef       35304ef01f19
Liberty SS  sct_slow.lib  5a1b4928533c
Liberty FF  sct_fast.lib  8188b06df73d
Netlist     sct.v         1fff5c5386c9
SPEF        sct.spef      5223c37e0415
SDC func    sct_func.sdc  132366277b8c
SDC shift   sct_shift.sdc ddd91da2cc73
Arcs        arcs.txt      5f4d00d27df8
=========== ============= ==================

Every view equals its copy in ``views-1`` but two. The GDS differs by the
dates in its headers, as above, and ``arcs.txt`` by the line that names the
sign-off run's folder. The views' port timing against sign-off is
the table of ``views-1``, since the release run's timing figures equal those
of ``signoff-6a``.

Not checked
-----------

The memories have a typical-only timing view, so every path through them,
and the power and IR drop, are estimates (the command's notes). The kit has
no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no
device, and the memories are LEF black boxes there and in DRC. The DRC deck
ran on 198 of the die's 988 windows, and 91,794 markers in 16 rules that
stock blocks break too were not judged.
