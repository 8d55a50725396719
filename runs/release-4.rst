release-4: release 1.3, two speed grades on route-8
===================================================

Release 1.3 is the layout route-8, signed off at 1.40 GHz
(``signoff/sct.toml``) and 1.50 GHz (``signoff/sct_1500.toml``). The whole
runs with ``--record`` (``signoff-9``, ``signoff-10``) came first and wrote
``runs/signoff.csv`` in commit ``1fa1e12``. The release runs were then made in
a clean clone beside the working checkout, from an empty build folder:

1. ``make build/sct/final.gds build/sct/final.png check_power_sources`` at
   ``8c9405f`` (the flow of ``1fa1e12``), 34 minutes beside the record runs.
   The clone was then brought to ``1fa1e12``, which adds run records only, and
   make found the layout up to date.
2. ``make signoff SIGNOFF_FLAGS=--release`` at ``1fa1e12``: both
   configurations' whole sign-off runs with ``--release``, side by side
   (``-j 7`` each, lock applying, ``signoff/pending`` empty), then every own
   check. Both ended in SIGNOFF PASS after 59 minutes. One own check could not
   run: the macro clock bench self-test looked for its bench in
   ``signoff/sct.toml`` alone, which now includes it from
   ``signoff/sct.common.toml``, so it stopped and ``make signoff`` exited 2
   after 65 minutes.
3. At ``15421ff``, which changes only ``tests/sim``, every own check of
   ``make signoff`` ran again in the same clone and passed (exit 0).
4. ``make views`` and ``make check_views`` with ``RUN=route-8``,
   ``SIGNOFF_TIMING=build/signoff/sct/timing`` and
   ``SIGNOFF_TIMING_1500=build/signoff/sct_1500/timing``. At ``1fa1e12``
   ``make views`` stopped, because the fast timing view written at 714 ps gave
   a minimum period of 580.09296 ps against 580.09290 ps at 666 ps, and the
   two were compared byte for byte. At ``2497b60``, which compares them within
   1 fs, both passed.

Release 1.3 is commit ``2497b60``. The commits after ``1fa1e12`` change
tests, view scripts, documents and records only; sign-off and the layout read
none of them.

Verdicts
--------

The 1.40 GHz release run:

::

   signoff 1.6d: sct (block, asap7)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.50 GHz release run:

::

   signoff 1.6d: sct_1500 (block, asap7)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks at ``15421ff``:

::

   own: PASS
   own-checks-selftest: PASS
   scan-shift: PASS: 16 chains, 15271 flops shifted in, read back and shifted out, 11 s
   FOURSTATE PASS
   fourstate: self-test PASS: unknown outputs found with u_core_reset.rst[14] never asserted
   equivalence: exit 0 after 41 s
   macro clock: PASS
   macro clock: self-test PASS, a gate held open failed the check
   macro clock bench: self-test PASS, every run passed unbroken and failed on each broken macro
   output-depth-selftest: PASS
   own checks exit 0

The views at ``2497b60``:

::

   handoff_arcs: wrote build/sct/views/arcs_1500.txt with 24 rows at core_clk 666 ps, largest residual -0.8 ps (adc0_valid setup SS)
   handoff_arcs: wrote build/sct/views/arcs_1400.txt with 24 rows at core_clk 714 ps, largest residual -0.8 ps (adc0_valid setup SS)
   liberty_same: build/sct/views/sct_fast.lib and build/sct/views/log/sct_fast_1400.lib agree, largest numeric difference 6e-05
   check_views: 1.50 GHz: the slow view gives core_clk a minimum period of 659.5 ps against 666 ps (+6.5 ps)
   check_views: PASS

The clean build reproduced route-8 byte for byte: final netlist
``ef19626160e0``, DEF ``d650c9f3bdfd``, GDS ``4848ed9fa681``. The release
bars, which the sign-off command judges on the main testbench alone: lines
98.5%, branches 98.25% (1.40 GHz) and 98.75% (1.50 GHz), mutants 96.7% and
95% (control) at both grades. The mutant that holds one macro's clock gate
open survives there, as in release 1.2.

Manifest
--------

::

   # Run: route-8
   view           file               sha256 (first 12)
   gds            sct.gds            4848ed9fa681
   lef            sct.lef            35304ef01f19
   liberty_ss     sct_slow.lib       fe01d362708c
   liberty_ff     sct_fast.lib       afd97f0f13a0
   netlist        sct.v              ef19626160e0
   spef           sct.spef           90855f58ea73
   sdc_func_1500  sct_func_1500.sdc  4eecbf019532
   sdc_func_1400  sct_func_1400.sdc  5dd46ba2e43d
   sdc_shift      sct_shift.sdc      fa1bee277284
   arcs_1500      arcs_1500.txt      b61d3fe989e0
   arcs_1400      arcs_1400.txt      172d2a3458c4

Release 1.2 against release 1.3
-------------------------------

========================== ================== ================== ==================
Figure                     1.2 at 1.40 GHz    1.3 at 1.40 GHz    1.3 at 1.50 GHz
                           (route-7)          (route-8)          (route-8)
========================== ================== ================== ==================
core_clk period            714 ps             714 ps             666 ps
Setup, SS                  +14.7 ps           +29.5 ps           +4.2 ps
Hold, FF                   +9.5 ps            +2.9 ps            +2.9 ps
Port skew, SS / FF         25.3 / 24.7 ps     8.4 / 9.5 ps       8.4 / 9.5 ps
Register skew (sign-off)   39.5 ps            27.7 ps            27.7 ps
Power, workload run        71.5 mW            72.5 mW            74.7 mW
Power of the macros        43.3 mW            43.3 mW            43.4 mW
Static IR drop, worst rail 0.64%              1.03%              1.10%
Cells synthesized / placed 84,754 / 97,325    87,188 / 98,753    same
SLVT share (own check)     19.7%              29.6%              same
Insertion delay SS / FF    296.1 / 204.7 ps   301.5 / 211.3 ps   same
Memory clock lead          23.0 ps            27.1 ps            same
Utilization                65.1%              65.4%              same
Lines / branches (release) 98.5% / 98.3%      98.5% / 98.25%     98.5% / 98.75%
Mutants (release)          96.7% / 95%        96.7% / 95%        96.7% / 95%
Ratio / replay latency     51 / 56 cycles     51 / 56 cycles     51 / 56 cycles
Replay of 5,120 samples    5,173 cycles       5,173 cycles       5,173 cycles
DRC, LVS                   0, clean           0, clean           0, clean
========================== ================== ================== ==================

The two grades share every figure that the period does not enter. The runs
shared the machine with each other and with a CI trial, so their times are
longer than those of a run alone.
