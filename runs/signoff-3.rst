Sign-off 3 and 4: slack and electrical on route-4
=================================================

Both runs were ``signoff run signoff/sct.toml --only slack,electrical`` on the
final DEF, as CI runs them after routing. Sign-off 3 took the layout with 10%
ECO margins and sign-off 4 the one with 20%, which is ``route-4`` as
committed.

============ ========= ========== ========== ========================================
Run          Margins   Setup SS   Hold FF    Electrical
============ ========= ========== ========== ========================================
signoff-3    10%       +24.5 ps   +4.9 ps    fail: 2 pins over 320 ps at SS (327.7,
                                             323.8 ps)
signoff-4    20%       +24.6 ps   +5.0 ps    pass: worst slew 281.8 ps at SS
                                             (``hold39204/Y``)
============ ========= ========== ========== ========================================

.. code-block:: text

   signoff-3: fail slew/func/SS: 2 pins over; worst hold39216/Y 0.3277 ns (at most 0.32), hold39203/Y 0.3238 ns (at most 0.32)
   signoff-4: PASS  electrical   13 of 13 items passed, 1315 s
   signoff-4: PASS  slack        42 of 42 items passed, 1318 s
   signoff-4: SIGNOFF PARTIAL sct (not signed off): 2 passed; not run: lock, design, bench, ...

Slack is met in both modes at every corner. The other checks were not run on
``route-4``. The ECO touched 219 cells and 421 nets of ``route-3``'s routed
database, so the layout checks (routing, drc, lvs, ir) and the netlist checks
still need a whole run on it. The netlist was proved equal to the RTL
(``make equiv-final``) and passed the scan shift and four-state checks.
