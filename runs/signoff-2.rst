Sign-off 2: make signoff from a clean checkout, on route-3
==========================================================

This run was ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a fresh clone
of the repository, after its CI script had built the layout from the RTL.
Make merged the GDS and drew the picture, ran the whole sign-off command
(91 minutes), then every own check. The clone's layout was ``route-3``: its
final netlist had the same SHA-256 (``46e8199e6996...``) as the one built in
the working tree, so the flow repeats exactly from a clean checkout. The run
wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL sct (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which lies outside the place
where the locked limits are found. Every other check passed but electrical.

=========== ======= ====================================================
Check       Result  Figure or finding
=========== ======= ====================================================
bench       pass    15 of 15 runs
coverage    pass    98.7% of lines, 98.5% of branches
mutants     pass    100% of 30, 95% of 20 in control
gatesim     pass    synthesized and final netlists
equiv, rtl  pass    scan_en held at 0
structure   pass    two unread stream-mask bits, listed with their reason
crossings   pass    10 of 10 items
placement   pass    102,056 cells, 65.6% of the core
routing     pass    0 router violations
power       pass    132.0 mW, 102.8 mW of it in the macros
ir          pass    4.0 mV, 0.58% of the supply (limit 2%)
drc         pass    0 violations, 93,511 markers of stock rules
lvs         pass    the macros as black boxes
slack       pass    setup +24.6 ps SS, hold +4.9 ps FF, function mode;
                    setup +3.28 ns in shift mode
clocks      pass    port skew 30.5 ps
electrical  fail    3 pins over the 320 ps slew limit at SS
goals       pass    replay 5,173 cycles, latencies 51 and 56 cycles
=========== ======= ====================================================

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst hold39216/Y 0.3277 ns (at most 0.32), hold39129/Y 0.3259 ns (at most 0.32)

The own checks that ``make signoff`` ran after the command all passed:
``own-checks`` (utilization, SLVT share, register skew, macro lead, insertion
delay, clock slew), ``scan-shift``, ``fourstate``, ``fourstate-final``,
``equiv-final``, and the self-tests of the first three, each failing on its
broken input as it must. The target exited 1, because the sign-off verdict
was FAIL.

The three pins are hold delay cells on wires to the macros. The flow's own
extraction had passed them, because the sign-off command extracts with
coupling capacitance and reads slews about 15% higher on these nets. The ECO
stage repairs with a margin since ``route-4``.
