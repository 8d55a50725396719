ci-2: CI from a clean clone of the final commit
===============================================

``.ci/run`` ran with an empty ``HOME`` in a clean clone at commit ``b846e3d``,
alone on the 15-core machine. It passed every step in 2,040 s (34.0 minutes).

============== ======== ======== =====================================
Step           ci-1 (s) ci-2 (s) Runs
============== ======== ======== =====================================
lock           1        2
model          10       10
lint           3        3
synthesis      186      151
placement      267      218
floorplan      13       12
clock-tree     151      172
routing        121      172
eco            46       57
feed-points    4        4
routed-timing  1,319    1,226    after the ECO, with six jobs in ci-2
bench          491      437      beside synthesis and placement
early          360      450      beside the clock tree and routing
equivalence    73       73       beside the routed timing
============== ======== ======== =====================================

The layout stages take 13 minutes and the routed timing step 20. Six jobs
did not shorten that step much, since its slowest timing session (function
mode at FF) alone took 17 minutes. CI stays about 4 minutes above its aim of
30 minutes; the next saving would have to come from that step.
