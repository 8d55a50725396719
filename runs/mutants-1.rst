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
