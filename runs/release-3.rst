release-3: release 1.2 at commit a082ead
========================================

Release 1.2 is commit ``a082ead`` and its layout is route-7. It fixes the
release 1.1 review's findings W1 to W4 (``doc/design_review.rst``). The whole
run on route-7 with ``--record`` (``signoff-8``) came first and wrote
``runs/signoff.csv``. Three runs were then made at the release commit:

1. ``signoff run signoff/sct.toml --release -j 7`` inside the working
   checkout, on the route-7 build of ``signoff-8``, with the lock applying and
   nothing open (``signoff/pending`` empty). It took 66 minutes.
2. ``make signoff SIGNOFF_FLAGS="-j 7"`` in a clean clone beside the working
   checkout, from an empty build folder, at the same time as the first run.
   The flow ran from synthesis to GDS in 11.5 minutes, then the whole sign-off
   run and every own check. ``make signoff`` exited 0 after 90 minutes, with
   at most 15.9 GB of memory. The two runs together used at most 38.7 GB.
3. ``make views RUN=route-7`` and ``make check_views`` in the same clone, on
   its own build, with ``SIGNOFF_TIMING`` pointing at the timing reports of
   the release run. ``make views`` took 5 min 45 s and ``make check_views``,
   with its self-tests, 2 min 50 s.

The runs shared the machine, so their times are longer than those of a run
alone.

Verdicts
--------

The release run:

::

   signoff 1.6d: sct (block, asap7)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` from the clean clone:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own: PASS
   own-checks-selftest: PASS
   scan-shift: PASS: 16 chains, 15271 flops shifted in, read back and shifted out, 13 s
   FOURSTATE PASS
   fourstate: self-test PASS: unknown outputs found with u_core_reset.rst[14] never asserted
   equivalence: exit 0 after 40 s
   macro clock: PASS
   macro clock: self-test PASS, a gate held open failed the check
   macro clock bench: self-test PASS, every run passed unbroken and failed on each broken macro
   make signoff exit 0 after 90 min

Its figures equal those of ``signoff-8``. The own checks read register skew
40.5 ps, the earliest memory clock 23.0 ps before the earliest register and
18.5 ps before the latest, insertion 296.1 ps at SS and 204.7 ps at FF, SLVT
19.7% of cells and utilization 65.1%. The four-state checks of the RTL and of
the final netlist both passed.

The clean build reproduced the delivered layout byte for byte. Its final
netlist (``a376a69ad49a``), DEF (``d2be57ab45af``) and GDS (``f60850943320``)
equal those of route-7.

Release bars
------------

With ``--release``, coverage and mutants are judged on the design's own
testbench alone:

========== ========================= ===================
Check      Release run               Bar
========== ========================= ===================
Lines      98.5% (1,014 of 1,029)    at least 90%
Branches   98.3% (393 of 400)        at least 90%
Mutants    96.7% (29 of 30)          at least 85%
Control    95% (19 of 20)            at least 70%
========== ========================= ===================

Two mutants survive there. The control survivor is the symbol-end test of
``u_nco`` stuck at 1, as in every draw. The other holds the clock gate of
``g_chain[0].g_macro[3]`` open. The macro clock testbench catches it
(``signoff-8``, ``test=closes``), but the sign-off command counts no extra
testbench at a release, and the main testbench is locked.

Figures
-------

=============================== ===================== =====================
Figure                          release-2 (route-6)   release-3 (route-7)
=============================== ===================== =====================
Power, workload run             72.7 mW               71.5 mW (goal 76)
Power of the macros             43.3 mW               43.3 mW (goal 45)
Setup, function mode, SS        +10.6 ps              +14.7 ps
                                (``dm0_y_i[9]``)      (``dm1_y_i[9]``)
Setup, function mode, TT / FF   +81.4 / +118.3 ps     +88.0 / +122.8 ps
Hold, SS / FF                   +23.3 / +7.6 ps       +22.0 / +9.5 ps
Setup, shift mode, SS           +3,261 ps             +3,265 ps
Register clock skew (sign-off)  27.5 ps               39.5 ps
Port skew, core_clk SS / FF     13.8 / 14.3 ps        25.3 / 24.7 ps
                                (bar 35.7)            (bar 35.7)
Worst slew, worst load          276.0 ps, 12.0 fF     267.7 ps, 16.5 fF
Static IR drop VDD / VSS        0.73% / 0.79%         0.64% / 0.62%
DRC                             0 violations          0 violations
Cells synthesized               87,481                84,754
Cells placed, cell area         101,872, 15,125 um2   97,325, 14,706 um2
Register skew, own check        32.9 ps SS, 29.6 ps   40.5 ps SS, 37.4 ps
                                FF                    FF
Memory clock lead, own check    53.1 ps (bar 100)     23.0 ps
Latest memory before latest     24.9 ps               18.5 ps
register
Insertion delay SS / FF         302.1 / 210.9 ps      296.1 / 204.7 ps
SLVT share of cells             26.4%                 19.7%
Tap search against extraction   not measured          -7.7 to +5.5 ps
(16 macros, SS)
Flow against sign-off, worst    -5.6 ps               +0.3 ps
setup
=============================== ===================== =====================

Cell counts are the sign-off command's (buffers and ties counted). The flow
figure of release-2 is its ECO's +5.0 ps against sign-off's +10.6 ps.

Hand-off views
--------------

``make check_views`` passed:

::

   check_views: PASS arcs: 24 rows, largest residual -9.6 ps (adc1_q[1] setup SS) against 15 ps, each the views' slack less Slack sign-off
   check_views: PASS corners: max clock-to-output of dm1_credit is 238.1 ps fast and 374.8 ps slow
   check_views: PASS

The views are not committed. Their checksums, from ``MANIFEST`` (run
route-7, final netlist ``a376a69ad49a``):

=========== ============= ==================
View        File          SHA-256 (first 12)
=========== ============= ==================
GDS         sct.gds       f60850943320
LEF         sct.lef       35304ef01f19
Liberty SS  sct_slow.lib  71c641dd60a5
Liberty FF  sct_fast.lib  80b448e31b93
Netlist     sct.v         a376a69ad49a
SPEF        sct.spef      ad99b8384458
SDC func    sct_func.sdc  bceefd42dd52
SDC shift   sct_shift.sdc 43bbdacfead2
Arcs        arcs.txt      dc4e72b00ce8
=========== ============= ==================

The LEF equals that of releases 1.0 and 1.1, since the outline, pins and
supply straps did not change. The worst port of each interface read by the
views lies within 9.6 ps of the release run: setup up to 2.6 ps better
(``dm0_valid`` at FF) and up to 9.6 ps worse (``adc1_q[1]`` at SS), and hold
up to 3.9 ps better (``adc0_i[6]`` at FF).

Not checked
-----------

The memories have a typical-only timing and power view, so every path
through them, and the power and IR drop, are estimates. The kit has no LVS
deck, so LVS traced metal and vias to the cells' pins, and the memories are
LEF black boxes there and in DRC. ``make random-starts`` and ``make
tap-compare`` are not part of ``make signoff``; tap-compare ran on route-7 in
the working checkout. CI was tried on a later commit (``ci-4``).
