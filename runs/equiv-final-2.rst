Equivalence 2: a faster self-test
=================================

This run took ``build/sct/final.v`` of ``route-4`` (SHA-256
``934962c7a6fc...``, as the ECO log wrote it) through ``make equiv-final``
and then ``make equiv-final-selftest``, with 8 threads. A whole sign-off run
was active on the machine at the same time, with a load of about 20 on 15
cores.

The routed netlist was proved equivalent to the RTL in 66 s, and in 73 s
when the self-test ran it again:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

Cause
-----

In ``equiv-final-1`` the self-test took 593 s of its 900 s budget, so on a
busy machine it could end with no answer. The planted change is not what
takes the time. Three quite different changes of the ``route-4`` netlist
took about as long as the old one. In each of these runs the staged proof,
which follows the netlists that synthesis writes at each stage, gave up after
five tries and about 110 s. The equivalence checker then tried a second proof,
with registers matched freely, for about 200 s. That proof cannot close on a
changed netlist, and it ran twice before the search for a failing trace from
reset gave the verdict. Once it started, that search needed less than 30 s.

Fix
---

The self-test's job file is the proof's job file with one search setting
added, which starts the search for a failing trace as soon as the staged
proof gives up (the setting is in ``tools/``). It only steers the search.
The claim is unchanged (the same mode, reset, constants and treatment of x),
and a pass would still need the checker's certificate, so the setting cannot
turn a changed netlist into a pass. With the setting alone, the old change of
``equiv-final-1`` was found different in 134 s.

The planted change is now shallow and confined to one port. The recipe
follows ``dm0_credit`` back through its buffers to the first inverter,
requires one load on each net along the way and a register in front of the
inverter, and makes that inverter a ``BUFx2`` of the same threshold voltage.
The credit port is then inverted in every state, so it differs in the first
cycle after the reset, and no other compare point can differ. The recipe fails
when it finds no such inverter, when the copy differs from the netlist in any
line but the planted one, and when the checker exits with anything but 1 or
reports its first difference anywhere but ``dm0_credit``.

.. code-block:: text

   selftest: _114293_ between \g_stream[0].u_decision.dm_credit$_DFF_P_ and port dm0_credit changed from INVx1_ASAP7_75t_L to BUFx2_ASAP7_75t_L
   Verdict: NOT-EQUIVALENT (exit 1)
   selftest: exit 1 after 117 s
   selftest: PASS, the doctored netlist was found different at dm0_credit

The checker found the first difference at ``dm0_credit``, 33 ticks into its
trace, just after the reset.

Results
-------

=========== ======================================== ============ ==== =====
Netlist     Planted change                           Search       Exit Time
=========== ======================================== ============ ==== =====
``route-1`` AND2 to OR2 before ``wr_data[218]``      as the proof 1    593 s
``route-4`` AND2 to OR2 before ``wr_data[218]``      as the proof 1    615 s
``route-4`` inverter to buffer before ``cfg_ack``    as the proof 1    606 s
``route-4`` inverter to buffer before ``dm0_credit`` as the proof 1    554 s
``route-4`` AND2 to OR2 before ``wr_data[218]``      trace first  1    134 s
``route-4`` inverter to buffer before ``dm0_credit`` trace first  1    117 s
``route-4`` none (``make equiv-final``)              as the proof 0    66 s
=========== ======================================== ============ ==== =====

The row at 117 s is ``make equiv-final-selftest``, at 13% of its budget,
and the last row is ``make equiv-final``. The other rows on ``route-4`` were
single runs of the checker on copies made in a scratch folder.

Limits
------

The self-test shows that the claim of ``make equiv-final`` can fail and that
its staged proof does not accept a changed netlist. Because of the added
search setting, it does not show that the proof's own search finds a
difference within the budget, which took about 600 s in the rows above.

An inverted output tests the comparison at the ports and the reset, not the
matching of registers deep inside the block. The old change in the write data
of the replay buffer is still refuted with the new setting, but the target no
longer plants it.

The suspect cell that the checker named in every changed run,
``u_cfg_port.cfg_ack``, is not the planted one, so its diagnosis was not
used. About 110 s of the 117 s go to the five tries of the staged proof, and
that part will grow on a slower machine.
