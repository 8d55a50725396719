Test plan
=========

``sct`` is verified at its ports by two testbenches of the top module. The
main testbench (``tb/sct_tb.sv``) checks the function bit-exact against the
model, and the reset testbench (``tb/sct_reset_tb.sv``) checks the resets, the
register port and the credits. A third testbench (``tb/sct_macro_clock_tb.sv``)
runs the main one and also watches the replay buffer macros' pins (see Checks
beside the testbenches). Each run is one entry of plusargs and is named
after it (``test=traffic``). A run prints its progress and passes when its last
line is ``BENCH PASS``, with no ``BENCH FAIL``, error or failed assertion
before it.

The sign-off command runs the testbenches in Verilator, the main one in its
bench and gate-level checks and all three in the coverage and mutant checks.
``make sim`` runs every entry in the simulator from the four-state start, and
``make sim-random`` runs them from three random two-state start states.

Running a case
--------------

You build the reset testbench as the sign-off command does and run one case
with the core clock period added last:

.. code-block:: sh

   verilator --binary --timing --x-initial unique --x-assign unique \
       --timescale 1ns/1ps --top-module sct_reset_tb -o bench \
       $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
       tb/ICGx1_ASAP7_75t_R.sv models/ICGx8DC_ASAP7_75t_R.sv tb/fakeram7_256x256.sv \
       tb/sct_reset_tb.sv
   obj_dir/bench +test=first_cycle +period_ns=0.714

For a random start state, add ``+verilator+rand+reset+2 +verilator+seed+N``.
``+order=together``, ``core_first`` or ``port_first`` selects the power-up
order of any case, and ``+seed=N`` changes the testbench's own random traffic.

The reset testbench turns the design's assertions off at time zero and on
again after four ``core_clk`` and two ``cfg_clk`` edges, while both resets are
still asserted. From a random start, the reset synchronizers' outputs and the
registered unit resets hold random values until those edges, so the
assertions of ``sct_window`` would otherwise judge state that no reset has
reached yet (9 of 20 Verilator seeds stopped at 0 ns that way).

Main testbench
--------------

============================================== ============================================================
Run                                            Checks
============================================== ============================================================
``test=workload``                              Sustained workload at the nominal rates with 5,120-sample
                                               symbols, replays, and the figures of the goals
``test=loop``                                  Resampling, loop updates and replays on short symbols, with
                                               ratio steps across 2.0, against the model
``test=stress +seed=N``                        Random back-pressure, credits, stream masks and register
                                               writes in mid-symbol (seeds 1 to 3, seed 2 with ``cfg_clk``
                                               at 5.03 ns)
``test=overrun``                               Ready held low for 40,000 cycles without loss, then long
                                               enough to overtake a replay and lap live traffic
``test=latency``                               The directed worst case of the ratio and replay latencies
                                               (``tests/cases/latency_worst.txt``)
``test=framing``                               Packets, stream masks and symbol lengths that change around
                                               pending decisions and replays
``test=closes``                                Symbols that close back to back, the second while the first
                                               one's replay runs
``test=reset``                                 Reset values and register map, a core reset in mid-traffic
                                               with a read waiting, a core reset with the clock gates
                                               closed, decisions in a core reset, each reset in each cycle
                                               of a write, both resets in each order, and a replay from the
                                               padding after a core reset
``test=reset +seed=2 +verilator+rand+reset+2`` The same from a random start state in Verilator
============================================== ============================================================

Reset testbench
---------------

================================== ========================================================================
Run                                Checks
================================== ========================================================================
``test=registers``                 Reset values, masks, read-only and unmapped addresses, counters and
                                   ``CLEAR``, each reset alone and both in each order, and requests raised
                                   while the core is in reset
``test=credits``                   Decision traffic with six core resets in mid-traffic and both resets
                                   together, decisions during a core reset, one-stream symbols, drops at a
                                   full FIFO and a saturated drop counter
``test=traffic``                   Each reset alone and both in four orders while the ADC, the FFT port
                                   (ready random), the decisions and the register port all carry traffic,
                                   and a long core reset with a packet start in it
``test=stall``                     Core resets with the lanes stalled and the ADC idle, so that the clock
                                   gates are closed, a live overrun, ``STATUS`` bit 0 and its clear by a
                                   core reset
``test=sweep_core``,               The core reset, the port reset or both asserted in each ``core_clk``
``test=sweep_cfg``,                cycle of a write and of a read, from the request to the end of the
``test=sweep_both``                return to zero, and the next three accesses
``test=in_reset``                  Every core port offered a transfer in each cycle of a core reset (ready
                                   random, every beat held, one chain held, both resets), and requests
                                   raised and dropped inside a port reset
``test=first_cycle``               Register accesses in the first cycle after a port reset, a core reset
                                   that ends from 11 ``core_clk`` cycles before to 8 after the ``cfg_clk``
                                   edge that takes a request, ADC samples from the first cycle after a core
                                   reset with a packet start after exactly 20 samples, and decisions on the
                                   first credits
``test=power_up +order=O``         Power-up from a random start state (``+verilator+rand+reset+2``, seeds 1
                                   to 3). ``together`` releases both resets at their minimum lengths,
                                   ``core_first`` holds the port reset while the core runs a packet, and
                                   ``port_first`` holds the core reset while a read waits for it. A packet
                                   with decision and register traffic follows.
================================== ========================================================================

In every run of the reset testbench, monitors check the ports in each cycle
against the Interface specification (Clocks and resets, Function ports). A
port's output may still move for a few edges after a reset is first sampled
low, while the assertion passes the synchronizer and the registered fan-out,
so the checks in reset start at the edges given below.

================ ==========================================================================================
Port             Check in every cycle
================ ==========================================================================================
``dmN_credit``   Low from the 8th edge of a core reset. After the release, low until the 8th edge, then
                 high in exactly 8 consecutive cycles. The demapper never holds more than 8 credits, and
                 holds 8 again once its FIFO has drained.
``fftN_valid``   Low from the 8th edge of a core reset. No beat leaves before a packet start after a core
                 reset. A beat stays unchanged until it moves, and carries 16 times the packet's constant
                 input and ``fftN_first`` at each symbol start.
ADC input        A packet start during a core reset starts nothing (no beat, ``STATUS`` bit 2 low).
                 Decisions during a core reset return no credit and change no counter.
``cfg_ack``      Low from the 4th cycle of a port reset, and after it until a new request. Low while the
                 core is in reset, once the assertion has crossed (8 ``core_clk`` edges and 4 ``cfg_clk``
                 cycles). Rises only on a request, falls only after it, and ``cfg_rdata`` holds while it is
                 high.
Registers        Every read against the expected value. Where a reset cuts an access, either the old or the
                 new value is accepted, and the next read settles which.
================ ==========================================================================================

Reset cases
-----------

The requirements name the reset cases below. For each sentence the table gives
the runs of the reset testbench (the main testbench's where marked) and the
checks that cover it. Every reset has the minimum length of the Interface
specification (Clocks and resets) unless a case names a longer one.

========================== ==================================== ======================================================
Requirement                Runs                                 Checks
========================== ==================================== ======================================================
"what a reset of one clock ``test=registers``,                  After a core reset every register reads its reset
domain alone does"         ``test=traffic``, ``test=stall``,    value, the FIFOs return exactly 8 credits, no stale
                           ``test=credits``,                    sample leaves after closed clock gates, and the
                           ``test=sweep_cfg``, main             overrun flag is clear. After a port reset every
                           ``test=reset``                       register keeps its value and the core's beats and
                                                                credits go on. An access that a port reset cuts either
                                                                takes effect or is lost, and is never acknowledged.
"no port accepts a         ``test=in_reset``,                   Packet starts and decisions offered in each cycle of a
transfer while the logic   ``test=power_up +order=port_first``, core reset start nothing and return no credit.
behind it is in reset"     every run                            Requests raised inside a port reset are never
                                                                performed. The port checks above for ``dmN_credit``,
                                                                ``fftN_valid`` and ``cfg_ack``.
"each reset alone, in      ``test=traffic``, ``test=in_reset``, Each reset at a random point with the ADC, FFT,
mid-traffic"               ``test=credits``                     decision and register traffic running, then beats,
                                                                credits and every register.
"an access in the first    ``test=first_cycle``,                A request in the first ``cfg_clk`` cycle after a port
cycle after each reset     ``test=registers``, the sweeps       reset. Requests taken in each ``core_clk`` cycle
ends"                                                           around the end of a core reset: a read gives the reset
                                                                value, a write takes effect, and neither is
                                                                acknowledged before the release. The earliest packet
                                                                start and decisions on the first credits.
"each reset's minimum      every run                            Each reset is sampled low at exactly 16 ``core_clk``
length"                                                         edges or 4 ``cfg_clk`` edges, unless a case names a
                                                                longer one.
"at that length, alone and the sweeps, ``test=traffic``,        Alone in ``test=sweep_core`` and ``test=sweep_cfg``,
together"                  ``test=power_up``                    together in ``test=sweep_both``, in ``test=traffic``
                                                                (four orders) and at power-up.
"from a random start       ``test=power_up``,                   Three power-up orders from random starts in Verilator.
state"                     ``make sim-random``, main            ``make sim-random`` runs every case from three random
                           ``test=reset``                       two-state starts in the simulator. The sign-off
                                                                command runs the main testbench on the netlists from
                                                                random starts.
"in each cycle of a        the sweeps, ``test=first_cycle``     The reset asserted in each ``core_clk`` cycle of the
transfer between clocks"                                        request, the acknowledge and the read data, and the
                                                                core reset released in each cycle of the request's
                                                                crossing.
========================== ==================================== ======================================================

Checks beside the testbenches
-----------------------------

Three checks run the testbenches with additions of their own and leave the
testbench files as they are.

``make random-starts`` builds both testbenches in Verilator and runs the main
testbench's ``test=reset`` case and the three ``test=power_up`` orders on
seeds 1 to 20 from random starts, the power-up orders also with the reset
testbench's assertion control removed, so that the design's assertions judge
every edge. Its self-test removes the first-edge guard from the design's
assertions and passes only when runs fail.

``make macro-clock`` binds a counter into every replay buffer macro wrapper and
runs ``test=workload``. Each macro must be clocked in at most a quarter of the
cycles out of reset, since a chain writes one word every 21.9 cycles on
average and a replay reads at most one word every 5 cycles. A gate held open
clocks its macro in every cycle, which the testbench cannot see at the
ports. The self-test holds the gate of one macro of each chain open and passes
only when the check fails.

The macro clock testbench (``tb/sct_macro_clock_tb.sv``, top
``sct_macro_clock_tb``) runs the main testbench with a monitor bound into
every replay buffer macro, in the sign-off command's coverage and mutant
checks. Its runs are ``test=closes``, ``test=overrun`` and ``test=reset``, the
last also from a random start. In every cycle it holds each macro's enable and
clock edge to the clocking rule of the Specification (Buffer): at most one
write and one read per chain, writes in word order from word 0 after a reset,
reads only of words written since then, and an edge exactly with an access or
while the registered reset (modelled from ``core_rst_n``) or ``scan_en`` is
high. Accesses are judged against the chain's other accesses and the write
order rather than against the macro's own enable alone, so a gate held open is
caught although it raises that enable too. The monitor reads only the macro
pins and the signals at the top ports, so it also runs on the flattened
netlist of the mutant check.
Errors name the chain and the macro, and a run that judged no write, read or
reset fails. ``make macro-clock-bench-selftest`` builds it on a copy of the RTL
in which one fault can be switched on per run, and passes only when every run
passes without a fault and fails, naming the macro, with the enable of macro 3
of chain 0 held high, a gate enable held low, held high or without the reset,
and a macro clock pin held low. The script's ``--netlist`` option repeats this
on a sign-off mutant folder's netlist, with the draw's macro gate mutants.

A case that fails on the design stays in the testbench and is listed, with its
reason, among the open sign-off items (``signoff/pending``).
