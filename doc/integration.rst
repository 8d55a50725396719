Integration notes
=================

``sct`` is placed as one hard block of 375.84 x 250.56 um. It is clocked by
``core_clk`` at 1.40 GHz or 1.50 GHz, the block's two speed grades, and by
``cfg_clk`` at 200 MHz. The two clocks are asynchronous to each other, and the
block has its own clock tree for each. Its signals route on M1 to M7, its
supply pins are M7 straps, and M8 and M9 over it are left to your power grid.
This page gives what you need to place the block, connect it and time it at
the top. The ports and registers themselves are specified in the Interface
specification.

The layout of release 1.6 is ``route-10``, made by the flow from the RTL in
the floorplan of ``route-9``, the layout of releases 1.4 and 1.5. The outline,
the pins, the macro placement and the power grid are unchanged. The cells,
their places and routes, the netlist and the GDS are new, so the base masks
of releases 1.4 and 1.5 do not serve release 1.6. One netlist and one GDS
serve both grades, as speed bins of one part, and so do the hand-off views,
except the function-mode constraints and the arcs tables, which exist once per
grade.

Each figure names the run that measured it, with the run names of the Runs
document, or the make target of the own check that measured it. Where a
figure depends on the grade, both values are given. Figures that name
``route-10`` or its whole sign-off runs, ``signoff-15`` (1.40 GHz,
``core_clk`` period 714 ps) and ``signoff-16`` (1.50 GHz, 666 ps), were
measured on the layout of release 1.6, and so were those of the own checks
(``make own-checks``, ``make scan-shift``, ``make spare-check``), which ran
on ``route-10`` beside those two runs.

Outline and pins
----------------

The die is 375.84 x 250.56 um with the core 2.16 um inside it on every side.
Chain 0's eight replay buffer macros form a row along the north edge and chain
1's along the south edge, both from the west edge to x = 311.36 um. The east
column beyond them holds the estimator, the decision registers and the
register port, which is why the north and south pins all stand east of x =
313.6 um.

.. code-block:: text

                     north, M5: dm0_*, dm1_*  (x 313.60 to 372.64)
              +--------------------------------------+-------------+
              | chain 0 macros                       | estimator,  |
              |                                      | decisions   |
   west, M4   +--------------------------------------+-------------+   east, M4
   adc0_*     | capture, windows, lanes, output FIFOs              |   fft0_*
   adc1_*     +--------------------------------------+-------------+   fft1_*
              | chain 1 macros                       | register    |
              |                                      | port        |
              +--------------------------------------+-------------+
                     south, M5: clocks, resets, scan, cfg_*  (x 313.64 to 372.25)

Every signal pin is a 0.024 x 0.24 um shape at the die edge, on the layer's
48 nm track grid. Positions are those of ``route-10`` (unchanged since
``route-4``), in um from the south-west corner.

====== ===== ============================================ ================= =======
Edge   Layer Ports, in order along the edge               Span              Pitch
====== ===== ============================================ ================= =======
West   M4    ``adc0_*`` from y = 125.28 northwards,       y 89.77 to 160.76 1.392
             ``adc1_*`` from there southwards, each in
             the order valid, start, ``i[0:11]``,
             ``q[0:11]``
East   M4    ``fft0_*`` northwards and ``fft1_*``         y 89.48 to 161.05 1.008
             southwards from y = 125.28, each in the
             order valid, ready, first, replay,
             ``i[0:15]``, ``q[0:15]``
North  M5    ``dm0_*`` then ``dm1_*`` from west to east,  x 313.60 to       0.480
             each in the order valid, last, replay,       372.64
             streams, tone, ``d_i``, ``d_q``, ``y_i``,
             ``y_q``, credit
South  M5    ``core_clk`` (x = 313.644), ``core_rst_n``,  x 313.64 to       0.528
             ``scan_en``, then ``scan_in[k]`` and         372.25
             ``scan_out[k]`` in pairs for k = 0 to 15,
             then ``cfg_clk`` (x = 332.124),
             ``cfg_rst_n``, ``cfg_req``, ``cfg_write``,
             ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
             ``cfg_rdata``
====== ===== ============================================ ================= =======

The block has 360 signal pins (52 west, 72 east, 124 north, 112 south). With
one resampler lane per chain (``LANES`` = 1), ``fftN_i`` and ``fftN_q`` are 16
bits wide.

Power
-----

The supply pins are the block's M7 straps. They run north to south over the
whole die height and alternate between VSS and VDD every 5.4 um.

===== ===== ========== =============== ========================= ======
Net   Layer Width (um) Pitch (um)      Centres (x, um)           Straps
===== ===== ========== =============== ========================= ======
VSS   M7    0.544      10.8            4.86, 15.66 ... 372.06    35
VDD   M7    0.544      10.8            10.26, 21.06 ... 366.66   34
===== ===== ========== =============== ========================= ======

Nothing of the block lies on M8 or M9. Run M8 straps east to west over the
block and connect each of them to every M7 pin strap of its net that it
crosses. The IR analysis assumes an M8 strap of each net every 21.6 um, VDD at
y = 10.8 um and VSS at y = 21.6 um, then every 21.6 um up the die. That gives
12 VDD and 11 VSS straps and the 408 VDD and 385 VSS feed points that
``signoff/sct.power.toml`` lists (written by ``scripts/power_sources.py`` from
the final DEF). Keep your straps at least that dense over the block, because a
sparser grid feeds fewer points and the block's drop rises.

The requirements allow a static drop of 2% of the supply per rail, divided
between the levels because their drops add. Power and drop were analysed on
``route-10`` at each grade, with every feed point at an ideal supply and the
power of the workload run at the typical corner (0.70 V).

============================ ===================== =====================
Figure                       1.40 GHz              1.50 GHz
                             (``signoff-15``)      (``signoff-16``)
============================ ===================== =====================
Block power, workload run    73.2 mW               75.4 mW
Power of the macros          43.2 mW               43.3 mW
Static drop on VDD           5.42 mV, 0.77%        5.81 mV, 0.83%
Static drop on VSS           5.66 mV, 0.81%        6.07 mV, 0.87%
Left to the top's grid, VDD  1.23%, 8.6 mV         1.17%, 8.2 mV
Left to the top's grid, VSS  1.19%, 8.3 mV         1.13%, 7.9 mV
============================ ===================== =====================

Your grid, package and supply must therefore stay within these shares from
the source to the feed points, at the block's current at the grade that you
ship. VSS sets the tighter bound, 1.19% at 1.40 GHz and 1.13% at 1.50 GHz. A
part that is binned at 1.50 GHz needs the 1.50 GHz shares.

The macros' 43.2 mW (43.3 mW at 1.50 GHz) holds the allowance of 2.5 mW per
macro that the IR analysis takes for each of them (40.0 mW). The rest is their
leakage, their gated clock edges and their pins' switching. Release 1.0, with
the macro clocks ungated, drew 132.3 mW, 102.8 mW of it in the macros. The
largest drop on both rails sits at one strong clock buffer, the leaf buffer
``clkbuf_leaf_1_core_clk`` at (172.1, 116.9) um (``signoff-15``,
``signoff-16``). The tree stage keeps strong clock cells apart on their
rails, because two of them on one 5.4 um rail segment add their currents.

The workload run is that of the locked testbench at each grade's clock. It
feeds the ADC 32 samples in 70 cycles, which is 640 Msps at 714 ps but
686 Msps at 666 ps. The 1.50 GHz power and drop are therefore slightly
pessimistic. For the same reason the ratio latency that the testbench measures
at 1.50 GHz is about 1.5 cycles shorter than with the ADC at its nominal
640 Msps, which is 0.427 samples per cycle at that grade.

Clocks
------

Both clock pins are on the south edge, and each tree starts right there. The
late arrival of the rising edge at the block's sinks, counted from the clock
pin, was measured on the final layout of ``route-10`` by ``make own-checks``
with ``flow/measure.tcl`` (in ps). The arrivals do not depend on the period,
so they hold at both grades. The same trees serve shift mode.

========== ====== ============= ========== ============= ==========
Clock      Corner Earliest sink Earliest   Mean of all   Latest
                                register   sinks         register
========== ====== ============= ========== ============= ==========
core_clk   SS     237.7 (macro) 276.7      288.5         314.9
core_clk   FF     169.1 (macro) 184.5      196.3         218.4
cfg_clk    SS     62.5          62.5       63.1          63.6
cfg_clk    FF     37.8          37.8       38.6          39.4
========== ====== ============= ========== ============= ==========

``core_clk`` reaches 15,190 registers and 16 macros, ``cfg_clk`` 83 registers.
The register skew of ``core_clk`` is 38.2 ps at SS and 33.9 ps at FF
(``make own-checks``). The 196 spare flip-flops are not clocked.

Each macro is clocked through a clock gate of its own (ICGx8DC) at the mouth
of its pin channel, so the macro sees an edge only in a cycle in which it is
read or written, while the core domain is in reset, and while ``scan_en`` is
high. The figures above are taken at the macro clock pins, behind the gates.

The port budgets count from the register nearest the mean clock arrival, which
sign-off picks at each corner. The sign-off command takes each register's
arrival midway between early and late, which is why its mean lies below the
late arrivals above. Means and reference registers are those of ``signoff-15``
and ``signoff-16``, which agree at every corner.

========== ====== ============ ===========================================
Clock      Corner Mean arrival Reference register
========== ====== ============ ===========================================
core_clk   SS     269.3 ps     ``u_estimator.lower_d[38]``
core_clk   TT     213.3 ps     ``u_estimator.remainder[7]``
core_clk   FF     185.1 ps     ``g_stream[1].u_decision.g_entry[3].stored[29]``
cfg_clk    SS     58.0 ps      ``u_cfg_port.cfg_rdata[30]``
cfg_clk    TT     43.3 ps      ``u_cfg_port.cfg_rdata[24]``
cfg_clk    FF     35.8 ps      ``u_cfg_port.cfg_rdata[14]``
========== ====== ============ ===========================================

Balance your tree so that the registers that exchange data with the block see
the edge when the block's registers do on average. In other words, give the
block's clock pin an insertion delay of 269 ps at SS and 185 ps at FF for
``core_clk``, and 58 ps and 36 ps for ``cfg_clk``, at either grade. That is
9.4 ps (SS) and 9.1 ps (FF) more than in releases 1.4 and 1.5 for
``core_clk``, and 2.7 ps and 2.1 ps more for ``cfg_clk``, so rebalance a top
that was built for those releases. An error in this balance moves straight
into one side of every port budget. On ``route-10`` the 292 port registers of
``core_clk`` lie within 30.1 ps of the mean at SS and 19.3 ps at FF (the
latest is the ADC capture register ``g_chain[1].u_capture.port_sample[9]``),
and the 75 of ``cfg_clk`` within 0.7 ps (``signoff-15``, ``signoff-16``).
Sign-off allows 5% of the period, which is 35.7 ps at 1.40 GHz and 33.3 ps at
1.50 GHz, so that spread is inside the block's share, with 3.2 ps to spare at
1.50 GHz.

Do not balance against the earliest sink. The earliest ``core_clk`` sinks are
the replay buffer macros, which the tree clocks early on purpose, because the
macro read is the longest path into the read gather. They lead the earliest
register by 39.0 ps at SS and 15.4 ps at FF, and the latest macro is still
ahead of the latest register, by 12.3 ps at the closest
(``make own-checks``). No macro pin is on a port path.

Port budgets
------------

Every function input ends at a register near its pin, and every output comes
straight from a flip-flop. The share of the period outside the block is set in
``constraints/sct_func.sdc`` as the input or output delay against the register
nearest the mean clock arrival, with a minimum of 0 in every case. Inside is
what is left of the period after that share and the 21 ps setup uncertainty,
for the path between the pin and its first or last register. Both are given in
ps at each grade's period.

+--------------------+-----+----------+----------+----------+----------+----------+
| Ports              | Dir | Outside  | Outside  | Inside   | Outside  | Inside   |
|                    |     | share    | (714 ps) | (714 ps) | (666 ps) | (666 ps) |
+====================+=====+==========+==========+==========+==========+==========+
| ``adcN_*``         | in  | 45%      | 321.3    | 371.7    | 299.7    | 345.3    |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``fftN_ready``     | in  | 40%      | 285.6    | 407.4    | 266.4    | 378.6    |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``fftN_*``         | out | 40%      | 285.6    | 407.4    | 266.4    | 378.6    |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``dmN_*``          | in  | 464 ps   | 464.1    | 228.9    | 464.0    | 181.0    |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``dmN_credit``     | out | 464 ps   | 464.1    | 228.9    | 464.0    | 181.0    |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``cfg_*``          | in  | 50%      | 2,500    | 2,479    | 2,500    | 2,479    |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``cfg_ack``,       | out | 50%      | 2,500    | 2,479    | 2,500    | 2,479    |
| ``cfg_rdata``      |     |          |          |          |          |          |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``scan_in``        | in  | 50%      | 357.0    | 336.0    | 333.0    | 312.0    |
+--------------------+-----+----------+----------+----------+----------+----------+
| ``scan_out``       | out | 50%      | 357.0    | 336.0    | 333.0    | 312.0    |
+--------------------+-----+----------+----------+----------+----------+----------+

The ADC, FFT and scan shares scale with the period, because the logic on the
other side runs on the same clock. The demapper's share does not, because it
is top-level wire across the baseband, which a faster clock does not shorten.
It is 464 ps each way at both grades (65% of 714 ps, 69.7% of 666 ps), so the
decision ports keep 47.9 ps less inside the block at 1.50 GHz.

The slacks below are the worst of each group, setup at SS at each grade and
hold at FF. Hold does not depend on the period and is the same at both grades.

+--------------------+-----+----------------+----------------+------------+
| Ports              | Dir | Setup SS (ps)  | Setup SS (ps)  | Hold FF    |
|                    |     | 1.40 GHz       | 1.50 GHz       | (ps)       |
|                    |     | ``signoff-15`` | ``signoff-16`` |            |
+====================+=====+================+================+============+
| ``adcN_*``         | in  | +69.7          | +43.3          | +24.4      |
+--------------------+-----+----------------+----------------+------------+
| ``fftN_ready``     | in  | +39.5          | +10.7          | +32.1      |
+--------------------+-----+----------------+----------------+------------+
| ``fftN_*``         | out | +126.6         | +97.8          | +64.0      |
+--------------------+-----+----------------+----------------+------------+
| ``dmN_*``          | in  | +52.1          | +4.2           | +3.0       |
+--------------------+-----+----------------+----------------+------------+
| ``dmN_credit``     | out | +112.4         | +64.5          | +42.7      |
+--------------------+-----+----------------+----------------+------------+
| ``cfg_*``          | in  | +2,352.5       | +2,352.5       | +9.8       |
+--------------------+-----+----------------+----------------+------------+
| ``cfg_ack``,       | out | +2,277.5       | +2,277.5       | +59.7      |
| ``cfg_rdata``      |     |                |                |            |
+--------------------+-----+----------------+----------------+------------+
| ``scan_in``        | in  | +66.7          | +42.7          | +23.8      |
+--------------------+-----+----------------+----------------+------------+
| ``scan_out``       | out | +44.1          | +20.1          | +41.0      |
+--------------------+-----+----------------+----------------+------------+

The scan rows are those of function mode and give the ``core_clk`` chains 0 to
14. Chain 15 has 50% of ``cfg_clk`` outside, as the register port has. The
first stage of the ADC and decision inputs is the port register itself
(``u_capture.port_*``, ``u_decision.port_*``), under the pins. ``fftN_ready``
acts in its own cycle on the output FIFO's pop, pointers and count and on its
output flip-flops, but it no longer reaches the FIFO's space flag. The outputs
come straight from the output FIFO's flip-flops, the credit flip-flop and the
register port's acknowledge and read data flip-flops.

Because every minimum delay is 0, an input must not change before the block's
mean clock arrival, and the hold margin at the input pins is 3.0 to 32.1 ps at
FF. Fix hold on your side of these ports. The decision inputs have the least
hold margin (3.0 ps at FF) and at 1.50 GHz the least setup margin, 4.2 ps at
SS (52.1 ps at 1.40 GHz), so keep to their 464 ps. At 1.40 GHz
``fftN_ready`` has the least setup margin, 39.5 ps on its path to the output
FIFO's count (10.7 ps at 1.50 GHz), because the decision inputs gain the
whole 48 ps of the longer period and ``fftN_ready`` only 60% of it. The scan
outputs come next, with 44.1 ps of setup at 1.40 GHz and 20.1 ps at
1.50 GHz. Sign-off drives every input with ``BUFx4_ASAP7_75t_R`` and loads
every output with 4 fF, so a weaker driver or a heavier load needs its own
timing.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain (Interface specification, section Clocks
and resets). Hold it low for at least its minimum length with its clock
running.

============== ============ ============== ==========================================
Reset          Clock        Minimum low    Clears
============== ============ ============== ==========================================
``core_rst_n`` ``core_clk`` 16 cycles      the datapath, loop, replay state, decision
                                           FIFOs and every register
``cfg_rst_n``  ``cfg_clk``  4 cycles       the register port front end alone
============== ============ ============== ==========================================

The two resets may be asserted together or alone and released in either order.
An access made while the core is in reset waits until the core has left reset
and performed it. ``cfg_ack`` is low from the 5th ``cfg_clk`` cycle of a core
reset on (the cycle in which the reset is asserted is the first), until the
core has left reset and performed an access. In the first four cycles it may
still show an acknowledge of an access that the core performed before the
reset, and the reset clears that access's effect. A register port reset alone
clears only the port front end. ``cfg_ack`` is low from the 4th ``cfg_clk``
cycle of the reset on. An access in flight may still take effect in the core,
but no acknowledge is given, so the host must start it again after the reset.
After a core reset, deliver at least 20 ADC samples before the first packet
start.

Register port
-------------

The register port is a four-phase handshake in ``cfg_clk`` (Interface
specification, section Function ports, register port):

1. Raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
   stable, and hold all four until ``cfg_ack`` rises.
2. Take ``cfg_rdata`` while ``cfg_ack`` is high. A write has taken effect in
   the core by then.
3. Lower ``cfg_req`` and wait for ``cfg_ack`` to fall before the next request.

Outside a reset, an access takes at most 6 ``cfg_clk`` cycles, from the edge
that first samples ``cfg_req`` high to the edge that samples ``cfg_ack`` high.
The first access after a reset can take longer, because the port waits for its
own reset to end and for the core's ready flag to cross into ``cfg_clk``. Count
the ``cfg_clk`` rising edges from the release of ``cfg_rst_n`` or
``core_rst_n`` (the later one, where both were low): a request first sampled at
the 1st, 2nd or 3rd edge is acknowledged by the 10th edge, that is, the 10th
edge or an earlier one samples ``cfg_ack`` high. A request first sampled at a
later edge takes at most 6 cycles.

Streams and decisions
---------------------

Both ADC chains must assert valid in the same cycles and start on the same
sample. At the nominal ADC rate or below, the FFT may hold ``fftN_ready`` low
for 40,000 cycles without losing live samples, but during a replay a stall of
more than about 60 cycles can end the replay early (Interface specification,
sections Function ports and Buffer capacity and overrun).

The demapper returns, for each decision, the equalized tone at the block's
scale. A decision level of 1 is 256 LSB of ``dmN_y_i`` and ``dmN_y_q``, so an
error-free tone with decision d = d_i + j d_q arrives as y = 256 d, where each
level is 2c - 63 for the 6-bit code c. The largest level (63) gives 16,128.
The estimator's slope constant is derived from this scale, so it must hold for
every modulation. With another scale, every timing error and every loop and
replay figure scales with it (Specification, section Estimator).

Each decision also carries the symbol's stream mask and replay tag (Interface
specification, section Function ports, demapper decisions):

* ``dmN_streams`` names the streams that carry decisions for the symbol. It
  must be the same on every decision of the symbol and on both streams. The
  block closes the symbol when every named stream has delivered its
  ``dmN_last``. A stream that is not named sends nothing for that symbol, and
  no decision of a later symbol until that symbol has closed. Each port's own
  bit (``dm0_streams[0]``, ``dm1_streams[1]``) is not read.
* ``dmN_replay`` is copied from ``fftN_replay`` of the symbol. Decisions of
  a replayed symbol are taken and credited, but never enter the estimator and
  never close a symbol.

Flow control uses one credit per decision. Each stream has a FIFO of 8
decisions, and the demapper keeps a credit counter for each stream, sends only
while it holds a credit and spends one per decision. The block pulses
``dmN_credit`` once for every decision that it takes out of the FIFO.

=================== ===========================================================
Event               Credit link
=================== ===========================================================
``core_rst_n`` low  No credit is returned and decisions are ignored. The
                    demapper's counters must be cleared by the same reset.
``core_rst_n`` high The demapper's counters must leave reset no later than the
                    block. The block returns 8 credits on each stream in 8
                    consecutive cycles, the first sampled high at the 8th
                    rising edge of ``core_clk`` after the first edge at which
                    the reset is sampled high.
``cfg_rst_n``       No effect on the credit link.
Full FIFO           A decision is dropped and counted in ``EVENT_COUNT``.
=================== ===========================================================

Scan
----

``scan_en`` high shifts every chain and opens every clock gate, the gates of
the replay buffer macros included. In function mode it must be low. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by
location in the placement of ``route-10``. Chains 0 to 14 take the ``core_clk``
flip-flops in vertical stripes from west to east, and chain 15 takes the
``cfg_clk`` ones.

======== ============ ======================== ==================================
Chains   Clock        Flip-flops               Shift
======== ============ ======================== ==================================
0 to 4   ``core_clk`` 1,012 each               does not invert (QN, even length)
5 to 14  ``core_clk`` 1,011 each               inverts the pattern (QN, odd length)
15       ``cfg_clk``  80                       does not invert
======== ============ ======================== ==================================

In shift the macros see every edge, and their enable, write and address
inputs come from the function logic as in function mode, so the contents of
the replay buffer are undefined after a scan load.

The chains hold 15,250 of the 15,273 flip-flops (``route-10``). The other 23
are the asynchronous flip-flops of the reset synchronizers, which are in no
chain. The 196 spare flip-flops are on no chain either, since release 1.6
uses none of them. Shift runs at 100 MHz, a 10 ns period on both clocks
(``constraints/sct_shift.sdc``), at either grade, with ``scan_en`` held high
and the same port shares as function mode, so ``scan_in`` and ``scan_out``
have 5 ns outside. Shift mode met setup with 3.30 ns of slack at SS and hold
with 3.0 ps at FF (``signoff-15``, ``signoff-16``). Sign-off holds
``scan_en`` constant in each mode, so its own switching between shift and
capture is not timed.

The scan shift check (``make scan-shift``) simulates the final netlist with
``scan_en`` high. It shifts a pattern into the 16 chains, reads the state of
each of the 15,250 flip-flops and shifts the pattern out again. On
``route-10`` every chain held and returned the pattern, with the inversion
that the table gives.

Spare cells
-----------

The base layers hold 98 spare modules for a later functional change made in
the metal layers alone. Each module has 21 spares and one tie cell, every
cell of the RVT flavour.

=================== ===================================== ========== ========
Kind                Cell                                  One module In total
=================== ===================================== ========== ========
Inverter            ``INVx1``, ``INVx4``                  2 + 2      392
Buffer              ``BUFx2``, ``BUFx6f``                 2 + 2      392
NAND, NOR           ``NAND2x1``, ``NOR2x1``               2 + 2      392
AND-OR, OR-AND      ``AO21x1``, ``OA21x2``                2 + 2      392
XOR                 ``XOR2x1``                            2          196
Hold delay          ``HB1xp67``                           1          98
Scan flip-flop      ``SDFHx1`` (the chains' flip-flop)    2          196
Tie                 ``TIELOx1``                           1          98
=================== ===================================== ========== ========

The modules stand on a staggered grid, four lines 19.6 um apart over the band
between the macro rows and sixteen lines 15.4 um apart over the east column,
so that every point of the standard-cell rows lies within 20 um of a complete
module (17.58 um at the farthest on ``route-10``, by ``make spare-check``) and
the east column, with the register port, register file, synchronizers,
decision FIFOs, replay control and loop filter, has twice the band's density.
The instances are named ``spare_<module>_<role>`` (``spare_053_nand_0``), and
a query for ``spare_*`` finds them all. Every input of a spare, the
flip-flops' clock, data and scan inputs included, is tied low through its own
module's tie cell on the net ``spare_<module>_tie_net``, and every output is
open. The spare flip-flops are on no scan chain and on no clock net, so the
scan chains and the clock tree are those of the function logic alone.

A metal-only change (``make metal-eco``) takes a netlist patch on the
released build: it names the spares it uses, the pins it connects and
disconnects and its new nets. The stage moves each used input off its tie,
routes only the changed nets on M2 to M7 with every other wire held, and
fails on any change to a cell, its place, fill, taps, the power grid or any
other net. It compares the new GDS with the released one on every layer but
M1 to M7 and V1 to V6. A spare flip-flop that the change clocks adds a sink
to a leaf of the clock tree, which that change must list as an exception to
the frozen tree. It must also connect the flip-flop's scan enable to
``scan_en`` and splice it into a chain of its clock, because the scan shift
check holds a used spare flip-flop to the chains like every other flip-flop.
A spare used by a change is no longer counted as free by the spare check,
which must then set that change's spares aside. Release 1.6 uses none of the
2,058 spares.

Read-to-clear counters
----------------------

The block's counters can be cleared on read. Release 1.6 has this function in
its RTL and layout, and release 1.5 made the same function on the spare cells
of ``route-9``, in the metal layers alone (``eco-1``). Software sees the
following (Interface specification, Registers and Conflicts):

* ``CONTROL`` bit 4 (reset 0) selects read-to-clear. With it set, a read of
  ``UPDATE_COUNT``, ``REPLAY_COUNT`` or ``EVENT_COUNT`` returns the register's
  two counters and clears them. The reads of a counter then add up to its
  events unless it saturates between two reads, so software that keeps totals
  adds up the reads. A counter read that a port reset cuts after it has
  reached the core clears the counters but returns nothing, so its events are
  lost. With bit 4 at 0 the counters behave as in release 1.4.
* A counter that is cleared, by a read or by ``CLEAR``, starts again from the
  events of the clearing cycle, which the next read returns. Release 1.4 loses
  the events of a ``CLEAR``'s cycle.
* ``ID`` bits 15:8 read the layout revision, 0x02 in release 1.6 (0x01 in
  release 1.5 and 0x00 up to release 1.4), so ``ID`` reads 0x5C70_0201. Read
  it to tell the layouts apart before you set bit 4, which releases up to 1.4
  do not have.

The flip-flop that holds bit 4 is an ordinary flip-flop of the design, on a
scan chain like every other.

``make signoff`` rebuilds ``route-10`` up to its GDS and signs off both grades
side by side, with the project's own checks on the same layout. ECO 1's
patches, make rules and sign-off configurations (``eco/``,
``signoff/sct_eco1.toml``, ``signoff/sct_eco1_1500.toml`` and
``signoff/sct.layout_eco1.toml``) stay in the tree outside the build and CI.
They run at commit 89f0bbd, which rebuilds release 1.5.

Timing the block at the top
---------------------------

Your timing of the block matches sign-off's when you time it with propagated
clocks, parasitics from the final routes and the block's own constraints:

* Clocks of 714 ps at 1.40 GHz or 666 ps at 1.50 GHz (``core_clk``) and 5 ns
  (``cfg_clk``) in function mode, and 10 ns for both in shift mode, with 21 ps
  setup and 8 ps hold uncertainty at either grade.
* ``scan_en`` at 0 by case analysis in function mode, at 1 in shift mode.
* Derates of 5% early and late on cells and nets, and 10% on the replay buffer
  macros, whose timing view is typical only.
* Between ``cfg_clk`` and ``core_clk`` in both directions, a maximum delay of
  one ``core_clk`` period (714 or 666 ps, or 10 ns in shift mode) with
  ``-ignore_clock_latency``, and no hold check. These paths are the register
  port's request and acknowledge synchronizers, the address, write data and
  read data that they qualify, and the core reset status. Do not declare the
  clocks asynchronous with clock groups or a full false path, because that
  removes the bound.
* From ``core_rst_n`` a maximum delay of one ``core_clk`` period, and from
  ``cfg_rst_n`` one ``cfg_clk`` period (5 ns), with ``-ignore_clock_latency``
  and no hold check. Each pin reaches only its own synchronizer. The
  ``core_rst_n`` path inside the block takes about 355 ps at SS, with 353.3 ps
  of slack at 1.40 GHz and 305.3 ps at 1.50 GHz (``signoff-15``,
  ``signoff-16``).
* The port budgets of the section above, against the register nearest the
  mean clock arrival.

``constraints/sct_func.sdc`` and ``constraints/sct_shift.sdc`` hold these lines
and find the reference registers with the sign-off command's procedures.
``sct_func.sdc`` takes the ``core_clk`` period in ps from ``CORE_PERIOD_PS``
(714 or 666), as a Tcl variable or from the environment, and stops with an
error when it is not set. If your top has other paths between the same two
clocks, limit the crossing and reset exceptions to the block's instance.

The hand-off constraints beside the views are ``sct_func_1400.sdc`` and
``sct_func_1500.sdc`` for function mode, one per grade, and ``sct_shift.sdc``
for shift mode. Each function-mode file names its grade and period in its
header, and every port delay in it holds that period's budgets, so read the
file of the grade that you time. The files hold the block's clocks, case
analysis, drivers, loads, derates and exceptions, with every port delay
written as a number. They need none of the sign-off command's procedures. Set
``sct_corner`` to SS or FF before you read one. Sign-off counts each port
budget from the register of the port's clock that is nearest the mean clock
arrival, and takes that register's late arrival for maximum delays and its
early arrival for minimum delays. The hand-off files do the same with numbers,
and each file's header names the register and its arrivals. ``make views``
writes the worst port of each interface, as the views time it, beside
sign-off's to ``arcs_1400.txt`` and ``arcs_1500.txt``, and ``make check_views``
holds each of them within 15 ps of sign-off. Other ports are not compared.
On ``route-10`` the largest difference is 5.6 ps (``adc0_valid`` hold at
SS) at both grades, against the timing of ``signoff-15`` and ``signoff-16``,
and the slow view gives ``core_clk`` a minimum period of 658.9 ps (``release-7``).

Hand-off views
--------------

``make views`` collects the hand-off views of the final layout in
``build/sct/views``. ``MANIFEST`` there lists each view with its run, source
and SHA-256 checksum, and ``make check_views`` reads the views back against the
RTL ports and the final DEF. Before you use a set of views, check that the
netlist's checksum in its ``MANIFEST`` is that of the layout you integrate.
Release 1.6 is ``route-10`` (``494ef1d7444b...``), release 1.5 is ECO 1 on
``route-9`` (``74cadf78b684...``), release 1.4 is ``route-9``
(``983e8ee503a8...``), release 1.3 is ``route-8`` (``ef19626160e0...``),
release 1.2 is ``route-7`` (``a376a69ad49a...``), release 1.1 is ``route-6``
(``835b16a3c0da...``) and release 1.0 is ``route-5`` (``1fff5c5386c9...``).
``make views`` compares each grade against its own sign-off timing folder,
which ``SIGNOFF_TIMING`` names for 1.40 GHz and ``SIGNOFF_TIMING_1500`` for
1.50 GHz.

=================== ====================== ===========================================
View                File                   Carries
=================== ====================== ===========================================
Layout              ``sct.gds``            the final layout merged with the standard
                                           cells' layouts. The SRAM macros stay black
                                           boxes, so their layouts are merged at the
                                           top.
Abstract            ``sct.lef``            the outline, the signal and supply pins,
                                           and obstructions over the layers that the
                                           block uses, cut open at the pins and M7
                                           straps
Timing, slow        ``sct_slow.lib``       a timing model at SS in function mode, from
                                           the final database and parasitics
Timing, fast        ``sct_fast.lib``       the same at FF
Netlist             ``sct.v``              the final netlist
Parasitics          ``sct.spef``           the extraction of the final routes
Constraints         ``sct_func_1400.sdc``, the hand-off constraints of function mode
                    ``sct_func_1500.sdc``  at each grade, at SS and FF
Constraints, shift  ``sct_shift.sdc``      the hand-off constraints of scan shift
                                           mode, at SS and FF
Arcs                ``arcs_1400.txt``,     each interface's worst slack by the views
                    ``arcs_1500.txt``      beside sign-off's, at each grade
=================== ====================== ===========================================

One set of timing views serves both grades. ``make views`` writes them at each
grade's period and stops unless the two agree word for word and within 1 fs
in every number (the fast view's minimum period of ``route-8`` differed by
0.06 fs between the two sessions). The timing
views are written from the function-mode constraints without their input
drivers (``constraints/sct_views.sdc``), so your own drivers apply. Their arcs
include the block's clock tree, so time them with propagated clocks. The
crossings between the two clocks lie wholly inside the block, so only the
netlist with its parasitics shows them to your timer. The views hold none of
the block's exceptions, so apply the crossing and reset bounds above at your
top, with the ``core_clk`` period of your grade. A reset port's setup arc
counts from the clock pin, so the views read it better than sign-off by the
latency that the grade's arcs file gives.
