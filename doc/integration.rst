Integration notes
=================

This page tells you what the chip around ``sct`` must provide. The ports and
registers themselves are specified in :doc:`interface`.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.40 GHz and ``cfg_clk`` at 200 MHz from unrelated
sources if you like. The block synchronizes everything that crosses between
them. Each reset may be asserted at any time without a clock, and must stay low
for its minimum length (16 ``core_clk`` cycles, 4 ``cfg_clk`` cycles) with its
clock running, because the release is synchronous.

The demapper's credit counters must be cleared by the same core reset as the
block and must leave reset no later than the block. After the release the block
returns 8 credits per stream, and the demapper must not send a decision before
it holds a credit.

Bring-up
--------

After reset every register holds a value that suits the 3.2 us guard interval
(``SYMBOL_LENGTH`` 5,120, ``MIDDLE`` 3,072). To run a packet:

1. Program ``SYMBOL_LENGTH`` and ``MIDDLE`` for the packet's guard interval,
   ``GAINS``, ``THRESHOLD``, ``SHIFT_LIMIT`` and ``RATIO_INIT``. Values that
   steer traffic take effect at the next symbol start, so write them before
   the packet or at least 64 cycles before a symbol boundary.
2. Assert ``adc0_start`` and ``adc1_start`` with valid on the packet's first
   sample. The first beat of symbol 0 follows on both FFT ports.
3. Return each symbol's decisions on the demapper ports with the stream mask of
   the packet and the replay tag that the FFT port gave the symbol.
4. Read ``UPDATE_COUNT``, ``REPLAY_COUNT``, ``EVENT_COUNT`` and ``STATUS`` to
   monitor the loop.

Equalizer scale
---------------

The estimator assumes that a decision level of 1 is 256 LSB of the equalized
tone (y = 256 d for a perfect tone). If your equalizer uses another scale, its
timing error and every loop and replay figure scale with it.

Traffic limits
--------------

* The FFT may hold ``fftN_ready`` low for 40,000 cycles without losing live
  samples. A longer stall sets ``STATUS`` bit 0 and live traffic restarts at
  the next packet start.
* During a replay, a stall of more than about 60 cycles can end the replay
  early. The FFT then sees a replayed symbol that is shorter than its length.
* Both ADC chains must assert valid in the same cycles.

Physical views
--------------

The block is delivered as a routed layout with its abstract, netlist, Liberty
views at the slow and fast corners, parasitics and constraints. Signals use M1
to M7. The block's supply pins are on M7 straps, and nothing of the block lies
on M8 or M9, which carry the top's power. Connect the top's M8 straps to the M7
pins where they cross. The IR analysis of the block assumes feed points at
those crossings, with an M8 strap of each net every 21.6 um: VDD at 10.8 um
and VSS at 21.6 um above the die's south edge, then every 21.6 um. Keep the
top's straps at least that dense over the block.

Run ``make views`` to collect the hand-off views in ``build/sct/views``. The
file ``manifest.txt`` there lists every view with its source and SHA-256
checksum, and ``make check_views`` reads the views back against the RTL ports
and the final DEF.

=================== ========================== ==================================================
View                File                       Contents
=================== ========================== ==================================================
Layout              ``sct.gds``                final layout merged with the cells' layouts, the
                                               SRAMs as black boxes
Abstract            ``sct.lef``                375.84 x 250.56 um, M1 to M7 obstructed, signal
                                               pins on M4 (west, east) and M5 (north, south),
                                               VDD and VSS on M7 straps
Timing, slow        ``sct_slow.lib``           SS, 0.63 V, 100 C, function mode
Timing, fast        ``sct_fast.lib``           FF, 0.77 V, 0 C, function mode
Netlist             ``sct.v``                  final netlist with fill and tap cells
Parasitics          ``sct.spef``               one extraction of the final routes with the PDK's
                                               rules
Constraints         ``sct_func.sdc``,          function and scan shift modes
                    ``sct_shift.sdc``
=================== ========================== ==================================================

Each timing view is written in a session of its own, without driving cells on
the inputs, so you must set your own drivers at the top. The clock arcs include
the block's clock tree, so time the block with propagated clocks. With ideal
clocks the timer removes that insertion delay from every arc. The views leave
out the exceptions between the two clocks, which you must repeat at the top
from ``sct_func.sdc``. Both SDC files source the port budget procedures of the
sign-off command (``/opt/signoff/sdc.tcl``), which your timing session must be
able to read.

Pins stand by interface: ADC streams on the west edge, FFT outputs on the
east, demapper decisions and credits on the north, and the register port,
clocks, resets and scan on the south.
