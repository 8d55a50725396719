Integration notes
=================

``sct`` is placed as one hard block of 375.84 x 250.56 um. It is clocked by
``core_clk`` at 1.40 GHz and ``cfg_clk`` at 200 MHz, which are asynchronous to
each other, and has its own clock tree for each. Its signals route on M1 to M7,
its supply pins are M7 straps, and M8 and M9 over it are left to your power
grid. This page gives what you need to place the block, connect it and time it
at the top. The ports and registers themselves are specified in the Interface
specification.

Each figure names the run that measured it, with the run names of the Runs
document. The delivered layout is ``route-7``, in which every replay buffer
macro is clocked through a clock gate of its own. Its figures come from
``signoff-8``, the whole sign-off run on ``route-7``, which ended in SIGNOFF
PASS, and from the flow's own measurements of ``route-7``.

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
48 nm track grid. Positions are from the final DEF of ``route-7`` (the same
as in ``route-4``), in um from the south-west corner.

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
between the levels because their drops add. Power and drop were analysed in
``signoff-8`` on ``route-7``, with every feed point at an ideal supply and the
power of the workload run at the typical corner (0.70 V).

============================== =========================== =============
Figure                         Value                       Run
============================== =========================== =============
Block power, workload run      71.5 mW, 43.3 mW of it in   ``signoff-8``
                               the macros
Static drop on VDD             4.45 mV, 0.64%              ``signoff-8``
Static drop on VSS             4.36 mV, 0.62%              ``signoff-8``
Left to the top's grid         1.36% per rail, about       ``signoff-8``
                               9.5 mV at 0.70 V
============================== =========================== =============

Your grid, package and supply must therefore stay within 1.36% per rail from
the source to the feed points, at the block's current.

The macros' 43.3 mW holds the allowance of 2.5 mW per macro that the IR
analysis takes for each of them (40.0 mW). The rest is their leakage, their
gated clock edges and their pins' switching. Release 1.0, with the macro
clocks ungated, drew 132.3 mW, 102.8 mW of it in the macros. A macro whose
gate stayed open would add 3.77 mW (``macro-clock-1``). The drops are lower
than in release 1.1 (5.5 mV) and slightly higher than in release 1.0
(4.0 mV), and the largest sit at leaf buffers of the ``core_clk`` tree.

Clocks
------

Both clock pins are on the south edge, and each tree starts right there. The
late arrival of the rising edge at the block's sinks, counted from the clock
pin, was measured on the final layout of ``route-7`` by ``flow/measure.tcl``
(in ps). The same trees serve shift mode.

========== ====== ============= ========== ============= ==========
Clock      Corner Earliest sink Earliest   Mean of all   Latest
                                register   sinks         register
========== ====== ============= ========== ============= ==========
core_clk   SS     232.6 (macro) 255.7      273.5         296.1
core_clk   FF     157.5 (macro) 167.2      182.1         204.7
cfg_clk    SS     63.8          63.8       64.5          64.9
cfg_clk    FF     38.2          38.2       39.0          39.4
========== ====== ============= ========== ============= ==========

``core_clk`` reaches 15,211 registers and 16 macros, ``cfg_clk`` 83 registers.
The register skew of ``core_clk`` is 40.5 ps at SS and 37.4 ps at FF
(``route-7``).

Each macro is clocked through a clock gate of its own (ICGx8DC) at the mouth
of its pin channel, so the macro sees an edge only in a cycle in which it is
read or written, while the core domain is in reset, and while ``scan_en`` is
high. The figures above are taken at the macro clock pins, behind the gates.

The port budgets count from the register nearest the mean clock arrival, which
sign-off picks at each corner. The sign-off command takes each register's
arrival midway between early and late, which is why its mean lies below the
late arrivals above. Means and reference registers are those of ``signoff-8``.

========== ====== ============ ===========================================
Clock      Corner Mean arrival Reference register
========== ====== ============ ===========================================
core_clk   SS     255.8 ps     ``u_estimator.snap_s2[8]``
core_clk   TT     200.2 ps     ``g_chain[0].g_lane[0].u_lane.g_component[1].product[3][2][18]``
core_clk   FF     171.6 ps     ``g_stream[1].u_decision.g_entry[5].stored[50]``
cfg_clk    SS     60.7 ps      ``u_cfg_port.wdata_held[19]``
cfg_clk    TT     44.9 ps      ``u_cfg_port.wdata_held[0]``
cfg_clk    FF     36.7 ps      ``u_cfg_port.wdata_held[13]``
========== ====== ============ ===========================================

Balance your tree so that the registers that exchange data with the block see
the edge when the block's registers do on average. In other words, give the
block's clock pin an insertion delay of 256 ps at SS and 172 ps at FF for
``core_clk``, and 61 ps and 37 ps for ``cfg_clk``, 9 and 11 ps less for
``core_clk`` than in release 1.1. An error in this balance moves straight into one side of
every port budget. On ``route-7`` the 294 port registers of ``core_clk`` lie
within 25.3 ps of the mean at SS and 24.7 ps at FF, and the 75 of ``cfg_clk``
within 0.7 ps (``signoff-8``). That spread is already inside the block's
share.

Do not balance against the earliest sink. The earliest ``core_clk`` sinks are
the replay buffer macros, which the tree clocks early on purpose, because the
macro read is the longest path into the read gather. They lead the earliest
register by 23.0 ps at SS and 9.8 ps at FF, and the latest macro is still
26.4 ps (SS) and 18.5 ps (FF) ahead of the latest register (``route-7``). No
macro pin is on a port path.

Port budgets
------------

Every function input ends at a register near its pin, and every output comes
straight from a flip-flop. The share of the period outside the block is set in
``constraints/sct_func.sdc`` as the input or output delay against the register
nearest the mean clock arrival, with a minimum of 0 in every case. Inside is
what is left of the period after that share and the 21 ps setup uncertainty,
for the path between the pin and its first or last register. The slacks are the
worst of each group at ``signoff-8`` (setup at SS, hold at FF).

================== ======= ======== ======== ======== ========= ====================
Ports              Dir     Outside  Outside  Inside   Setup SS  Hold FF
                           share    (ps)     (ps)     (ps)      (ps)
================== ======= ======== ======== ======== ========= ====================
``adcN_*``         in      45%      321.3    371.7    +107.7    +19.2
``fftN_ready``     in      40%      285.6    407.4    +26.2     +23.0
``fftN_*``         out     40%      285.6    407.4    +112.2    +71.9
``dmN_*``          in      65%      464.1    228.9    +14.7     +14.1
``dmN_credit``     out     65%      464.1    228.9    +91.4     +42.4
``cfg_*``          in      50%      2,500    2,479    +2,349.9  +12.1
``cfg_ack``,       out     50%      2,500    2,479    +2,265.7  +61.2
``cfg_rdata``
``scan_in``        in      50%      357.0    336.0    +72.2     +11.2
``scan_out``       out     50%      357.0    336.0    +59.7     +54.6
================== ======= ======== ======== ======== ========= ====================

The scan rows are those of function mode and give the ``core_clk`` chains 0 to
14. Chain 15 has 50% of ``cfg_clk`` outside, as the register port has. The
first stage of the ADC and decision inputs is the port register itself
(``u_capture.port_*``, ``u_decision.port_*``), under the pins. ``fftN_ready``
goes through the output FIFO's count into its space flag. The outputs come
straight from the output FIFO's flip-flops, the credit flip-flop and the
register port's acknowledge and read data flip-flops.

Because every minimum delay is 0, an input must not change before the block's
mean clock arrival, and the hold margin at the input pins is 11 to 23 ps at
FF. Fix hold on your side of these ports. The decision inputs have only
14.7 ps of setup slack at SS, so keep to their share. Sign-off drives every input with
``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF, so a weaker driver or a
heavier load needs its own timing.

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
While the core is in reset, ``cfg_ack`` stays low and a pending access waits
until the core has left reset. A register port reset alone clears only the
port front end. ``cfg_ack`` is low from the 4th ``cfg_clk`` cycle of the
reset on. An access in flight may still take effect in the core, but no
acknowledge is given, so the host must start it again after the reset. After
a core reset, deliver at least 20 ADC samples before the first packet start.

Register port
-------------

The register port is a four-phase handshake in ``cfg_clk`` (Interface
specification, section Function ports, register port):

1. Raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
   stable, and hold all four until ``cfg_ack`` rises.
2. Take ``cfg_rdata`` while ``cfg_ack`` is high. A write has taken effect in
   the core by then.
3. Lower ``cfg_req`` and wait for ``cfg_ack`` to fall before the next request.

An access takes about 5 ``cfg_clk`` cycles plus 6 ``core_clk`` cycles.

Streams and decisions
---------------------

Both ADC chains must assert valid in the same cycles and start on the same
sample. The FFT may hold ``fftN_ready`` low for 40,000 cycles without losing
live samples, but during a replay a stall of more than about 60 cycles can end
the replay early (Interface specification, sections Function ports and Buffer
capacity and overrun).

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
  ``dmN_last``. A stream that is not named sends nothing for that symbol. Each
  port's own bit (``dm0_streams[0]``, ``dm1_streams[1]``) is not read.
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
runs from ``scan_in[k]`` to ``scan_out[k]``. The chains were stitched by
location in the placement of ``route-7``, and the scan shift check passed on
its final netlist.

======== ============ ======================== ==================================
Chains   Clock        Flip-flops               Shift
======== ============ ======================== ==================================
0 to 10  ``core_clk`` 1,013 each               inverts the pattern (QN, odd length)
11 to 14 ``core_clk`` 1,012 each               does not invert (QN, even length)
15       ``cfg_clk``  80                       does not invert
======== ============ ======================== ==================================

In shift the macros see every edge, and their enable, write and address
inputs come from the function logic as in function mode, so the contents of
the replay buffer are undefined after a scan load.

The chains hold 15,271 flip-flops in all. The 23 asynchronous flip-flops of
the reset synchronizers are in no chain (``scan-shift-1``). Shift runs at 100
MHz, a 10 ns period on both clocks (``constraints/sct_shift.sdc``), with
``scan_en`` held high and the same port shares as function mode, so
``scan_in`` and ``scan_out`` have 5 ns outside. Shift mode met setup with 3.26
ns of slack at SS and hold with 9.5 ps at FF (``signoff-8``). Sign-off holds
``scan_en`` constant in each mode, so its own switching between shift and
capture is not timed.

Timing the block at the top
---------------------------

Your timing of the block matches sign-off's when you time it with propagated
clocks, parasitics from the final routes and the block's own constraints:

* Clocks of 714 ps (``core_clk``) and 5 ns (``cfg_clk``) in function mode and
  10 ns for both in shift mode, with 21 ps setup and 8 ps hold uncertainty.
* ``scan_en`` at 0 by case analysis in function mode, at 1 in shift mode.
* Derates of 5% early and late on cells and nets, and 10% on the replay buffer
  macros, whose timing view is typical only.
* Between ``cfg_clk`` and ``core_clk`` in both directions, a maximum delay of
  one ``core_clk`` period (714 ps, or 10 ns in shift mode) with
  ``-ignore_clock_latency``, and no hold check. These paths are the register
  port's request and acknowledge synchronizers, the address, write data and
  read data that they qualify, and the core reset status. Do not declare the
  clocks asynchronous with clock groups or a full false path, because that
  removes the bound.
* From ``core_rst_n`` a maximum delay of one ``core_clk`` period, and from
  ``cfg_rst_n`` one ``cfg_clk`` period (5 ns), with ``-ignore_clock_latency``
  and no hold check. Each pin reaches only its own synchronizer. The
  ``core_rst_n`` path inside the block takes 234 ps at SS, with 483.9 ps of
  slack (``signoff-8``).
* The port budgets of the section above, against the register nearest the
  mean clock arrival.

``constraints/sct_func.sdc`` and ``constraints/sct_shift.sdc`` hold these lines
and find the reference registers with the sign-off command's procedures. If
your top has other paths between the same two clocks, limit the crossing and
reset exceptions to the block's instance.

The hand-off constraints ``sct_func.sdc`` and ``sct_shift.sdc`` beside the
views hold the block's clocks, case analysis, drivers, loads, derates and
exceptions, with every port delay written as a number. They need none of the
sign-off command's procedures. Set ``sct_corner`` to SS or FF before you
read one. Sign-off counts each port budget from the register of the port's
clock that is nearest the mean clock arrival, and takes that register's late
arrival for maximum delays and its early arrival for minimum delays. The
hand-off files do the same with numbers, and each file's header names the
register and its arrivals. On ``route-7`` the worst port of each interface
read by the views lies within 9.6 ps of sign-off (``release-3``). The views read setup up to 2.6 ps better
(``dm0_valid`` at FF) and up to 9.6 ps worse (``adc1_q[1]`` at SS), and hold
up to 3.9 ps better (``adc0_i[6]`` at FF). The difference comes from the
router's extraction, which the delivered SPEF carries. Keep 6 ps of extra
setup and 5 ps of extra hold margin at the block's pins when you time it by
its views. The worst port of each interface is in ``arcs.txt``; other ports
were not compared on ``route-7``.

Hand-off views
--------------

``make views`` collects the hand-off views of the final layout in
``build/sct/views``. ``MANIFEST`` there lists each view with its run, source
and SHA-256 checksum, and ``make check_views`` reads the views back against
the RTL ports and the final DEF. Before you use a set of views, check that the
netlist's checksum in its ``MANIFEST`` is that of the layout you integrate
(``route-7``: ``a376a69ad49a...``). Release 1.1 is ``route-6``
(``835b16a3c0da...``) and release 1.0 is ``route-5`` (``1fff5c5386c9...``).

=================== ================= ================================================
View                File              Carries
=================== ================= ================================================
Layout              ``sct.gds``       the final layout merged with the standard cells'
                                      layouts. The SRAM macros stay black boxes,
                                      so their layouts are merged at the top.
Abstract            ``sct.lef``       the outline, the signal and supply pins, and
                                      obstructions over the layers that the block
                                      uses, cut open at the pins and M7 straps
Timing, slow        ``sct_slow.lib``  a timing model at SS in function mode, from the
                                      final database and parasitics
Timing, fast        ``sct_fast.lib``  the same at FF
Netlist             ``sct.v``         the final netlist
Parasitics          ``sct.spef``      the extraction of the final routes
Constraints         ``sct_func.sdc``, the hand-off constraints of function and scan
                    ``sct_shift.sdc`` shift mode, at SS and FF
Arcs                ``arcs.txt``      each interface's worst slack by the views beside
                                      sign-off's
=================== ================= ================================================

The timing views are written from the function-mode constraints without their
input drivers (``constraints/sct_views.sdc``), so your own drivers apply. Their
arcs include the block's clock tree, so time them with propagated clocks. The
crossings between the two clocks lie wholly inside the block, so only the
netlist with its parasitics shows them to your timer. The views hold none of
the block's exceptions, so apply the crossing and reset bounds above at your
top. A reset port's setup arc counts from the clock pin, so the views read it
better than sign-off by the latency that ``arcs.txt`` gives.
