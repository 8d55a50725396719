release-6: release 1.5, ECO 1 on route-9 at two grades
======================================================

Release 1.5 is commit ``1ba1efe``: route-9, the layout of release 1.4,
changed in its metal layers alone by ECO 1 (``eco-1``), and signed off at
1.40 GHz (``signoff/sct_eco1.toml``) and 1.50 GHz
(``signoff/sct_eco1_1500.toml``). The whole runs with ``--record``
(``signoff-13``, ``signoff-14``) came first and wrote ``runs/signoff.csv`` in
that commit. The release run was then made in a clean clone beside the
working checkout, from an empty build folder, with the locked files copied in:

1. ``make build/sct/final.gds build/sct/final.png`` at ``392b75e`` (release
   1.4's flow, which later commits leave as it is), 34.8 minutes. The clean
   build reproduced route-9 byte for byte: synthesized netlist
   ``0a68632d4bfb``, final netlist ``983e8ee503a8``, DEF ``b80bac3fa438``,
   GDS ``4c5489ceb3f3``. The clone was then brought to ``1ba1efe``; make found
   route-9 up to date.
2. ``make signoff SIGNOFF_FLAGS=--release`` at ``1ba1efe``: it made ECO 1 on
   that route-9 (patched sources, patched synthesis ``87f036fbb357``, the
   metal-only stage in 7 minutes 40 seconds with its DEF and base layer
   comparisons and its timing), found ECO 1's GDS equal to the recorded one,
   and ran both ECO configurations' whole sign-off with ``--release`` side by
   side (``-j 7`` each, lock applying, ``signoff/pending`` empty), with every
   own check on ECO 1's layout beside them.

::

   metal eco: PASS, only the routed nets differ from the base
   base layers: result: PASS, 0 differences on 18 base layers
   metal eco: PASS, every path through the change meets setup and hold in 2 runs
   signoff: build/eco1/layout/final.gds SHA-256 87e544a85455d0174a8a4795d5dee0886f886e984c0b767f2d77ff894a1e5c5d

ECO 1's final netlist is ``74cadf78b684`` and its DEF ``0ca3a4d704cb``, as in
``eco-1``.

Verdicts
--------

The 1.40 GHz release run:

::

   signoff 1.6d: sct_eco1 (block, asap7); logs in build/signoff/sct_eco1
   PASS  frozen       8 of 8 items passed, 549 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.50 GHz release run:

::

   signoff 1.6d: sct_eco1_1500 (block, asap7); logs in build/signoff/sct_eco1_1500
   PASS  frozen       8 of 8 items passed, 568 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct_eco1_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on ECO 1's layout, beside the sign-off runs (times in seconds):

::

   eco1-spare-check PASS after 19 s
   eco1-spare-check-selftest PASS after 8 s
   eco1-floorplan-check-selftest PASS after 103 s
   eco1-spare-floorplan-check PASS after 34 s
   eco1-scan-shift PASS after 16 s
   eco1-scan-shift-selftest PASS after 140 s
   eco1-fourstate PASS after 1 s
   eco1-fourstate-final PASS after 4 s
   eco1-fourstate-final-selftest PASS after 33 s
   eco1-macro-clock PASS after 509 s
   eco1-macro-clock-selftest PASS after 520 s
   eco1-macro-clock-bench-selftest PASS after 484 s
   eco1-own-checks-figures PASS after 54 s
   eco1-own-checks-selftest PASS after 5 s
   eco1-tap-compare PASS after 15 s
   eco1-equiv-final PASS after 95 s
   eco1-equiv-final-selftest PASS after 25 s
   eco1-cone-check PASS after 32 s
   eco1-cone-check-selftest PASS after 28 s
   eco1-output-depth-selftest PASS after 1 s
   PASS, 20 checks
   real	90m42.122s
   make signoff rc 0

The release bars, which the sign-off command judges on the design's own main
testbench alone (the patched copy with ``test=read_clear``): lines 98.76%,
branches 98.53% (1.40 GHz) and 99.02% (1.50 GHz), mutants 96.67% and 95%
(control) at both grades. Two mutants survive there, as in release 1.4: the
one that holds a replay buffer macro's clock gate open (the macro clock
testbench catches it in every whole run) and the control survivor in
``u_nco.is_end``. Make signoff took 90.7 minutes, the ECO's make steps
included; the own checks ran beside the sign-off runs and slowed them.

Views
-----

``make eco1-views`` and ``make eco1-check-views`` in the working checkout at
``1ba1efe``, on ECO 1's layout and the timing folders of ``signoff-13`` and
``signoff-14``: both passed.

::

   handoff_arcs: wrote build/eco1/layout/views/arcs_1500.txt with 24 rows at core_clk 666 ps, largest residual +4.6 ps (adc0_valid hold SS)
   handoff_arcs: wrote build/eco1/layout/views/arcs_1400.txt with 24 rows at core_clk 714 ps, largest residual +4.6 ps (adc0_valid hold SS)
   liberty_same: build/eco1/layout/views/sct_slow.lib and build/eco1/layout/views/log/sct_slow_1400.lib agree, largest numeric difference 0
   check_views: 1.50 GHz: the slow view gives core_clk a minimum period of 657.5 ps against 666 ps (+8.5 ps)
   check_views: PASS

Manifest
--------

::

   # Run: eco-1
   # Layout: build/eco1/layout/final.odb, final.v SHA-256 74cadf78b68493e8fcc36fea187f3a8991e4425a588fddd1cf5eb4e140a14b46
   gds            sct.gds            87e544a85455d0174a8a4795d5dee0886f886e984c0b767f2d77ff894a1e5c5d
   lef            sct.lef            f72158d418bc7e20a6ed388d4286f591bd4c4d818de2b0f0c73b5eaf302beb6f
   liberty_ss     sct_slow.lib       3d4f6a4752bb27bbc1139007e9e93e91d534a50b9a3d1958fc64dda2d604cd60
   liberty_ff     sct_fast.lib       ac01f0f4caf40580a12fc992f391fe0fec67ba1fb7f00bb37f8e5ac6e8dacf2a
   netlist        sct.v              74cadf78b68493e8fcc36fea187f3a8991e4425a588fddd1cf5eb4e140a14b46
   spef           sct.spef           4610d29710847e4475f94e058571ce2c57cba477901ea78d255f5e7dfe9148e2

Release 1.4 against release 1.5
-------------------------------

From the whole runs (``signoff-11``, ``signoff-12`` on route-9;
``signoff-13``, ``signoff-14`` on ECO 1) and the own checks.

========================== ============= ============== ============= ==============
Figure                     1.4, 1.40 GHz 1.5, 1.40 GHz  1.4, 1.50 GHz 1.5, 1.50 GHz
========================== ============= ============== ============= ==============
Setup, SS                  +52.5 ps      +53.1 ps       +4.6 ps       +5.2 ps
Hold, FF                   +2.9 ps       +3.1 ps        +2.9 ps       +3.1 ps
Power, workload run        73.10 mW      73.10 mW       75.32 mW      75.32 mW
Power of the macros        43.19 mW      43.19 mW       43.27 mW      43.27 mW
Static IR drop             0.615%        0.615%         0.659%        0.659%
Register skew (sign-off)   39.76 ps      39.73 ps       39.76 ps      39.73 ps
Port skew                  23.81 ps      23.79 ps       23.81 ps      23.79 ps
Worst slew                 255 ps        259 ps         255 ps        259 ps
Cells placed               106,064       106,064        106,064       106,064
Spares used                0             28             0             28
Wire length (um)           1,253,942     1,254,724      1,253,942     1,254,724
Coverage, lines / branches 99.3 / 99.75% 99.33 / 99.75% 99.3 / 99.75% 99.33 / 99.75%
Mutants, all / control     100 / 95%     100 / 95%      100 / 95%     100 / 95%
Latencies, ratio / replay  51 / 56       51 / 56        51 / 56       51 / 56
DRC, LVS                   0, clean      0, clean       0, clean      0, clean
========================== ============= ============== ============= ==============
