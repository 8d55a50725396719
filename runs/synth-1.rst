Synthesis 1: first full-size netlist
====================================

This is the first synthesis of the whole block, run on the RTL as it first
elaborated with every unit in place. It was run with ``make synth`` settings
(SS corner, LVT and RVT libraries, function-mode constraints at 714 ps) at the
planned ``LANES`` = 2, and once more with ``LANES`` = 1 in a copy of
``sct_pkg.sv`` in the build folder. Both runs read the same snapshot of the
RTL.

Cell count
----------

========================== ============ ============
Figure                     LANES = 2    LANES = 1
========================== ============ ============
Cells                      124,450      90,990
Flip-flops                 21,864       15,300
Clock gates (ICG)          80           78
SRAM macros                16           16
Buffers and inverters      23,207       17,419
Other logic cells          79,281       58,175
Standard-cell area (um2)   18,517       13,303
Total area (um2)           62,547       57,333
LVT cells                  56,443       43,043
RVT cells                  67,991       47,931
SLVT cells                 0            0
========================== ============ ============

The plan estimated about 80,000 cells at L = 2 and 52,000 at L = 1. The
netlist is far off that estimate. L = 2 comes out 56% over it, and even
L = 1 is 14% over the planned L = 2 size. One lane of one chain costs 16,730
cells (the difference between the two runs, over two chains), against about
14,000 in the plan. The rest of the block, without lanes, holds about 57,500
cells against the plan's 24,000. The flip-flops show where it goes:

============================ =====================
Unit                         Flip-flops (L = 2)
============================ =====================
Farrow lanes (4)             10,272
Sample windows (2)           2,624
Output FIFOs (2)             2,274
Timing estimator             2,098
Decision inputs (2)          1,082
Input capture (2)            976
Replay control               844
Replay buffer control (2)    527
Timing accumulator           489
Register file                265
Loop filter                  230
Register port                158
Reset synchronizers          25
============================ =====================

The standard-cell area at L = 2 (18,517 um2) is also above the plan's 12,000
to 14,000 um2, so the outline derivation must start from the measured figure.
No logic was added or removed to move the count.

Lane count
----------

The sign-off command fits about 110,000 synthesized cells in one level on
ASAP7, and layout adds scan, the clock tree and repair buffers on top of the
synthesized count. At L = 2 the netlist already holds 124,450 cells, so it
does not fit. At L = 1 it holds 90,990.

L = 1 keeps every target of the specification. Live traffic needs 0.229
output samples per chain per cycle, and one lane gives one. A 5,120-sample
replay then takes 5,120 cycles plus the pipeline latency, which the replay
goal allows for any lane count.

L = 1 also comes nearest the planned 80,000 cells: 90,990 is 14% over it,
124,450 is 56% over it. The decision is therefore ``LANES`` = 1, which
``rtl/sct_pkg.sv`` now sets. The next ``make synth`` on that RTL gave 87,666
cells, 15,298 of them flip-flops, with the layout estimate 34 ps short of the
clock. After the reset copies were given an asynchronous assertion it gave
88,746 cells and 57,063 um2 (run ``place-1``).

Worst paths at 714 ps
---------------------

The layout estimate of synthesis misses the clock by 27 ps at L = 2 and by
30 ps at L = 1. The report timing (ideal clocks, wires by fan-out, no repair)
reads a worst slack of -220 ps and a total of -420 ns at L = 2. The latest
paths of the estimate:

.. code-block:: text

   Path from u_estimator.right_n[2] to u_estimator.lower_n[44]: slack -27.186
   Path from u_estimator.g_stream[0].weight_c[1] to u_estimator.g_stream[0].square_weight_d[34]: slack -25.974
   Path from u_estimator.g_stream[1].tone_b[5] to u_estimator.g_stream[1].tone_phase_c[33]: slack -25.946
   Path from fft0_ready to g_chain[0].u_output.space_ok: slack -7.834
   Path from g_stream[0].u_decision.dm_credit to dm0_credit: slack 31.432

The worst endpoint of each unit in the report timing, at L = 2:

=============================== =========== ====================================
Unit                            Slack (ps)  Worst endpoint, from
=============================== =========== ====================================
Farrow lane                     -220        ``g_component[1].high2``, from ``mu``
Timing estimator                -184        ``lower_n``, from ``right_n``
Replay control                  -181        ``latest_offset``, from
                                            ``u_nco.record_middle``
Sample window                   -140        ``lane_taps_q``, from ``head``
Loop filter                     -112        ``ratio``, from ``ratio_int``
Decision input                  -73         ``owed``, from ``read_pointer``
Output                          -65         ``read_index``, from ``fft0_ready``
Register file                   -60         ``replay_count``, from itself
Timing accumulator              -46         ``frac_lane``, from ``frac``
Input capture                   -16         ``partial``, from ``port_start``
Replay buffer control           +28         ``rd_data``, from ``read_select``
=============================== =========== ====================================

The estimator's cross products and squares and the Farrow lane's Horner
stages need one more pipeline stage or a shorter stage each. The FFT ready
input reaches the output FIFO's space flag and read index through the
FIFO count within the cycle, after 40% of the period outside, so it should be
registered at the port as the decision inputs are.

Not checked
-----------

* Equivalence of the LANES = 2 netlist with the RTL was not proved: the
  checker ran out of its budget or could not pair 625 registers. The cause was
  x in the reference (case statements without a default, reads past an array's
  end), which synthesis may fill freely. With those x taken as don't-care,
  ``make equiv-synth`` proves the LANES = 1 netlist equal to the RTL in 50 s
  from a start in reset, with glitches and crossings between the clocks left
  unchecked. It is not in CI yet.
* Hold is not timed in synthesis. No layout, overflow or DRC figure exists
  yet.
* The SLVT share is 0 in the netlist by construction. It is measured again
  after timing repair.
