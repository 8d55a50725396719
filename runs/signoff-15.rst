signoff-15 and signoff-16: whole runs on route-10 at both grades
================================================================

Both grades ran whole with ``--record`` in the working checkout, beside the
locked limits and with nothing open, side by side on route-10 (``route-10``:
DEF ``2f14ea6ff2b2``, GDS ``60c8ed975caf``), with every own check beside
them, by ``make signoff SIGNOFF_FLAGS=--record`` at commit ``1ce4722`` (the
documents of ``151a29a`` were committed during the runs; sign-off reads none
of them):

* ``signoff-15``: ``signoff run signoff/sct.toml --record -j 7``, the 1.40 GHz
  grade (714 ps), SIGNOFF PASS.
* ``signoff-16``: ``signoff run signoff/sct_1500.toml --record -j 7``, the
  1.50 GHz grade (666 ps), SIGNOFF PASS.

The layout in ``build/sct`` was the trial build of the same RTL and flow
files (``route-10``), copied in before the runs; make found it current. Both
runs took 92 minutes, and all 15 own checks passed beside them. Each run
wrote its 19 figures to ``runs/signoff.csv`` (rows ``sct`` and ``sct_1500``,
in commit ``33a4a3e``), which later runs compare against.

::

   PASS  bench        16 of 16 items passed, 1678 s
   PASS  coverage     3 of 3 items passed, 3486 s
   PASS  slack        42 of 42 items passed, 3922 s
   PASS  drc          3 of 3 items passed, 5345 s
   PASS  mutants      2 of 2 items passed, 5379 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 3774 s
   PASS  mutants      2 of 2 items passed, 5482 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS sct_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

Release 1.4's figures are those of ``signoff-11`` and ``signoff-12`` on
route-9, release 1.6's those of ``report.json`` of each run.

=============================== ================= ================= ================= =================
Figure                          signoff-11        signoff-15        signoff-12        signoff-16
                                (1.4, 1.40 GHz)   (1.6, 1.40 GHz)   (1.4, 1.50 GHz)   (1.6, 1.50 GHz)
=============================== ================= ================= ================= =================
Setup, function mode, SS        +52.5 ps          +39.5 ps          +4.6 ps           +4.2 ps
Setup, function mode, TT / FF   +108.3 / +138.0   +105.1 / +129.6   +60.4 / +90.1     +57.2 / +81.7
Hold, SS / FF                   +22.5 / +2.9 ps   +19.5 / +3.0 ps   +22.5 / +2.9 ps   +19.5 / +3.0 ps
Scan outputs, setup at SS       +54.4 ps          +44.1 ps          +30.4 ps          +20.1 ps
Setup, shift mode, SS           +3,303 ps         +3,302 ps         +3,303 ps         +3,302 ps
Power, workload run (TT)        73.10 mW          73.20 mW          75.32 mW          75.42 mW
Power of the macros             43.19 mW          43.19 mW          43.27 mW          43.27 mW
Clock network power             5.58 mW           5.41 mW           5.98 mW           5.80 mW
Register clock skew             39.76 ps          41.79 ps          39.76 ps          41.79 ps
Port skew, core_clk             23.81 ps          30.11 ps          23.81 ps          30.11 ps
                                (bar 35.7)        (bar 35.7)        (bar 33.3)        (bar 33.3)
Static IR drop                  0.615%            0.808%            0.659%            0.866%
Worst slew                      255 ps            256 ps            255 ps            256 ps
DRC                             0                 0                 0                 0
Cells placed, cell area         106,064, 15,769   104,791, 15,590   106,064, 15,769   104,791, 15,590
Wire length, vias               1,253,942 um,     1,260,652 um,     1,253,942 um,     1,260,652 um,
                                1,158,902         1,149,044         1,158,902         1,149,044
Cells synthesized, registers    87,188, 15,294    85,862, 15,273    87,188, 15,294    85,862, 15,273
Coverage, lines / branches      99.3% / 99.75%    99.34% / 98.14%   99.3% / 99.75%    99.34% / 98.14%
Mutants, all / control          100% / 95%        100% / 95%        100% / 95%        100% / 95%
Ratio / replay latency (worst)  51 / 56 cycles    52 / 56 cycles    51 / 56 cycles    51 / 56 cycles
Replay of 5,120 samples         5,173 cycles      5,173 cycles      5,173 cycles      5,173 cycles
=============================== ================= ================= ================= =================

The worst setup path at 1.50 GHz is a decision input (``dm1_y_q[2]``), as on
route-9, and at 1.40 GHz the FFT ready path to the output FIFO's count
(``fft0_ready`` to ``g_chain[0].u_output.count[4]``, +39.5 ps), whose 40%
port budget costs more at the longer period. Hold at FF is a decision input
(``dm0_valid``, +3.0 ps). The ECO stage's balancing step set both
(``route-10``). The worst ratio latency at 1.40 GHz rose by one cycle, as
live advances now wait for the replay decision after each load.

Port skew rose to 30.1 ps, 3.2 ps under the 1.50 GHz bar: the latest port
register is ``g_chain[1].u_capture.port_sample[9]`` at 299.4 ps against a
mean of 269.3 ps at SS. The static drop rose to 0.81% and 0.87%, with its
worst point under ``clkbuf_leaf_1_core_clk`` at (172.1, 116.9) um on both
rails; it stays under half of the 2% bar.

At the release bars, judged on the design's own benches alone, lines are
99.0%, branches 96.7%, all mutants 96.7% and control 95% (notes of
``signoff-15``). The one survivor is release 1.4's, in ``u_nco.is_end``.
Sign-off's coverage left seven lines and eight branches of
``sct_replay_ctrl`` unreached: the prepare stage's choice when a symbol ends
in the cycle that the loop filter applies an update (lines 221 to 226), and
the decide stage's choice when a symbol whose middle is its last advance ends
in the load cycle (line 282).

Not checked here
----------------

- The record check compares nothing in a ``--record`` run; the release run
  does that.
- The layout's views were made and read back against these runs' timing
  afterwards (``release-7``).
