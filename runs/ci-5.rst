ci-5: CI from a clean clone of release 1.3
==========================================

``.ci/run`` ran with an empty ``HOME`` in a clean clone at commit ``ea412c4``
(the release 1.3 flow and records of ``signoff-9`` and ``signoff-10``). It
shared the machine with the own checks and the views of ``release-4`` for its
first 25 minutes. It passed all 15 steps in 1,950 s (32.5 minutes).

============== ======== ======== =====================================
Step           ci-4 (s) ci-5 (s) Runs
============== ======== ======== =====================================
lock           1        1
model          10       9        also checks ``design_1500.json``
lint           2        3
output-depth   (none)   0        the output FIFO's depth self-test
synthesis      138      264      at 666 ps, beside the bench
placement      169      124
floorplan      14       10
clock-tree     213      65
routing        123      130
eco            70       481      open extraction, up to four rounds
feed-points    3        3
routed-timing  876      852      slack and electrical at both grades
bench          540      392      beside synthesis and placement
early          398      252      beside the clock tree and routing
equivalence    52       44       beside the routed timing
============== ======== ======== =====================================

The ECO stage grew from 70 to 481 s, most of it in its six extractions by the
open extractor. The routed timing step judges both grades side by side in
about the time that one took before. The commits after ``ea412c4`` change
tests that CI does not run, view scripts, documents and records.
