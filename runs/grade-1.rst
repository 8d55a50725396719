grade-1: release 1.2's layout at 1.50 GHz
=========================================

Route-7, the layout of release 1.2, was timed under the 1.50 GHz constraints
before anything changed: ``signoff run signoff/sct_1500.toml --only timing
-j 8`` on the route-7 build (commit ``4838c29`` for the constraints), with
``CORE_PERIOD_PS`` = 666. It ended in SIGNOFF FAIL on slack alone. The
classes and path parts below come from ``make path-classes`` and ``make
port-paths`` on sign-off's own parasitics of that run, where the router's
timer agrees with sign-off within 0.3 ps (its worst setup reads -33.16 ps
against sign-off's -33.17 ps).

::

   PASS  electrical   13 of 13 items passed, 995 s
   FAIL  slack        41 of 42 items passed, 1001 s
         fail setup/func/SS: -0.03317 ns (at least 0), dm1_y_i[9] to g_stream[1].u_decision.port_y_i[9]$_DFF_P_/D;
         1425 of 33985 endpoints miss, by 18.4 ns in all
   PASS  clocks       port_skew/func/SS/core_clk: 0.025259 ns (at most 0.0333)
   PASS  sdc          21 of 21 items passed, 1905 s

Interfaces
----------

Worst slack of each interface at 666 ps, in ps, against the plan's estimate
from the 1.40 GHz figures of signoff-8.

===================== ============== ============== ===============
Interface             Setup SS       Hold FF        Plan, setup
===================== ============== ============== ===============
Register paths        -29.16         +9.53          about -29
Decision inputs       -33.16         +15.71         about -33
FFT ready inputs      -3.05          +24.65         about -3
Credit outputs        +43.47         +40.89         about +43
ADC inputs            +81.36         +20.94         35 to 80
FFT outputs           +83.42         +70.42         35 to 80
Scan inputs           +48.24         +11.13         35 to 80
Scan outputs          +35.62         +53.20         35 to 80
===================== ============== ============== ===============

The plan holds within 0.2 ps wherever it gave a figure. The ADC inputs and
FFT outputs keep 1.4 and 3.4 ps more than its upper bound of 80 ps. The
register hold figure is sign-off's; the router reads 2.53 ps on a lane path
through full adders whose arcs have negative delays, which sign-off times
76 ps higher. Port skew is 25.3 ps at SS and 24.7 ps at FF against the bar of
33.3 ps.

Failing endpoints
-----------------

Endpoints below 0 ps at SS by unit and path type (1,487 endpoints in the
router's list, 1,425 in sign-off's count):

================================== ============ ===== ======== ======== =======
Unit                               Path type    Count < -10 ps Worst    Depth
================================== ============ ===== ======== ======== =======
Decision inputs (u_decision)       input        120   120      -33.16   2 to 3
Replay control                     register     106   89       -29.16   13 to 24
Estimator                          register     384   288      -28.07   13 to 25
Loop filter                        register     47    36       -27.97   12 to 24
Farrow lanes                       register     822   431      -26.45   10 to 21
Window                             register     3     2        -20.54   15 to 17
Buffer, memory gate enable         gate enable  2     1        -20.17   9 to 10
NCO                                register     2     0        -3.06    19
Output FIFO (fft1_ready)           input        1     0        -3.05    11
================================== ============ ===== ======== ======== =======

The worst register classes are the replay control's split of the total
(``total`` to ``split_sample``, -29.2 ps), the estimator's tone phase and
products (``tone_b`` to ``tone_phase_c``, -28.1 ps; ``right_d`` to
``upper_d``, -27.1 ps), the loop filter's scaling (``estimate`` to
``scaled``, -28.0 ps) and the lanes' Farrow terms (``product`` to ``term``,
154 endpoints, -26.5 ps). The memory gate enable of chain 0 macro 1 (from
``read_ptr[10]``) reads -20.2 ps, and the worst memory read into the read
gather +3.7 ps (chain 1 macro 6, ``rd_out[50]`` to ``rd_data[50]``).

The register misses are spread over every unit at depths of 10 to 25 cells,
with the worst of each unit within 3 ps of the others. Release 1.2 was
repaired only to its margin at 714 ps, so no class in one unit stands out.
They were left to synthesis and repair at 666 ps, not to the RTL, and the
first 666 ps layout met every register path at sign-off (``route-8.rst``).
The FFT ready input is mended in the RTL, because its path runs through the
FIFO's space flag, and the decision inputs are a matter of their hold need.

Decision inputs
---------------

Parts of the decision input paths on route-7, in ps (``make port-paths``).

========================================== ============ ============
Part                                       Setup, SS    Hold, FF
========================================== ============ ============
Reference register's clock arrival         275.3 late   159.3 early
Port delay                                 464.0        0.0
Path inside the block                      131.1 to     52.6 to
                                           136.6        54.7
Port register's clock arrival              225.1 early  182.2 to
                                                        184.4 late
Uncertainty                                21.0         8.0
Library setup or hold time                 19.3 to 19.7 5.9
Slack                                      -19.5 to     +15.7
                                           -33.2
========================================== ============ ============

The input delay counts from the reference register, with no common path
credit, so the 5% derates of both clock paths stand in full. At FF the port
register captures 22.9 ps after the reference launches (17 ps of that is
derate on about 170 ps of insertion), and with the uncertainty and the
library's hold time the path needs 36.8 ps. The input buffer gives 11 to
13 ps; the HB4xp67 that the tree stage's hold repair put behind it gives
40.5 ps at FF and 101 to 105 ps at SS, which is the block's worst setup path.
The repair aimed at a 10 ps margin on estimated wires and left 15.7 ps at
sign-off, which costs about 39 ps at SS, since every cell is about 2.5 times
slower there.

Clock tree
----------

``make skew-tree`` on route-7 (sign-off's parasitics) and on route-6 rebuilt
from commit ``2d293c1`` (its own extraction) found the register skew rise
(27.5 to 39.5 ps) in the memory clock feeds. The tap rule of release 1.2 hung
11 of the 16 feed buffers on ``clknet_leaf_0_core_clk``, a level-3 branch
with 6,073 of the 15,211 registers below it. Their load raised that
branch's slew from 38.8 to 70.8 ps and made it 14 ps later than its sibling,
and levels 4 to 7 carried the offset on to 35 ps. Without the feeds route-7's
tree spreads 16.9 ps at SS (route-6's 26.0 ps). Gated and free registers
differ by 2.3 ps in mean, and the balancing step added no buffer in either
layout. Port skew rose with it, because the ADC registers and the scan chain
ends (``g_chain[1].u_buffer.wr_ptr[9]`` and ``[11]`` on
``clkbuf_leaf_31_core_clk``) lie under the loaded branch: with the 11 feeds
taken off in the estimate it falls from 21.4 to 10.2 ps.

The tree stage's -96.9 ps before its own repair was the memory gate enables
and write data (80 endpoints, worst ``g_chain[0]`` macro 1's gate enable,
then ``wd_in`` of macro 7): placement times them on an ideal clock, and the
tap search then clocks the gates 20 to 50 ps ahead of their leaf registers.
The repair mended them in the stage (+12.9 ps).
