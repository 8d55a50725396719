Runs
====

Each row is one run of the flow that decided something. Timing is at the SS
corner in function mode. Synthesis times ideal clocks with wires estimated by
fan-out, before any repair, and does not time hold. The replay buffer macros
have a typical-only timing view, so every figure that involves them is an
estimate.

======== ============== ======== ======== ======= ======== ======= ==========
Run      Stage reached  WNS (ps) TNS (ns) Hold    Overflow DRC     Area (um2)
======== ============== ======== ======== ======= ======== ======= ==========
synth-1  synthesis      -220     -420     not run not run  not run 62,547
place-1  placement      -7.2     -0.010   not run not run  not run 59,714
route-1  routed         -9.9     -0.019   +5.0    0        0       not run
route-2  GDS            +24.6    0        +4.9    0        0       59,902
route-3  GDS            +24.6    0        +4.9    0        0       59,904
route-4  GDS            +24.6    0        +5.0    0        0       59,904
route-5  GDS            +2.7     0        +9.0    0        0       59,860
route-6  GDS            +10.6    0        +7.6    0        0       59,813
route-7  GDS            +14.7    0        +9.5    0        0       59,394
route-8  GDS            +4.2     0        +2.9    0        0       59,707
route-9  GDS            +4.6     0        +2.9    0        0       60,458
eco-1    GDS            +5.2     0        +3.1    0        0       60,458
route-10 GDS            +4.2     0        +3.0    0        0       60,278
======== ============== ======== ======== ======= ======== ======= ==========

synth-1 is at LANES = 2 and every later run at LANES = 1. The area is the
cell area plus the macros. From route-2 on, timing and DRC are the sign-off
command's figures: worst setup at SS and worst hold (FF) in function mode.
Those of route-4 come from signoff-5, those of route-5 from signoff-6,
those of route-6 from signoff-7, those of route-7 from signoff-8 and those
of route-8 from signoff-10 (at 666 ps; signoff-9 judges it at 714 ps), those
of route-9 from signoff-12 (signoff-11 judges it at 714 ps), those of
route-10 from signoff-16 (signoff-15 judges it at 714 ps), the
whole runs on each layout; those of route-2 and route-3 from signoff-1 and
signoff-2.

Records
-------

* ``synth-1.rst``: first full-size synthesis and the lane count
* ``place-1.rst``: first placement at LANES = 1, placed timing within 5% of
  the period, ``signoff run --early`` passed on its DEF (lock, placement,
  constrained, exceptions and sdc in both modes)
* ``route-1.rst``: first clock tree and route, clean route, setup -9.9 ps
  after extraction
* ``mutants-1.rst``: first mutant draw, 27 of 30 and 19 of 20 caught, four
  survivors
* ``route-2.rst``: ECO stage on the extracted routes, GDS, own measurements
* ``route-3.rst``: slew repair in the ECO stage, the own checks on the final
  layout, and its picture
* ``signoff-1.rst``: first whole sign-off run, on route-2
* ``route-4.rst``: slew and capacitance margins in the ECO stage, the own
  checks on the final layout, and its picture
* ``signoff-2.rst``: ``make signoff`` from a clean checkout on route-3, every
  check passed but electrical (three pins over the slew limit)
* ``signoff-3.rst``: slack and electrical checks on route-4 at 10% and 20%
  ECO margins (signoff-3 and signoff-4)
* ``signoff-5.rst``: the first whole run to end in SIGNOFF PASS, on route-4,
  with ``--record``
* ``route-5.rst``: the register tree balanced (skew 59.4 to 32.9 ps), port
  budgets from the registers in the flow, and the flow's timing and slews
  against sign-off's
* ``signoff-6.rst``: ``make signoff`` from a clean checkout on route-5
* ``equiv-final-2.rst``: the equivalence self-test decided in 117 s
* ``ci-1.rst``: ``.ci/run`` from a clean clone, 35.5 minutes, and its steps
* ``ci-2.rst``: the same on the final commit, alone on the machine, 34.0
  minutes
* ``views-1.rst``: ``make views`` and ``make check_views`` from a clean
  checkout on route-5, the manifest, and the views' port timing against
  sign-off
* ``release-1.rst``: release 1.0 at commit ``5e13fb6``, ``signoff run
  --release`` and ``make signoff`` from a clean checkout, both SIGNOFF PASS,
  and the hand-off manifest
* ``release-2.rst``: release 1.1 at commit ``2d293c1``, ``signoff run
  --release`` and ``make signoff`` from a clean checkout, both SIGNOFF PASS,
  the GDS rebuilt byte for byte, and the hand-off manifest
* ``ci-3.rst``: ``.ci/run`` from a clean clone of release 1.1, 29.3 minutes
* ``release-3.rst``: release 1.2 at commit ``a082ead``, ``signoff run
  --release`` and ``make signoff`` from a clean checkout, both SIGNOFF PASS,
  the GDS rebuilt byte for byte, and the hand-off manifest
* ``ci-4.rst``: ``.ci/run`` from a clean clone of release 1.2, 27.1 minutes
  beside a sign-off run
* ``random-start-1.rst``: range assertions on the window's reads, the
  assertions kept off the first edge, and 140 random-start runs
* ``route-6.rst``: release 1.1, a clock gate on every replay buffer macro, the
  tree built from SLVT buffers, the memory taps corrected for the estimate of
  long clock wires, and the ECO's setup margin from the port paths
* ``route-6.png``: the final layout of route-6
* ``signoff-7.rst``: the whole run on route-6 with ``--record``, SIGNOFF PASS,
  power 72.7 mW (43.3 mW in the macros)
* ``macro-clock-1.rst``: the replay buffer macros' clock edges on the workload
  run, and the check failing with one gate held open
* ``route-7.rst``: release 1.2, the window's reads in range, estimates from
  the extraction rules, the memory taps judged on global routes, and the
  route repair without threshold swaps
* ``route-7.png``: the final layout of route-7
* ``signoff-8.rst``: the whole run on route-7 with ``--record``, SIGNOFF PASS,
  and the flow's timing beside it (``make correlate``)
* ``grade-1.rst``: route-7 timed at 1.50 GHz, its failing endpoints by unit
  and path type, the decision inputs' hold need, and where route-7 gained
  register and port skew
* ``route-8.rst``: release 1.3, synthesis at 666 ps, the ECO on sign-off's
  extraction with repeaters on the memory read wires, and the trials that
  were not kept
* ``route-8.png``: the final layout of route-8
* ``signoff-9.rst``: the whole runs on route-8 with ``--record`` at 1.40 GHz
  (signoff-9) and 1.50 GHz (signoff-10), both SIGNOFF PASS
* ``ci-5.rst``: ``.ci/run`` from a clean clone of release 1.3, 32.5 minutes,
  both grades judged
* ``release-4.rst``: release 1.3 at commit ``2497b60``, ``make signoff`` with
  ``--release`` from a clean clone at both grades, the own checks, the views
  of both grades, and release 1.2 against release 1.3
* ``route-9.rst``: release 1.4, spare cells, the south row mirrored, the
  read gathers held, the calibrated tap search, the strong clock cells kept
  apart, the ECO's hold mend, the attempts on the tree and the taps, and the
  layouts that were not kept
* ``route-9.png``: the final layout of route-9
* ``metal-eco-1.rst``: the metal-only change stage tried on copies of the
  first layout with spares and of route-9
* ``signoff-11.rst``: the whole runs on route-9 with ``--record`` at 1.40 GHz
  (signoff-11) and 1.50 GHz (signoff-12), both SIGNOFF PASS
* ``release-5.rst``: release 1.4, ``make signoff`` with ``--release`` from a
  clean clone at both grades, the own checks, the views of both grades, and
  release 1.3 against release 1.4
* ``signoff.csv``: the main figures of ``signoff-15`` (rows ``sct``),
  ``signoff-16`` (rows ``sct_1500``), ``signoff-13`` (rows ``sct_eco1``) and
  ``signoff-14`` (rows ``sct_eco1_1500``), written by ``signoff run
  --record`` for the record check of later whole runs
* ``eco-1.rst``: release 1.5's ECO 1 on route-9 in the metal layers alone,
  the changed cone, the spares used, the first patch's timing and its
  reworks, the 71 nets routed, the base layer and DEF comparisons and the
  equivalence chain
* ``signoff-13.rst``: the whole runs of ECO 1 with ``--record`` at 1.40 GHz
  (signoff-13) and 1.50 GHz (signoff-14)
* ``release-6.rst``: release 1.5, ``make signoff`` with ``--release`` from a
  clean clone, and release 1.4 against release 1.5 at both grades
* ``ci-6.rst``: ``.ci/run`` from a clean clone with ECO 1's steps
* ``scan-shift-1.rst``: scan shift through every chain and the four-state
  check of the final netlist, each also seen to fail on a broken copy
* ``equiv-final-1.rst``: the routed netlist proved equal to the RTL, and the
  proof failing on a changed gate
* ``route-10.rst``: release 1.6, the layout laid out anew from the mended
  RTL with read-to-clear, and the ECO's balancing of the decision input
  windows
* ``route-10.png``: the final layout of route-10
* ``signoff-15.rst``: the whole runs on route-10 with ``--record`` at
  1.40 GHz (signoff-15) and 1.50 GHz (signoff-16), both SIGNOFF PASS
* ``release-7.rst``: release 1.6, route-10 rebuilt byte for byte from a clean
  clone, ``make signoff`` with ``--release`` at both grades, the views, and
  the new tests and the scan check on release 1.5
