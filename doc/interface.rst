Interface specification
=======================

Matapedia-SCT (level and top module ``sct``) resamples the two receive chains
of a 2x2 Wi-Fi 7 client from the ADC grid to the FFT grid and tracks the
sampling clock from the demapper's decisions. This document gives everything
that is seen at the ports and registers, fully enough to verify the block from
it. The arithmetic that produces the samples and the timing updates is in
the Specification.

``LANES`` (L) is the number of resampler lanes per chain. The delivered build
has L = 1, frozen at RTL freeze (see the README).

Clocks and resets
-----------------

============== ========= ============================================
Port           Direction Function
============== ========= ============================================
``core_clk``   in        Core clock, 1.40 GHz (714 ps) in function mode
``core_rst_n`` in        Core reset, active low, asynchronous assertion
``cfg_clk``    in        Register port clock, 200 MHz, asynchronous to
                         ``core_clk``
``cfg_rst_n``  in        Register port reset, active low, asynchronous
                         assertion
============== ========= ============================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain, then through registered fan-out. Every
flip-flop has a synchronous reset or none, and every clock gate is held open
while its domain is in reset, so the reset reaches every gated register.

Minimum reset lengths:

============== ======================= =========================================
Reset          Minimum low time        Covers
============== ======================= =========================================
``core_rst_n`` 16 ``core_clk`` cycles  synchronizer (2), fan-out (2), clock-gate
                                       latch (1), credit and FIFO pointers, with
                                       margin
``cfg_rst_n``  4 ``cfg_clk`` cycles    synchronizer (2), fan-out (1), port state
============== ======================= =========================================

Both resets may be asserted together or alone, in any order, and released in
any order.

A core reset alone clears the whole datapath, the loop, the replay state, the
decision FIFOs and every register, and returns the registers to their reset
values. A register request made while the core is in reset waits until the core
has left reset and performed it. ``cfg_ack`` is low from the 5th ``cfg_clk``
cycle of a core reset on (the cycle in which the reset is asserted is the
first), until the core has left reset and performed an access. In the first
four cycles it may still show an acknowledge of an access that the core
performed before the reset, and the reset clears that access's effect. The
decision port returns no credit while the core is in reset.

A register port reset alone clears only the port front end. ``cfg_ack`` is
low from the 4th ``cfg_clk`` cycle of the reset on; in its first three cycles
it may still show an acknowledge that was already on its way. An access whose
request had already reached the core domain is completed there (a write takes
effect), but no acknowledge is given to the host. An access that had not
reached it is lost. The host must start a new access after the reset.

Function ports
--------------

Each chain or stream N is 0 or 1. Input budgets are outside delays measured
from the clock edge at the mean clock arrival inside the block.

ADC streams (west edge, ``core_clk``)

=================== === ====== ============================================
Port                Dir Width  Function
=================== === ====== ============================================
``adcN_valid``      in  1      A sample is on ``adcN_i`` and ``adcN_q``
``adcN_start``      in  1      With valid, the first sample of a packet
``adcN_i``          in  12     In-phase sample, two's complement
``adcN_q``          in  12     Quadrature sample, two's complement
=================== === ====== ============================================

The two chains run in lockstep. ``adc0_valid`` and ``adc1_valid`` must be
asserted in the same cycles, and ``adc0_start`` and ``adc1_start`` on the same
sample. The block takes its packet framing from chain 0. The nominal rate is
640 Msps, 0.457 samples per cycle, and the valid pattern is free. A sample
with valid low is ignored. After a core reset, deliver at least 20 samples
before the first packet start, because a replay of the first symbol with a
negative shift reads samples from before the start.

FFT output (east edge, ``core_clk``)

=================== === ========= ==========================================
Port                Dir Width     Function
=================== === ========= ==========================================
``fftN_valid``      out 1         A beat is on the outputs
``fftN_ready``      in  1         The FFT takes the beat in this cycle
``fftN_i``          out 16 x L    In-phase samples, lane j in bits 16j+15:16j
``fftN_q``          out 16 x L    Quadrature samples, same order
``fftN_replay``     out 1         The beat belongs to a replayed symbol
``fftN_first``      out 1         First beat of a symbol, live or replayed
=================== === ========= ==========================================

A beat moves when valid and ready are both high. Valid stays high and the beat
stays unchanged until it moves. Each beat carries L consecutive output samples
(lane 0 is the earliest). Output samples are two's complement with the input's
full scale at 16 times its value (a constant input x gives 16x at the output).
Both chains always carry the same sequence of beat kinds in the same order, and
the same output index on both chains belongs to the same instant. At most 16
beats of a chain are in the resampler's pipeline and output FIFO, besides the
one on the port.

At the nominal ADC rate or below, ready may be held low for up to 40,000
cycles without loss of live samples (see section Buffer capacity and
overrun). During a replay, ready low for more than about 60 cycles can let the
ADC writes overtake the replay, which then ends early.

Demapper decisions (north edge, ``core_clk``)

=================== === ====== ============================================
Port                Dir Width  Function
=================== === ====== ============================================
``dmN_valid``       in  1      A decision for stream N
``dmN_y_i``         in  16     Equalized tone, in-phase, two's complement
``dmN_y_q``         in  16     Equalized tone, quadrature
``dmN_tone``        in  12     Tone index k, two's complement, -2048 to 2047
``dmN_d_i``         in  6      Hard decision code c, in-phase (level 2c - 63)
``dmN_d_q``         in  6      Hard decision code c, quadrature
``dmN_last``        in  1      Last decision of stream N in this symbol
``dmN_replay``      in  1      The symbol was a replay (copied from
                               ``fftN_replay``)
``dmN_streams``     in  2      Streams that carry decisions for this symbol
``dmN_credit``      out 1      One credit returned in this cycle
=================== === ====== ============================================

Scale of the equalized tone: a decision level of 1 corresponds to 256 LSB of
``dmN_y_i`` and ``dmN_y_q``. The equalizer output for a tone with decision
d = d_i + j d_q and no error is therefore y = 256 d. The largest level, 63,
gives 16,128, which leaves headroom for noise. The slope constant of the
estimator is derived from this scale, so the same scale must hold for every
modulation.

Flow control uses credits. Each stream has a decision FIFO of 8 entries. The
demapper holds a credit counter for each stream, sends a decision only while it
holds a credit, and spends one per decision. The block returns one credit per
pulse on ``dmN_credit`` each time it takes a decision out of the FIFO. After a
core reset the block returns 8 credits on each stream, in 8 consecutive cycles,
with the first pulse in the 8th ``core_clk`` cycle after the first rising edge
at which ``core_rst_n`` is sampled high (that is, the pulse is sampled high at
the 8th rising edge after that one). The demapper's counters must be
cleared by the same core reset and must leave it no later than the block. A
decision that finds its FIFO full is dropped and counted in ``EVENT_COUNT``.

Decisions of one symbol arrive in any tone order. ``dmN_streams`` must be the
same on every decision of a symbol and on both streams. The block closes a
symbol when each stream named in ``dmN_streams`` has delivered its last
decision. A stream that is not named sends no decisions for that symbol, and
no decision of a later symbol until that symbol has closed. Each port's own
bit (bit 0 of ``dm0_streams``, bit 1 of ``dm1_streams``) is not read, because
that stream has finished once it delivers its last decision. The decisions
of a replayed symbol (``dmN_replay`` high) are taken and credited, but they
never enter the estimator and never close a symbol.

Register port (south edge, ``cfg_clk``)

=================== === ====== ============================================
Port                Dir Width  Function
=================== === ====== ============================================
``cfg_req``         in  1      Access request, held until acknowledged
``cfg_write``       in  1      1 for a write, 0 for a read
``cfg_addr``        in  8      Register address (one address per 32-bit
                               register)
``cfg_wdata``       in  32     Write data
``cfg_ack``         out 1      Access done; read data valid
``cfg_rdata``       out 32     Read data, held while ``cfg_ack`` is high
=================== === ====== ============================================

The port uses a four-phase handshake. The host raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until
``cfg_ack`` rises. It then lowers ``cfg_req`` and waits for ``cfg_ack`` to
fall before the next request. A write takes effect in the core before
``cfg_ack`` rises. Outside a reset, an access takes at most 6 ``cfg_clk``
cycles, from the edge that first samples ``cfg_req`` high to the edge that
samples ``cfg_ack`` high. The first access after a reset can take longer,
because the port waits for its own reset to end and for the core's ready flag
to cross into ``cfg_clk``. Count the ``cfg_clk`` rising edges from the release
of ``cfg_rst_n`` or ``core_rst_n`` (the later one, where both were low): a
request first sampled at the 1st, 2nd or 3rd edge is acknowledged by the 10th
edge, that is, the 10th edge or an earlier one samples ``cfg_ack`` high. A
request first sampled at a later edge takes at most 6 cycles. An address
without a register reads 0 and ignores writes, and is acknowledged like any
other. Register bits that the tables below do not name read 0 and ignore
writes.

Scan (south edge)

=================== === ====== ============================================
Port                Dir Width  Function
=================== === ====== ============================================
``scan_en``         in  1      Shift enable; also opens every clock gate
``scan_in``         in  16     Chain inputs
``scan_out``        out 16     Chain outputs
=================== === ====== ============================================

Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``cfg_clk``. Shift
runs at 100 MHz on both clocks. In function mode ``scan_en`` must be low.

Registers
---------

Register values that steer traffic are shadowed. A write changes the
programmed value at once (a read returns it), and the value takes effect at the
point given in the last column. A symbol start can fall between two writes,
so when you change both ``SYMBOL_LENGTH`` and ``MIDDLE``, order the writes so
that ``MIDDLE`` stays below ``SYMBOL_LENGTH`` after each.

======= ================== ====== ============== ===================================
Address Name               Access Reset          Takes effect
======= ================== ====== ============== ===================================
0x00    ``ID``             RO     0x5C70_RRLL    (RR is the layout revision, LL
                                                 is LANES)
0x01    ``CONTROL``        RW     0x0000_000F    bits 0-1 at the estimator's next
                                                 symbol, bits 2-3 at the next live
                                                 symbol start, bit 4 immediately
0x02    ``SYMBOL_LENGTH``  RW     5120           next live symbol start
0x03    ``MIDDLE``         RW     3072           next live symbol start
0x04    ``THRESHOLD``      RW     0x0400_0000    next live symbol start
0x05    ``GAINS``          RW     0x0000_0F0D    next live symbol start
0x06    ``RATIO_INIT``     RW     0x8000_0000    next packet start
0x07    ``DEN_FLOOR``      RW     0x0000_0001    estimator's next symbol
0x08    ``SHIFT_LIMIT``    RW     0x8000_0000    next live symbol start
0x09    ``STATUS``         RO/W1C 0              immediately
0x0A    ``RATIO``          RO     0x8000_0000
0x0B    ``RATIO_INT``      RO     0x8000_0000
0x0C    ``ERROR_SUM``      RO     0
0x0D    ``UPDATE_INDEX``   RO     0
0x0E    ``UPDATE_COUNT``   RO     0
0x0F    ``REPLAY_COUNT``   RO     0
0x10    ``EVENT_COUNT``    RO     0
0x11    ``CLEAR``          WO     0              immediately
======= ================== ====== ============== ===================================

``CONTROL``

==== ====================================================================
Bit  Function
==== ====================================================================
0    Stream 0 decisions enter the estimator's sums
1    Stream 1 decisions enter the estimator's sums
2    Loop enable. When 0, a closed symbol updates neither the ratio nor the
     error sum.
3    Replay enable. When 0, no replay is requested.
4    Read-to-clear, from release 1.5. When 1, a read of ``UPDATE_COUNT``,
     ``REPLAY_COUNT`` or ``EVENT_COUNT`` clears the register's two counters.
     Reset 0.
==== ====================================================================

Releases up to 1.4 have no bit 4. It reads 0 there and ignores writes.

``ID`` bits 31:16 read 0x5C70 and bits 7:0 the lane count (LANES). Bits 15:8
read the layout revision, which counts the revisions of the block's layout:
0x00 up to release 1.4, 0x01 in release 1.5 and 0x02 in release 1.6, which
therefore reads 0x5C70_0201. Read it to tell the layouts apart.

A stream whose bit is 0 still delivers decisions, closes symbols and receives
credits. Its decisions are left out of the sums.

``SYMBOL_LENGTH`` (bits 12:0) is the symbol length in output samples, a
multiple of L from 32 to 5,120. In use: 4,352, 4,608 and 5,120 (guard
intervals of 0.8, 1.6 and 3.2 us). ``MIDDLE`` (bits 12:0) is the offset of the
FFT window's middle from the symbol start in output samples, a multiple of L
below ``SYMBOL_LENGTH``. For the three lengths in use it is the length minus
2,048. Values that are not a multiple of L below ``SYMBOL_LENGTH`` give
undefined results.

``THRESHOLD`` is the replay threshold in timing units (2^-30 input samples).
``SHIFT_LIMIT`` is the largest replay shift in the same units. Both are
unsigned.

``GAINS`` bits 4:0 are the proportional shift KP and bits 12:8 the integral
shift KI.

``RATIO_INIT`` is the ratio (unsigned Q2.30, input samples per output sample)
loaded into both paths of the loop at a packet start. Values outside the clamp
window (0x7800_0000 to 0x8800_0000) are clamped.

``DEN_FLOOR``: a symbol whose denominator is at most ``DEN_FLOOR`` x 2^40
gives no update and is counted.

``STATUS``

==== ====== ===============================================================
Bit  Access Function
==== ====== ===============================================================
0    W1C    Live overrun, sticky. Write 1 to clear.
1    RO     A replay is running
2    RO     Live resampling is running (a packet has started and no overrun
            has stopped it)
==== ====== ===============================================================

If an overrun occurs in the same cycle as a write that clears the bit, the bit
stays set.

``RATIO`` and ``RATIO_INT`` read the ratio in use and the integral path.
``ERROR_SUM`` reads bits 31:0 of the running error sum E.

``UPDATE_INDEX`` holds the live output index, counted from 0 at the packet
start, of the first output sample computed with the most recent ratio update.
It is written when that live advance takes place, so an update loaded during a
replay shows only after the replay has ended.

``UPDATE_COUNT``: bits 15:0 count ratio updates, bits 31:16 symbols skipped by
the denominator floor, whether or not the loop is enabled or a packet has
started.

``REPLAY_COUNT``: bits 15:0 count replays started, bits 31:16 replay requests
dropped.

``EVENT_COUNT``: bits 15:0 count replays that were overtaken and ended early,
bits 31:16 decisions dropped at a full FIFO (both streams).

Counters saturate at 0xFFFF. Writing 1 to ``CLEAR`` bit 0 clears all six
counters, and ``CLEAR`` reads 0. A core reset sets all six to 0.

With ``CONTROL`` bit 4 set, a read of a counter register returns its two
counters and clears them in the core cycle in which the read takes place. A
counter that is cleared, by such a read or by ``CLEAR``, starts again from the
events of that cycle (0 or 1, or 0 to 2 for the dropped decisions of both
streams), whatever its count was, so the next read returns them. Every event
is then returned by exactly one read, with two exceptions. If a counter
saturates between two reads, the read returns 0xFFFF and the excess is lost.
A counter read that a port reset cuts after it has reached the core clears the
counters but returns nothing, so its events are lost. Software that keeps
totals adds up the reads. With bit 4 at 0 a read leaves the counters as they
are.

Releases up to 1.4 have no read-to-clear. There a counter that is cleared by
``CLEAR`` reads 0 afterwards, and an event in the clear's cycle is lost.

Framing, updates and replays at the ports
------------------------------------------

A packet starts at the sample with ``adc0_start`` and valid. The block then
frames symbols by output count: symbol s starts at live output index b(s),
with b(0) = 0 and b(s+1) = b(s) + the symbol length in effect for s. The
first beat of every symbol carries ``fftN_first``. Live resampling runs until
the next packet start, so framing continues after the end of a packet and the
FFT ignores what it does not need. When the new packet's first word has been
written (its tenth sample), the packet start ends the old packet's live
resampling and any replay, and clears the loop, the error sum and the replay
state. Until then the old packet's live resampling and any replay go on.
Beats of the old packet, live or replayed, that were advanced before then
still leave the FFT port, and live ones can use the zero samples with which
the packer closed the old packet's last word.

A register write that is acknowledged more than 64 cycles before a live
symbol start takes effect at that symbol start. One acknowledged closer to it
takes effect there or at the following symbol start (the order is free).

Each symbol closed by the estimator gives one update, applied at a live
output index u that is read back in ``UPDATE_INDEX``. Every live output from
index u on is computed with the new ratio. An update that arrives during a
replay applies at the first live advance after it.

When the error accumulated since a symbol was resampled reaches the threshold,
that symbol is sent again as a replay: ``SYMBOL_LENGTH`` samples, as recorded
for that symbol, tagged with ``fftN_replay``. Live beats still in the pipeline
come out before the replay, and live resampling resumes after it. A symbol is
replayed at most once. A request is dropped (and counted) when a replay is
already running, when the shift exceeds ``SHIFT_LIMIT``, or when the ADC
writes are within two words of overwriting the first word that the replay
needs.

Latency: from the last decision of a symbol at the ports to the new ratio in
use in the timing accumulator, and to the first replayed beat at the FFT port
with ``fftN_ready`` high, at most 64 cycles each. A symbol's last decision
waits while the previous symbol is divided, so the count starts at that
decision or, if later, at the load of the previous symbol's update (for a
skipped previous symbol, at its count in ``UPDATE_COUNT``).

.. _overrun:

Buffer capacity and overrun
---------------------------

Each chain's replay buffer holds 2,048 words of ten samples. Live resampling
reads the buffer close behind the ADC writes. At L = 1, while the FFT takes
every beat, an output at position P (in input samples from the packet's first
sample) leaves once the word that holds input sample floor(P) + 5 has been
written. If the FFT holds ready low, live resampling stops and the distance
grows by one word every 21.9 cycles on average at the nominal ADC rate. When
the ADC writes come within one word of a word that live resampling still
needs, live resampling stops, ``STATUS`` bit 0 is set, and live traffic
restarts at the next packet start. This happens after about 2,040 words, or
44,600 cycles at the nominal rate. 40,000 cycles is the guaranteed limit at
the nominal ADC rate or below.

A running replay needs its words from the first tap of its first sample on.
If the writes come within one word of the oldest word that the replay still
needs, the replay ends at the next beat boundary and is counted in
``EVENT_COUNT``. The FFT then sees a replayed symbol that is shorter than its
length.

Conflicts
---------

+---------------------------------------------+-------------------------------------+
| Case                                        | Outcome                             |
+=============================================+=====================================+
| Register write while the core updates the   | The core's status registers are     |
| same register                               | read only; no conflict              |
+---------------------------------------------+-------------------------------------+
| Counter clear (``CLEAR``) and event in one  | Counter restarts at that cycle's    |
| cycle                                       | events (0 to 2), which the next     |
|                                             | read returns. Up to release 1.4:    |
|                                             | counter reads 0, events lost        |
+---------------------------------------------+-------------------------------------+
| Counter read with ``CONTROL`` bit 4 set and | The read returns the count before   |
| event in one cycle                          | the event, and the counter          |
|                                             | restarts at that cycle's events.    |
|                                             | Up to release 1.4: no read-to-clear |
+---------------------------------------------+-------------------------------------+
| Read of a saturated counter with bit 4 set  | Returns 0xFFFF, and the counter     |
|                                             | restarts at that cycle's events.    |
|                                             | Events beyond 0xFFFF since the last |
|                                             | read are lost                       |
+---------------------------------------------+-------------------------------------+
| Core reset in the cycle of a counter read   | Every counter and bit 4 are 0       |
| or of a ``CLEAR``                           | after the reset, whatever the       |
|                                             | events. The access is handled       |
|                                             | as one made while the core is in    |
|                                             | reset (below)                       |
+---------------------------------------------+-------------------------------------+
| Overrun and W1C clear of STATUS bit 0 in    | Bit stays set                       |
| one cycle                                   |                                     |
+---------------------------------------------+-------------------------------------+
| Register write near a live symbol start     | Applied at that or the next         |
|                                             | symbol start (free)                 |
+---------------------------------------------+-------------------------------------+
| Replay request while a replay runs          | Dropped and counted                 |
+---------------------------------------------+-------------------------------------+
| Two updates before a replay request is      | Each update is compared with the    |
| served                                      | candidate in turn                   |
+---------------------------------------------+-------------------------------------+
| ADC write and replay or live read on the    | Write wins; the read retries in     |
| same macro in one cycle                     | the next cycle (invisible at the    |
|                                             | ports)                              |
+---------------------------------------------+-------------------------------------+
| Decision while the core is in reset         | Ignored; no credit is owed          |
+---------------------------------------------+-------------------------------------+
| Decision at a full FIFO                     | Dropped and counted                 |
+---------------------------------------------+-------------------------------------+
| Register access while the core is in reset  | Waits; performed and acknowledged   |
|                                             | after reset. An acknowledge in the  |
|                                             | reset's first four ``cfg_clk``      |
|                                             | cycles belongs to an access         |
|                                             | performed before it, whose effect   |
|                                             | the reset clears                    |
+---------------------------------------------+-------------------------------------+
| Port reset during a read-to-clear read      | If the read has reached the core,   |
|                                             | the counters are cleared and        |
|                                             | nothing is returned, so those       |
|                                             | events are lost                     |
+---------------------------------------------+-------------------------------------+
| Packet start during a replay                | Replay ends when the new packet's   |
|                                             | first word has been written, not    |
|                                             | counted                             |
+---------------------------------------------+-------------------------------------+
