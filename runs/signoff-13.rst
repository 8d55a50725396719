signoff-13 and signoff-14: whole runs of ECO 1 at both grades
=============================================================

Both ECO 1 configurations ran whole with ``--record`` in the working
checkout, beside the locked limits and with nothing open, side by side on
ECO 1's layout (``eco-1``: DEF ``0ca3a4d704cb``, GDS ``87e544a85455``) at
commit ``c619def`` (the record rows and documents of ``1ba1efe`` were
written during the runs; sign-off reads none of the documents):

* ``signoff-13``: ``signoff run signoff/sct_eco1.toml --record -j 7``, the
  1.40 GHz grade (714 ps), SIGNOFF PASS.
* ``signoff-14``: ``signoff run signoff/sct_eco1_1500.toml --record -j 7``,
  the 1.50 GHz grade (666 ps), SIGNOFF PASS.

A CI trial from a clean clone ran beside them for 44 minutes (``ci-6``), so
both took about 92 minutes instead of 70. A first pair of runs was stopped
after 17 minutes, when its frozen check failed: the configuration still
excepted the first patch's mode-bit flop (``spare_050_flop_0``), so the new
one's clock pin counted as a change to the frozen tree. Commit ``bdad29f``
names ``spare_053_flop_1``. Each run wrote its 19 figures to
``runs/signoff.csv`` (rows ``sct_eco1`` and ``sct_eco1_1500``) in commit
``1ba1efe``, which the release runs compare against.

::

   PASS  frozen       8 of 8 items passed, 779 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        42 of 42 items passed, 3310 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 665 s
   PASS  slack        42 of 42 items passed, 3790 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sct_eco1_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

Release 1.4's figures are those of ``signoff-11`` and ``signoff-12`` on
route-9 (``report.json`` of each run).

=============================== ================= ================= ================= =================
Figure                          signoff-11        signoff-13        signoff-12        signoff-14
                                (1.4, 1.40 GHz)   (1.5, 1.40 GHz)   (1.4, 1.50 GHz)   (1.5, 1.50 GHz)
=============================== ================= ================= ================= =================
Setup, function mode, SS        +52.5 ps          +53.1 ps          +4.6 ps           +5.2 ps
Setup, function mode, TT / FF   +108.3 / +138.0   +109.4 / +138.1   +60.4 / +90.1     +61.5 / +90.2
Hold, SS / FF                   +22.5 / +2.9 ps   +22.5 / +3.1 ps   +22.5 / +2.9 ps   +22.5 / +3.1 ps
Setup, shift mode, SS           +3,303 ps         +3,303 ps         +3,303 ps         +3,303 ps
Power, workload run (TT)        73.10 mW          73.10 mW          75.32 mW          75.32 mW
Power of the macros             43.19 mW          43.19 mW          43.27 mW          43.27 mW
Clock network power             5.58 mW           5.58 mW           5.98 mW           5.98 mW
Register clock skew             39.76 ps          39.73 ps          39.76 ps          39.73 ps
Port skew, core_clk             23.81 ps          23.79 ps          23.81 ps          23.79 ps
Static IR drop                  0.615%            0.615%            0.659%            0.659%
DRC                             0                 0                 0                 0
Cells placed, cell area         106,064, 15,769   106,064, 15,769   106,064, 15,769   106,064, 15,769
Cells added, removed, resized,  not judged        0, 0, 0, 0        not judged        0, 0, 0, 0
moved
Nets rerouted                   not judged        71                not judged        71
Wire length, vias               1,253,942 um,     1,254,724 um,     1,253,942 um,     1,254,724 um,
                                1,158,902         1,159,675         1,158,902         1,159,675
Cells synthesized, registers    87,188, 15,294    87,986, 15,295    87,188, 15,294    87,986, 15,295
Coverage, lines / branches      99.3% / 99.75%    99.33% / 99.75%   99.3% / 99.75%    99.33% / 99.75%
Mutants, all / control          100% / 95%        100% / 95%        100% / 95%        100% / 95%
Ratio / replay latency (worst)  51 / 56 cycles    51 / 56 cycles    51 / 56 cycles    51 / 56 cycles
Replay of 5,120 samples         5,173 cycles      5,173 cycles      5,173 cycles      5,173 cycles
=============================== ================= ================= ================= =================

The worst setup path at both grades is still the decision input
``dm1_y_i[10]``; it gained 0.55 ps, and the worst hold path at FF gained
0.16 ps, from the rerouted nets' coupling. No path through the change is the
design's worst (``eco-1``: +8.45 ps at 666 ps at the thinnest). Power, the
drop and the clock figures are release 1.4's within a microwatt or a
hundredth of a picosecond; the spare cells were already powered and placed.
The synthesis figures are those of the patched RTL's own synthesis, which
sign-off's equivalence check proves the ECO's netlist equal to.

At the release bars, judged on the design's own benches alone, lines are
98.8%, branches 98.5% (1.40 GHz) and 99.0% (1.50 GHz), all mutants 96.7%
and control 95%. The one survivor is release 1.4's, in ``u_nco.is_end``. Of
the 51 mutants drawn, five fell in the register file, two of them on changed
lines (the replay counter's clear, the overtake count's increment), and all
five were caught.

Not checked here
----------------

- The record check compares nothing in a ``--record`` run; the release
  runs do that (``release-6``).
- The design's benches include the read-to-clear run, whose sum check has
  the weakness listed in ``eco-1``.
