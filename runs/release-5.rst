release-5: release 1.4, spare cells on route-9 at two grades
============================================================

Release 1.4 is the layout route-9, signed off at 1.40 GHz
(``signoff/sct.toml``) and 1.50 GHz (``signoff/sct_1500.toml``). The whole
runs with ``--record`` (``signoff-11``, ``signoff-12``) came first and wrote
``runs/signoff.csv`` in commit ``fc61f7e``. The release runs were then made in
a clean clone beside the working checkout, from an empty build folder:

1. ``make build/sct/final.gds build/sct/final.png`` at ``0dcae91`` (the flow
   of ``fc61f7e``), 35.7 minutes beside the record runs. The clean build
   reproduced route-9 byte for byte: synthesized netlist ``0a68632d4bfb``
   (release 1.3's), final netlist ``983e8ee503a8``, DEF ``b80bac3fa438``,
   GDS ``4c5489ceb3f3``.
2. Every own check of ``make signoff`` in the same clone at ``0dcae91``, one
   after another beside the record runs: all passed (below).
3. The clone was brought to ``fc61f7e``, which adds run records only, and
   ``make signoff SIGNOFF_FLAGS=--release`` found the layout up to date and
   ran both configurations' whole sign-off with ``--release`` side by side
   (``-j 7`` each, lock applying, ``signoff/pending`` empty), then every own
   check again. Both ended in SIGNOFF PASS, every own check passed, and
   ``make signoff`` exited 0 after 66 minutes.
4. ``make views`` and ``make check_views`` with ``RUN=route-9``,
   ``SIGNOFF_TIMING=build/signoff/sct/timing`` and
   ``SIGNOFF_TIMING_1500=build/signoff/sct_1500/timing`` in the working
   checkout at ``fc61f7e``, on the route-9 build and the timing folders of
   ``signoff-11`` and ``signoff-12``: both passed.

Release 1.4 is commit ``fc61f7e``. The commits after it change documents,
records and one own check; sign-off and the layout read none of them. A CI
trial from a clean clone after the release found that ``make check_floorplan``
(in CI and ``make all``, not in ``make signoff``) still wanted the south row
flush with the core's edge and failed on route-9, whose row stands 24 nm
above it. Commit ``633a9dc`` holds the row at that offset; the check passes on
route-9 and fails on route-8's flush row. The same trial stopped at the tree
stage because the machine's disk had filled and truncated the trial route's
parasitics; it was started again on ``633a9dc`` with the disk freed.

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

The own checks of that ``make signoff`` at ``fc61f7e``:

::

   own: PASS
   own-checks-selftest: PASS
   scan-shift: PASS: 16 chains, 15271 flops shifted in, read back and shifted out, 13 s
   fourstate: PASS
   equivalence: exit 0 after 46 s
   macro clock: PASS
   macro clock: self-test PASS, a gate held open failed the check
   macro clock bench: self-test PASS, every run passed unbroken and failed on each broken macro
   output-depth-selftest: PASS
   spare-check: PASS, 4.2 s
   spare-check-selftest: PASS
   floorplan-check-selftest: PASS
   make signoff rc 0

The release bars, which the sign-off command judges on the main testbench
alone: lines 98.5%, branches 98.25% (1.40 GHz) and 98.75% (1.50 GHz), mutants
96.7% and 95% (control) at both grades. The mutant that holds one macro's
clock gate open survives there, as in releases 1.2 and 1.3.

The own checks at ``0dcae91`` (times in seconds):

::

   own-checks rc 0 59 s
   own-checks-selftest rc 0 2 s
   scan-shift rc 0 22 s
   scan-shift-selftest rc 0 85 s
   fourstate rc 0 1 s
   fourstate-final rc 0 6 s
   fourstate-final-selftest rc 0 32 s
   equiv-final rc 0 65 s
   macro-clock rc 0 140 s
   macro-clock-selftest rc 0 130 s
   macro-clock-bench-selftest rc 0 133 s
   output-depth-selftest rc 0 1 s
   spare-check rc 0 5 s
   spare-check-selftest rc 0 4 s
   floorplan-check-selftest rc 0 35 s
   own checks status 0

The views at ``fc61f7e``:

::

   handoff_arcs: wrote build/sct/views/arcs_1500.txt with 24 rows at core_clk 666 ps, largest residual +4.6 ps (adc0_valid hold SS)
   handoff_arcs: wrote build/sct/views/arcs_1400.txt with 24 rows at core_clk 714 ps, largest residual +4.6 ps (adc0_valid hold SS)
   liberty_same: build/sct/views/sct_slow.lib and build/sct/views/log/sct_slow_1400.lib agree, largest numeric difference 0
   liberty_same: build/sct/views/sct_fast.lib and build/sct/views/log/sct_fast_1400.lib agree, largest numeric difference 0
   check_views: 1.50 GHz: the slow view gives core_clk a minimum period of 656.1 ps against 666 ps (+9.9 ps)
   check_views: PASS

A first ``make views`` in the clean clone, run before its sign-off existed,
compared the arcs with the flow's own timing instead of sign-off's; it is not
counted.

Manifest
--------

::

   # Run: route-9
   view           file               sha256 (first 12)
   gds            sct.gds            4c5489ceb3f3
   lef            sct.lef            5070d2ca052c
   liberty_ss     sct_slow.lib       64c081193224
   liberty_ff     sct_fast.lib       5955c34f104c
   netlist        sct.v              983e8ee503a8
   spef           sct.spef           b870182223b8
   sdc_func_1500  sct_func_1500.sdc  abbf8c89dcf5
   sdc_func_1400  sct_func_1400.sdc  2827b1013024
   sdc_shift      sct_shift.sdc      55f753de398c
   arcs_1500      arcs_1500.txt      5a4630ca2a8a
   arcs_1400      arcs_1400.txt      78885831b08e

Release 1.3 against release 1.4
-------------------------------

=========================== ================= ================= ================= =================
Figure                      1.3 at 1.40 GHz   1.3 at 1.50 GHz   1.4 at 1.40 GHz   1.4 at 1.50 GHz
                            (route-8)         (route-8)         (route-9)         (route-9)
=========================== ================= ================= ================= =================
Setup, SS                   +29.5 ps          +4.2 ps           +52.5 ps          +4.6 ps
Hold, FF                    +2.9 ps           +2.9 ps           +2.9 ps           +2.9 ps
Scan outputs, setup SS      +29.5 ps          +5.5 ps           +54.4 ps          +30.4 ps
Port skew, SS / FF          8.4 / 9.5 ps      8.4 / 9.5 ps      23.8 / 18.3 ps    23.8 / 18.3 ps
Register skew (sign-off)    27.7 ps           27.7 ps           39.8 ps           39.8 ps
Power, workload run         72.5 mW           74.7 mW           73.1 mW           75.3 mW
Power of the macros         43.3 mW           43.4 mW           43.2 mW           43.3 mW
Static drop VDD / VSS       0.71% / 1.03%     0.76% / 1.10%     0.51% / 0.62%     0.55% / 0.66%
Spare modules, spares       none              none              98, 2,058         same
Spare and tie cell area     none              none              256 um2           same
Cells synthesized / placed  87,188 / 98,753   same              87,188 / 106,064  same
Cell area                   15,019 um2        same              15,769 um2        same
Utilization (own check)     65.4%             same              66.2%             same
SLVT share (own check)      29.6%             same              22.0%             same
Insertion SS / FF (own)     301.5 / 211.3 ps  same              299.3 / 206.2 ps  same
Memory clock lead           27.1 ps           same              33.9 ps           same
Memory tap estimates        31.8 ps (fails)   same              5.8 ps            same
Read paths, chain 0 / 1     +139.3 / +54.5 ps +91.3 / +6.5 ps   +68.1 / +94.1 ps  +20.1 / +46.1 ps
Lines / branches (release)  98.5% / 98.25%    98.5% / 98.75%    98.5% / 98.25%    98.5% / 98.75%
Mutants (release)           96.7% / 95%       96.7% / 95%       96.7% / 95%       96.7% / 95%
Ratio / replay latency      51 / 56 cycles    51 / 56 cycles    51 / 56 cycles    51 / 56 cycles
Replay of 5,120 samples     5,173 cycles      5,173 cycles      5,173 cycles      5,173 cycles
DRC, LVS                    0, clean          0, clean          0, clean          0, clean
=========================== ================= ================= ================= =================

The two grades share every figure that the period does not enter. The record
runs, the clean build and the clean clone's own checks shared the machine, so
their times are longer than those of a run alone.
