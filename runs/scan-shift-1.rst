Scan shift 1: every chain of the final netlist
==============================================

This run shifted a pseudo-random pattern through all sixteen scan chains of
``build/sct/final.v``, the netlist that the ECO stage wrote in run
``route-2`` (the first run whose stitching stage writes
``build/sct/scan_chains.txt``). The ECO log gives the netlist's SHA-256 as
``8c5682ebdef2...``. ``make scan-shift`` ran the simulator from an unknown
start, with zero delays and the PDK's cell models, and with both resets held
and ``scan_en`` high. After 1,021 shift cycles the clocks were stopped and
every scan flop was read by hierarchical reference and compared with its
position in the chain file. The chains were then shifted out for another
1,021 cycles.

The script also checked the chain file against the netlist. Every scan flop
is in exactly one chain, and each SI pin is fed from the previous flop's QN
(or from ``scan_in``) through buffers and an even number of inverters. Chains
0 to 14 are clocked from ``core_clk`` and chain 15 from ``cfg_clk``. The 23
asynchronous flops of the reset synchronizers are in no chain.

======================== ====== ====== ================================= ====
Netlist                  Chains Flops  Result                            Time
======================== ====== ====== ================================= ====
``final.v``              16     15,275 pass                              22 s
Chain 7, one SI tied low 16     15,275 fail in chain 7 alone (expected)  26 s
Chain 15, flop bypassed  16     15,275 fail in chain 15 alone (expected) 24 s
======================== ====== ====== ================================= ====

Chains 0 to 14 hold 1,013 flops each and invert the pattern, because each
stage shows QN and the length is odd. Chain 15 holds 80 flops and does not
invert. The netlist of ``route-1`` had passed the same check with this chain
file before the rerun replaced it, because the stitching order did not
change.

.. code-block:: text

   scan-shift: chain 14 (core_clk): 1013 flops, stored state and shift out match, inverting: pass
   scan-shift: chain 15 (cfg_clk): 80 flops, stored state and shift out match, not inverting: pass
   scan-shift: PASS: 16 chains, 15275 flops shifted in, read back and shifted out, 22 s

Self-test
---------

``make scan-shift-selftest`` writes two broken copies of the same netlist and
passes only when each fails in its own chain, both in simulation and in the
structural check. In the first copy the SI pin at position 506 of chain 7 is
tied low. In the second, the SI pin at position 40 of chain 15 is fed from
the net before position 39, which bypasses that flop.

.. code-block:: text

   scan-shift: FAIL: chain 7: 1 link faults, first: position 506 is fed from constant 1'b0, expected flop g_chain[0].u_capture.wr_data[151]$_DFF_P_
   scan-shift: chain 7 (core_clk): 1013 flops, FAIL: 231 flops hold the wrong value (0 unknown), first at position 507; 494 of 1021 shift-out bits wrong (0 unknown), no chain length explains the stream
   scan-shift: self-test PASS: the tie in chain 7 failed the simulation and the structural check, and nothing else failed, 26 s
   scan-shift: chain 15 (cfg_clk): 80 flops, FAIL: 20 flops hold the wrong value (0 unknown), first at position 42; 522 of 1021 shift-out bits wrong (0 unknown), stream fits a length of 79, inverting
   scan-shift: self-test PASS: the bypass in chain 15 failed the simulation and the structural check, and nothing else failed, 24 s

The tied flop itself matched by chance (its expected bit was 0), so the first
wrong flop is the one behind it. The bypass shows up as a chain of 79 flops
whose output inverts.

Four-state check of the same netlist
------------------------------------

``make fourstate-final`` ran the four-state testbench on the same netlist from
an unknown start, with ``scan_en`` low and each reset held for its minimum
length (16 ``core_clk`` and 4 ``cfg_clk`` cycles). From the first edge after
each release it watched the control outputs of that clock domain
(``fftN_valid``, ``fftN_first``, ``fftN_replay`` and ``dmN_credit`` on
``core_clk``, ``cfg_ack`` on ``cfg_clk``) for 6,000 cycles, with an ADC
stream running, and the data of the first beat on each chain. ``scan_out`` is
not watched, because in function mode it shows the last flop of each chain,
and that can be a datapath register without reset.

=============================== ==========================================
Netlist                         Result
=============================== ==========================================
``final.v``                     pass, first beats at cycle 44, as in RTL
Decision 0 reset never asserted fail (expected), ``dm0_credit`` unknown from
                                the first cycle after release
=============================== ==========================================

The self-test (``make fourstate-final-selftest``) keeps the reset copy of
decision stream 0 from asserting, so that unit is never reset.

.. code-block:: text

   fourstate: 6000 cycles without an unknown control output
   FOURSTATE PASS
   fourstate: u_core_reset.rst[14] never asserts its reset in .../unreset/unreset.v
   FOURSTATE FAIL (11963 errors)
   fourstate: self-test PASS: unknown outputs found with u_core_reset.rst[14] never asserted

Not checked
-----------

Both simulations use zero delays, so they show the chains' connections and
the reset's reach but not shift timing, which static timing covers in the
shift mode. The PDK's behavioral models cover RVT cells only, so every L and
SL cell runs as a wrapper around its RVT twin of the same function. The
memories run on the testbench's own model. Capture cycles, each reset alone
and a random start state were not simulated on the netlist.
