ci-1: CI from a clean clone
===========================

``.ci/run`` ran with an empty ``HOME`` in a clean clone at commit ``cdaf07b``,
beside a whole sign-off run on the same 15-core machine. It passed every step
in 2,132 s (35.5 minutes).

============== ======== =====================================
Step           Time (s) Runs
============== ======== =====================================
lock           1
model          10
lint           3
synthesis      186
placement      267
floorplan      13
clock-tree     151
routing        121
eco            46
feed-points    4
routed-timing  1,319    after the ECO
bench          491      beside synthesis and placement
early          360      beside the clock tree and routing
equivalence    73       beside the routed timing
============== ======== =====================================

The routed timing step (sign-off's slack and electrical checks on the final
layout) took most of the time; its six timing sessions finished between 8 and
18 minutes after its extraction. It has run with six jobs since commit
``c0159e8``; CI has not been timed again after that change.
