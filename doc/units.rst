Units and their interfaces
==========================

The RTL follows the data flow of the Specification. One module is one file
in ``rtl/``. Every core-domain unit has ``clk`` (``core_clk``), ``rst``
(its own registered copy of the synchronized core reset, active high) and
``scan_en`` (test enable of its clock gates). Constants are in
``rtl/sct_pkg.sv`` and the coefficients in ``rtl/sct_coeff_pkg.sv``.

=================== ========= ==================================================
Unit                Instances Function
=================== ========= ==================================================
``sct_capture``     2         ADC port registers, packer of ten samples a word
``sct_buffer``      2         Eight ``sct_sram``, write over read, 2-cycle read
``sct_window``      2         Read-word queue, sample store, tap selection
``sct_farrow_lane`` 2 x L     Branch filters, Horner, rounding, saturation
``sct_output``      2         Output FIFO, FFT port registers, space flag
``sct_nco``         1         Timing accumulator, lane phases, framing events,
                              live save and replay reload
``sct_decision_in`` 2         Decision port registers, FIFO, credits
``sct_estimator``   1         Products, five sums, cross products, divider
``sct_loop_filter`` 1         Slope scaling, PI filter, clamp
``sct_replay_ctrl`` 1         Records, error sum, threshold, overrun guard
``sct_cfg_port``    1         ``cfg_clk`` front end and handshake crossing
``sct_regs``        1         Register file, counters, status
``sct_sram``        16        fakeram7_256x256
``sct_clock_gate``  many      ICG cell with test enable
``sct_sync``        several   Two-flop synchronizer
``sct_reset_sync``  2         Reset synchronizer with registered fan-out
=================== ========= ==================================================

Accumulator to window
---------------------

The accumulator sends one set of signals, registered, to both windows. An
advance reaches the windows one cycle after the accumulator decided it.

===================== ====== ===================================================
Signal                Width  Function
===================== ====== ===================================================
``win_load``          1      Restart the window at a new first tap
``win_load_word``     12     Word pointer (with wrap bit) of lane 0's first tap
``win_load_offset``   4      Sample of that word, 0 to 9
``adv_valid``         1      An advance: serve the lanes' taps from the current
                             first tap, then move it
``adv_shift``         3      Samples that lane 0's first tap moves after this
                             advance
``adv_lane_offset``   2 x L  Lane j's first tap relative to lane 0's (lane 0: 0)
``adv_mu``            14 x L Fractional delay of each lane
``adv_replay``        1      Tag: the beat belongs to a replay
``adv_first``         1      Tag: first beat of a symbol
===================== ====== ===================================================

The window returns ``win_ready`` (registered). The accumulator decides an
advance in cycle t only when ``win_ready`` of both windows and ``space_ok`` of
both outputs are high in t, and the advance arrives in t + 1. The flag must
therefore cover an advance that is already on its way. ``win_load`` clears
``win_ready`` on the same edge. The window also reports ``oldest_word`` (12
bits with wrap), the word of lane 0's current first tap, for the overrun
guard.

Window to lanes to output
-------------------------

=================== ========== ================================================
Signal              Width      Function
=================== ========== ================================================
``lane_valid``      1          Taps for every lane of this chain
``lane_taps_i``     6 x 12 x L Taps 0 to 5 of each lane, in-phase
``lane_taps_q``     6 x 12 x L Quadrature
``lane_mu``         14 x L     Fractional delay
``lane_replay``     1          Tag
``lane_first``      1          Tag
=================== ========== ================================================

Each lane has a fixed latency of ``LANE_LATENCY`` cycles (``sct_pkg``) and
carries the tags beside its samples. ``LANE_LATENCY`` is 9 cycles from
``lane_valid`` to the lane's output. The output unit writes one beat per valid
cycle into its FIFO and raises ``space_ok`` while the FIFO has room for every
beat that can still be in flight. With the FIFO empty and ``fftN_ready`` high,
an advance that reaches the window in cycle t is on ``fftN_valid`` in cycle
t + ``ADVANCE_TO_PORT_CYCLES``, which is 12.

Buffer to window
----------------

=================== ===== ======================================================
Signal              Width Function
=================== ===== ======================================================
``rd_req``          1     Read request
``rd_addr``         11    Word address
``rd_accept``       1     The request is taken (low when a write uses the macro)
``rd_valid``        1     Read data, two cycles after the accepted request
``rd_data``         240   Ten samples
``wr_ptr``          12    Next word to write, with wrap bit
``start_valid``     1     A packet's first word was written
``start_ptr``       12    Its word pointer
=================== ===== ======================================================

A word may be read from the cycle after it was written. Live reads stay below
``wr_ptr``.
