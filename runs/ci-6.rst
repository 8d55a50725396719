ci-6: CI with ECO 1's steps, a trial beside the record runs
===========================================================

``.ci/run`` ran with an empty ``HOME`` in a clean clone at commit ``bdad29f``
(release 1.5's CI steps), beside the whole runs ``signoff-13`` and
``signoff-14`` for the whole of its time, because those had to finish before
the release run. A watchdog stopped it after 2,649 s, when the machine had
3.4 GB of memory left; the routed timing was then running. It is not a
complete or unloaded measurement.

ECO 1's layout step failed in the trial after 1 s: the metal-only stage's
first step wanted the base GDS, which CI does not merge. Commit ``ff69740``
moves that demand to the base layer comparison, and the three ECO 1 steps
were then run by hand in the same clone on the same routed layout, with the
record runs in their last minutes.

================ ======== ======== =========================================
Step             ci-5 (s) ci-6 (s) Runs
================ ======== ======== =========================================
lock             1        1
model            9        13       also checks ``eco/eco1/design_1500.json``
lint             3        3
output-depth     0        1
eco1-sources     (none)   1        ECO 1's patched copies
synthesis        264      401
placement        124      234
floorplan        10       12
clock-tree       65       422      with the trial route of release 1.4
routing          130      203
eco              481      1,049    release 1.4's six rounds
spares           (none)   20       self-test and the spare check
feed-points      3        4
eco1-cone        (none)   82       cone check and its self-test
eco1-layout      (none)   94       by hand after ``ff69740``
eco1-spares      (none)   20       by hand, with the list of used spares
eco1-equivalence (none)   87       by hand, both proofs of the chain
routed-timing    852      stopped  slack and electrical at both grades
bench            392      654      beside synthesis and placement
eco1-bench       (none)   781      ECO 1's 12 main runs, as sign-off runs them
eco1-synthesis   (none)   209      beside synthesis
early            252      345
equivalence      44       80
================ ======== ======== =========================================

The route-9 DEF that CI rebuilt equals release 1.4's (``b80bac3fa438``). The
steps up to the feed points took 2,364 s under this load; the release 1.4 CI
took 2,509 s in all at its landing, with the routed timing at its end. ECO 1's
steps on the critical path (cone check, layout and spare check) add about
2 minutes unloaded, and its bench, synthesis and equivalence run beside other
steps, as does the routed timing now. CI therefore stays near release 1.4's
42 minutes and above the 35 minutes aimed at; the steps of release 1.4's
flow, which release 1.5 keeps as released, take most of it. The time of the
complete CI on release 1.5 is the one that CI reports at landing.
