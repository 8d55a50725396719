Sign-off 1: whole run on route-2
================================

This was the first whole ``signoff run signoff/sct.toml`` (``-j 6``, 92
minutes) on a routed layout, the final DEF and GDS of ``route-2``. The
pending list still held the rows written before routing, so every check that
passed under such a row was reported as a failure of the list, not of the
design, and the verdict was SIGNOFF FAIL. Three checks failed on the design
itself and stood open under their rows.

.. code-block:: text

   SIGNOFF FAIL sct (not signed off): 11 passed; failed: gatesim, equiv, rtl, crossings, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks; open: structure, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

=========== ======= ====================================================
Check       Result  Figure or finding
=========== ======= ====================================================
lock        pass
design      pass
bench       pass    15 of 15 runs
coverage    pass    98.7% of lines, 98.5% of branches
mutants     pass    100% of 30, 95% of 20 in control
gatesim     pass    synthesized and final netlists, random and ones
size        pass    88,730 synthesized cells
equiv       pass    scan_en held at 0, scan_out not compared
rtl         pass    2,769 of 50,867 compare points on 20,000 random cycles
structure   open    ``dm0_streams[0]`` and ``dm1_streams[1]`` unread
crossings   pass    10 of 10 items
placement   pass    102,033 cells, 65.6% of the core
macros      pass
grid        pass
routing     pass    0 router violations
power       pass    132.0 mW, 102.8 mW of it in the macros
ir          pass    4.0 mV, 0.58% of the supply (limit 2%)
drc         pass    0 violations, 93,473 markers of rules that stock
                    blocks break, on 198 of 988 windows
lvs         pass    the macros as black boxes with their LEF pins
corners     pass    one set of RC rules for both corners
parasitics  pass
slack       pass    setup +24.6 ps SS, hold +4.9 ps FF (function mode)
clocks      pass    port skew 30.5 ps
electrical  open    39 pins over the 320 ps slew limit at SS
sdc         pass
constrained pass
exceptions  pass
goals       pass    replay 5,173 cycles, latencies 51 and 56 cycles
record      open    no ``runs/signoff.csv`` yet
=========== ======= ====================================================

The slew misses were hold delay cells (``HB1xp67``) that drive long wires to
the macros' pins, the worst 484 ps::

   fail slew/func/SS: 39 pins over; worst hold46701/Y 0.4841 ns (at most 0.32), hold46679/Y 0.477 ns (at most 0.32)

The ECO stage now repairs slew and capacitance on the extracted wires before
setup and hold, with the delay cells free to be sized up. The unread inputs
are listed under ``[[allow]]`` with their reason, which the interface
specification now states. Run ``signoff-2`` checks both on ``route-3``.

The one surviving control mutant (``symbol_position != '0`` stuck at 1 in
``sct_nco``) changes only the first live advance after a core reset, before
any symbol is recorded, and no port shows it.
