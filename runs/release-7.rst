release-7: release 1.6 from a clean clone
=========================================

A clean clone of the repository at ``33a4a3e``, beside the project's locked
files (copied in as the README says) and with an empty build folder, rebuilt
route-10 with ``make build/sct/final.gds build/sct/final.png`` in 24
minutes. Every file equals the working build's (SHA-256, first 12 digits):

============== ============== ==============
File           Working build  Clean clone
============== ============== ==============
``synth.v``    8836bf895826   8836bf895826
``final.v``    494ef1d7444b   494ef1d7444b
``final.def``  2f14ea6ff2b2   2f14ea6ff2b2
``final.gds``  60c8ed975caf   60c8ed975caf
============== ============== ==============

The clone then took the later commits up to ``bee7918``, which change
documents and records only, and ran ``make signoff SIGNOFF_FLAGS=--release``
there: both configurations with ``--release`` side by side, and every own
check beside them.

Both configurations gave SIGNOFF PASS with ``--release``, 29 checks passed
each, among them the record check (21 of 21 figures within 2% of
``signoff-15`` and ``signoff-16``), and all 15 own checks passed beside
them. ``make signoff`` ended with exit 0 after 79 minutes; the whole run,
layout included, took 103 minutes.

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sct_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +39.5 ps at 1.40 GHz and +4.2 ps at 1.50 GHz, hold +3.0 ps at FF,
power 73.20 and 75.42 mW, as in ``signoff-15`` and ``signoff-16``. At the
release bars, on the design's own benches alone, lines are 98.96%, branches
96.74%, all mutants 96.67% (29 of 30) and control 95% (19 of 20). Two
mutants survive there, as in release 1.5: the one that holds a replay buffer
macro's clock gate open (``g_chain[0].u_buffer.g_macro[3].write_here`` stuck
at 1; the macro clock testbench catches it in every whole run) and the
control survivor in ``u_nco.is_end``. The points that the design's own benches
leave unreached (11 lines, 14 branches) are the replay controller's choices
of ``signoff-15`` and a few that the other benches reach in the whole runs
(``sct_nco.sv`` line 153, ``sct_estimator.sv`` line 557,
``sct_replay_ctrl.sv`` lines 239 and 283).

Views
-----

``make views`` and ``make check_views`` in the working checkout on route-10,
against the timing folders of ``signoff-15`` and ``signoff-16``
(``SIGNOFF_TIMING``, ``SIGNOFF_TIMING_1500``, ``RUN=route-10``): both passed.

::

   handoff_arcs: wrote build/sct/views/arcs_1500.txt with 24 rows at core_clk 666 ps, largest residual +5.6 ps (adc0_valid hold SS)
   handoff_arcs: wrote build/sct/views/arcs_1400.txt with 24 rows at core_clk 714 ps, largest residual +5.6 ps (adc0_valid hold SS)
   check_views: 1.50 GHz: the slow view gives core_clk a minimum period of 658.9 ps against 666 ps (+7.1 ps)
   check_views: 1.40 GHz: the slow view gives core_clk a minimum period of 658.9 ps against 714 ps (+55.1 ps)
   check_views: PASS

Manifest
--------

::

   # Run: route-10
   # Layout: build/sct/final.odb, final.v SHA-256 494ef1d7444b5ada52746eaba4f3025aa37f428403828bab37c7a094edcd6397
   gds            sct.gds            60c8ed975cafc8f5d68fa600955ee4083f2de0e3309e47a5e90e0d349ddbbad0
   lef            sct.lef            5070d2ca052c44b9a6a5531060ad5d35cfe53f80228886adf996fd3dd0c8c65f
   liberty_ss     sct_slow.lib       4e16d6bf92ff2781c854ee178a1527ca8918adc6d9c76099ae801a33d32ad38b
   liberty_ff     sct_fast.lib       d08fc121880e0bb2249f5c35d211fd756432d8a56b92d44584baa5723f953420
   netlist        sct.v              494ef1d7444b5ada52746eaba4f3025aa37f428403828bab37c7a094edcd6397
   spef           sct.spef           72762894df21b5e2ac6a59219645f361466db2673bfef80bbe864af37764ec5c

The views of release 1.6 differ from those of release 1.5 in every file,
since route-10 is a new layout; the outline, pins and supply straps in the
LEF are route-9's.

The new tests on release 1.5
----------------------------

The three tests of the mended faults, run alone in the simulator on release
1.5's RTL (release 1.4's RTL with ECO 1's RTL patch) and on release 1.6's:

==================== ==================================================== =====
Test                 Release 1.5                                          1.6
==================== ==================================================== =====
``replay_point``     BENCH FAIL, 12 errors ("replay of symbol 6 leaves    PASS
                     after 933 live outputs, expected right after live
                     output 931")
``replay_overtaken`` BENCH FAIL, 1 error ("no live beat in 3,500 cycles   PASS
                     after the stall, STATUS 0x00000001")
``middle_last``      BENCH FAIL, 12 errors (no replay of the first        PASS
                     symbol, replayed samples of the wrong symbol)
==================== ==================================================== =====

The scan shift check with the used list fails on release 1.5's ECO netlist,
rebuilt from commit ``89f0bbd`` (GDS ``87e544a85455``, as released):
``used spare flop spare_053_flop_1 is in no chain``. On route-10 it passes
with all 16 chains and 15,250 flip-flops.
