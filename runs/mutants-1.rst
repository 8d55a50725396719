Mutants 1: first mutant draw on the full bench
===============================================

``signoff run signoff/sct.toml --only mutants`` ran on the eleven runs of the
top-level testbench and the six of the reset bench (413 s).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 413 s
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

======================== ======== =====
Draw                     Caught   Bar
======================== ======== =====
All modules (30)         27       26
Control logic (20)       19       14
======================== ======== =====

Four mutants survived:

* ``sct_nco.sv:411``, bit 6 of ``symbol_position`` stuck at 0 in the
  symbol-end test, and the whole test stuck at 1.
* ``sct_capture.sv:96``, the zero padding of the word that the packer closes
  at a start strobe, inverted in bit 0.
* ``sct_estimator.sv:468``, a constant of the leading-one tree that gives the
  normalization shift.

Each needs a better test. They are listed as open until the bench catches
them. The same runs also passed in the team's simulator from zeros
(``make sim``, 17 of 17) and from three random two-state starts
(``make sim-random``, 51 of 51).

Better tests
------------

Three new cases, added to existing runs, catch three of the survivors:

* ``test=framing`` ends with an odd symbol length (65 outputs), whose
  replays need the symbol-end test at position 64 (REPLAY_COUNT read 0x0c
  instead of 0x0d under the mutant).
* ``test=reset`` ends with a replay of a packet's first symbol whose taps
  cross the zero padding of the word closed at the start strobe; the bench now
  models that padding as zeros, as the specification says.
* ``test=loop`` ends with five closes whose denominators are 41, 42, 43, 44
  and 49 bits long, chosen so that a wrong normalization shift changes the
  quotient.

A rerun of the draw gave 100% over all modules and 95% in control logic. The
one survivor, the symbol-end test stuck at 1, differs from the design only in
the cycle of the first live advance after a core reset, when no record is
valid yet, so no port shows it for any symbol length that the specification
allows (32 to 5,120). It is left as a survivor with that reason.
