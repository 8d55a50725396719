ci-4: CI from a clean clone of release 1.2 and its records
==========================================================

``.ci/run`` ran with an empty ``HOME`` in a clean clone at commit ``faa9b87``
(release 1.2 and its first records). It shared the machine with the clean
``make signoff`` of ``release-3`` (seven sign-off jobs) for its first 25
minutes and with that clone's views at its end. It passed all 14 steps in
1,627 s (27.1 minutes).

============== ======== ======== =====================================
Step           ci-3 (s) ci-4 (s) Runs
============== ======== ======== =====================================
lock           1        1
model          10       10
lint           2        2
synthesis      115      138      now with the range-warning check
placement      133      169
floorplan      18       14
clock-tree     189      213      with a global route for the tap search
routing        136      123
eco            53       70
feed-points    3        3
routed-timing  1,090    876      after the ECO, with six jobs
bench          442      540      beside synthesis and placement, with
                                 the macro clock testbench in coverage
                                 and mutants
early          409      398      beside the clock tree and routing
equivalence    59       52       beside the routed timing
============== ======== ======== =====================================

The bench step grew by the macro clock testbench's four runs in every
mutant, and stays beside the layout stages. CI meets its aim of about 30
minutes; it was not timed alone on the machine.
