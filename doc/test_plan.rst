Test plan
=========

``sct`` is verified at its ports by two testbenches of the top module. The
main testbench (``sct_tb``) checks the function bit-exact against the model,
and the reset testbench (``sct_reset_tb``) checks the resets, the register
port and the credits. A third testbench (``sct_macro_clock_tb``) runs the main
one and also watches the replay buffer macros' pins (see Checks beside the
testbenches).

The testbench files in ``tb/`` are kept as released with release 1.4. The
tests and expectations added since then stand in one patch per testbench,
``tests/bench/sct_tb.patch`` and ``tests/bench/sct_reset_tb.patch``, and
``make bench-src`` applies them to copies in ``build/bench/tb``. Every run of
this plan uses those copies. The design description (``design.json``) and the
sign-off configurations name them, and ``make bench``, ``make sim`` and the
other targets that simulate write them first. The macro clock testbench has no
patch, because it takes the main testbench from the same folder. A change to a
testbench goes into its patch, written with ``diff -u`` against the file in
``tb/``.

Each run is one entry of plusargs and is named after it (``test=traffic``).
The main testbench also takes a comma-separated list of tests after
``+test=`` and runs each of them from its own power-on, with its own
watchdog. A run prints its progress and passes when its last line is
``BENCH PASS``, with no ``BENCH FAIL``, error or failed assertion before it.

The sign-off command runs the testbenches in Verilator, the main one in its
bench and gate-level checks and all three in the coverage and mutant checks.
``make sim`` runs every entry in the simulator from the four-state start, and
``make sim-random`` runs them from three random two-state start states.

Running a case
--------------

You write the patched copies, build the reset testbench in Verilator and run
one case with the core clock period added last:

.. code-block:: sh

   make bench-src
   verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique \
       --timescale 1ns/1ps --top-module sct_reset_tb -o bench \
       $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
       tb/ICGx1_ASAP7_75t_R.sv models/ICGx8DC_ASAP7_75t_R.sv tb/fakeram7_256x256.sv \
       build/bench/tb/sct_reset_tb.sv
   obj_dir/bench +test=first_cycle +period_ns=0.714

The main testbench is built in the same way from its reference package and
its own file, and reads its data from ``tests/cases``, so run it from the top
of the repository:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique \
       --timescale 1ns/1ps --top-module sct_tb -o bench \
       $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
       tb/ICGx1_ASAP7_75t_R.sv models/ICGx8DC_ASAP7_75t_R.sv tb/fakeram7_256x256.sv \
       build/bench/tb/sct_ref_pkg.sv build/bench/tb/sct_tb.sv
   obj_dir/bench +test=replay_point,middle_last +period_ns=0.714

``-Wno-fatal`` keeps Verilator's warnings on the testbenches (widths and
delays) from stopping the build. Both builds write ``obj_dir``, so build one
testbench at a time or give each a folder of its own with ``--Mdir``.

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

============================================================= ==========================================================
Run                                                           Checks
============================================================= ==========================================================
``test=workload``                                             Sustained workload at the nominal rates with 5,120-sample
                                                              symbols, replays, and the figures of the goals
``test=loop``                                                 Resampling, loop updates and replays on short symbols,
                                                              with ratio steps across 2.0, against the model
``test=stress +seed=N``                                       Random back-pressure, credits, stream masks and register
                                                              writes in mid-symbol (seeds 1 to 3, seed 2 with
                                                              ``cfg_clk`` at 5.03 ns)
``test=overrun``                                              Ready held low for 40,000 cycles without loss, then long
                                                              enough to overtake a replay and lap live traffic
``test=latency``                                              The directed worst case of the ratio and replay latencies
                                                              (``tests/cases/latency_worst.txt``)
``test=framing``                                              Packets, stream masks and symbol lengths that change
                                                              around pending decisions and replays
``test=closes``                                               Symbols that close back to back, the second while the
                                                              first one's replay runs
``test=reset``                                                Reset values and register map, a core reset in mid-traffic
                                                              with a read waiting, a core reset with the clock gates
                                                              closed, decisions in a core reset, each reset in each
                                                              cycle of a write, both resets in each order, and a replay
                                                              from the padding after a core reset
``test=reset +seed=2 +verilator+rand+reset+2``                The same from a random start state in Verilator
``test=read_clear,replay_point,replay_overtaken,middle_last`` The four tests below in turn, each from its own power-on.
                                                              Sign-off runs them as one entry, because its design check
                                                              takes at most 12 runs of the main testbench.
``test=read_clear``                                           Read-to-clear counters: the reads of each counter
                                                              register, added up, against the events caused at the ports
                                                              (see Read-to-clear counters)
``test=replay_point``                                         ``SYMBOL_LENGTH`` 128 with the ADC valid in every cycle,
                                                              and 20 updates, each starting a replay, whose last
                                                              decisions fall at each of the ten sample positions of a
                                                              word twice. Every replay must leave right after live
                                                              output u - 1 (u read in ``UPDATE_INDEX``) on both chains.
``test=replay_overtaken``                                     A replay of a 5,120-sample symbol whose first word is
                                                              close to being overwritten, overtaken while ready is held
                                                              low for 2,500 cycles at the nominal ADC rate. ``STATUS``
                                                              must read 0x4 and ``EVENT_COUNT`` one overtaken replay,
                                                              and live output must resume at u, bit-exact.
``test=middle_last``                                          ``MIDDLE`` = ``SYMBOL_LENGTH`` - 1 at lengths 41, 67 and
                                                              320, with the ADC valid in every cycle and five updates
                                                              per packet that each start a replay. The first symbol of
                                                              each packet must be requested, and every replay must carry
                                                              the candidate's own samples from P'(0).
============================================================= ==========================================================

Reset testbench
---------------

+------------------------------------+--------------------------------------------------------------------------+
| Run                                | Checks                                                                   |
+====================================+==========================================================================+
| ``test=registers``                 | Reset values, masks, read-only and unmapped addresses, counters and      |
|                                    | ``CLEAR``, each reset alone and both in each order, and requests raised  |
|                                    | while the core is in reset                                               |
+------------------------------------+--------------------------------------------------------------------------+
| ``test=credits``                   | Decision traffic with six core resets in mid-traffic and both resets     |
|                                    | together, decisions during a core reset, one-stream symbols, drops at a  |
|                                    | full FIFO and a saturated drop counter                                   |
+------------------------------------+--------------------------------------------------------------------------+
| ``test=traffic``                   | Each reset alone and both in four orders while the ADC, the FFT port     |
|                                    | (ready random), the decisions and the register port all carry traffic,   |
|                                    | and a long core reset with a packet start in it                          |
+------------------------------------+--------------------------------------------------------------------------+
| ``test=stall``                     | Core resets with the lanes stalled and the ADC idle, so that the clock   |
|                                    | gates are closed, a live overrun, ``STATUS`` bit 0 and its clear by a    |
|                                    | core reset                                                               |
+------------------------------------+--------------------------------------------------------------------------+
| ``test=sweep_core``,               | The core reset, the port reset or both asserted in each ``core_clk``     |
| ``test=sweep_cfg``,                | cycle of a write and of a read, from the request to the end of the       |
| ``test=sweep_both``                | return to zero, and the next three accesses                              |
+------------------------------------+--------------------------------------------------------------------------+
| ``test=in_reset``                  | Every core port offered a transfer in each cycle of a core reset (ready  |
|                                    | random, every beat held, one chain held, both resets), and requests      |
|                                    | raised and dropped inside a port reset                                   |
+------------------------------------+--------------------------------------------------------------------------+
| ``test=first_cycle``               | Register accesses in the first cycle after a port reset, a core reset    |
|                                    | that ends from 11 ``core_clk`` cycles before to 8 after the ``cfg_clk``  |
|                                    | edge that takes a request, ADC samples from the first cycle after a core |
|                                    | reset with a packet start after exactly 20 samples, and decisions on the |
|                                    | first credits                                                            |
+------------------------------------+--------------------------------------------------------------------------+
| ``test=power_up +order=O``         | Power-up from a random start state (``+verilator+rand+reset+2``, seeds 1 |
|                                    | to 3). ``together`` releases both resets at their minimum lengths,       |
|                                    | ``core_first`` holds the port reset while the core runs a packet, and    |
|                                    | ``port_first`` holds the core reset while a read waits for it. A packet  |
|                                    | with decision and register traffic follows.                              |
+------------------------------------+--------------------------------------------------------------------------+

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
``cfg_ack``      Low from the 4th cycle of a port reset, and after it until a new request. Low from the 5th
                 ``cfg_clk`` cycle of a core reset (the cycle of the assertion is the first) until the
                 first acknowledge driven after the release, so a minimum-length core reset, which has
                 ended by then, is judged after its release. Rises only on a request, falls only after it,
                 and ``cfg_rdata`` holds while it is high. Each run prints how many core resets and
                 ``cfg_clk`` cycles it judged.
Registers        Every read against the expected value. Where a core reset meets an access, the cycle of
                 its acknowledge decides. An acknowledge before the reset or in its first four ``cfg_clk``
                 cycles is of an access performed before the reset: a read returns the value from before
                 it, and the reset clears a write. A later one is of an access performed after the release:
                 a read returns the value after the reset, and a write takes effect. Where a port reset
                 cuts a write, either the old or the new value is accepted, and the next read settles
                 which.
================ ==========================================================================================

Reset cases
-----------

The requirements name the reset cases below. For each sentence the table gives
the runs of the reset testbench (the main testbench's where marked) and the
checks that cover it. Every reset has the minimum length of the Interface
specification (Clocks and resets) unless a case names a longer one.

+----------------------------+--------------------------------------+--------------------------------------------------------+
| Requirement                | Runs                                 | Checks                                                 |
+============================+======================================+========================================================+
| "what a reset of one clock | ``test=registers``,                  | After a core reset every register reads its reset      |
| domain alone does"         | ``test=traffic``, ``test=stall``,    | value, the FIFOs return exactly 8 credits, no stale    |
|                            | ``test=credits``,                    | sample leaves after closed clock gates, and the        |
|                            | ``test=sweep_cfg``, main             | overrun flag is clear. After a port reset every        |
|                            | ``test=reset``                       | register keeps its value and the core's beats and      |
|                            |                                      | credits go on. An access that a port reset cuts either |
|                            |                                      | takes effect or is lost, and is never acknowledged.    |
+----------------------------+--------------------------------------+--------------------------------------------------------+
| "no port accepts a         | ``test=in_reset``,                   | Packet starts and decisions offered in each cycle of a |
| transfer while the logic   | ``test=power_up +order=port_first``, | core reset start nothing and return no credit.         |
| behind it is in reset"     | every run                            | Requests raised inside a port reset are never          |
|                            |                                      | performed. The port checks above for ``dmN_credit``,   |
|                            |                                      | ``fftN_valid`` and ``cfg_ack``.                        |
+----------------------------+--------------------------------------+--------------------------------------------------------+
| "each reset alone, in      | ``test=traffic``, ``test=in_reset``, | Each reset at a random point with the ADC, FFT,        |
| mid-traffic"               | ``test=credits``                     | decision and register traffic running, then beats,     |
|                            |                                      | credits and every register.                            |
+----------------------------+--------------------------------------+--------------------------------------------------------+
| "an access in the first    | ``test=first_cycle``,                | A request in the first ``cfg_clk`` cycle after a port  |
| cycle after each reset     | ``test=registers``, the sweeps       | reset. Requests taken in each ``core_clk`` cycle       |
| ends"                      |                                      | around the end of a core reset: a read gives the reset |
|                            |                                      | value, a write takes effect, and neither is            |
|                            |                                      | acknowledged before the release. The earliest packet   |
|                            |                                      | start and decisions on the first credits.              |
+----------------------------+--------------------------------------+--------------------------------------------------------+
| "each reset's minimum      | every run                            | Each reset is sampled low at exactly 16 ``core_clk``   |
| length"                    |                                      | edges or 4 ``cfg_clk`` edges, unless a case names a    |
|                            |                                      | longer one. The ``cfg_ack`` check judges the           |
|                            |                                      | minimum-length core resets too (107 of them in         |
|                            |                                      | ``test=sweep_core``).                                  |
+----------------------------+--------------------------------------+--------------------------------------------------------+
| "at that length, alone and | the sweeps, ``test=traffic``,        | Alone in ``test=sweep_core`` and ``test=sweep_cfg``,   |
| together"                  | ``test=power_up``                    | together in ``test=sweep_both``, in ``test=traffic``   |
|                            |                                      | (four orders) and at power-up.                         |
+----------------------------+--------------------------------------+--------------------------------------------------------+
| "from a random start       | ``test=power_up``,                   | Three power-up orders from random starts in Verilator. |
| state"                     | ``make sim-random``, main            | ``make sim-random`` runs every case from three random  |
|                            | ``test=reset``                       | two-state starts in the simulator. The sign-off        |
|                            |                                      | command runs the main testbench on the netlists from   |
|                            |                                      | random starts.                                         |
+----------------------------+--------------------------------------+--------------------------------------------------------+
| "in each cycle of a        | the sweeps, ``test=first_cycle``     | The reset asserted in each ``core_clk`` cycle of the   |
| transfer between clocks"   |                                      | request, the acknowledge and the read data, and the    |
|                            |                                      | core reset released in each cycle of the request's     |
|                            |                                      | crossing.                                              |
+----------------------------+--------------------------------------+--------------------------------------------------------+

Replay and scan rules
---------------------

The rules below have runs of their own. The three replay runs are tests of
the main testbench's last entry. The scan rule is held by the scan shift check
on the final netlist, which ``make signoff`` runs with the project's other
checks.

+----------------------------------+--------------------------------+----------------------------------------------------------+
| Rule                             | Runs                           | Checks                                                   |
+==================================+================================+==========================================================+
| Replay beats leave the FFT port  | main ``test=replay_point``     | With the ADC valid in every cycle, live advances come in |
| right after the live beats that  |                                | bursts, so some updates load just before one. The last   |
| were decided before the load and |                                | decisions of the 20 updates fall twice at each of the    |
| right before live output u       |                                | ten sample positions of a word. The first beat of every  |
| (Specification, Update point and |                                | replay must follow live output u - 1 on both chains,     |
| Replay)                          |                                | with u read in ``UPDATE_INDEX``, and every beat must     |
|                                  |                                | match the reference.                                     |
+----------------------------------+--------------------------------+----------------------------------------------------------+
| An overtaken replay ends at the  | main ``test=replay_overtaken`` | A replay of a 5,120-sample symbol starts with its first  |
| next beat boundary and is        | and ``test=overrun``           | word close to being overwritten, and ready is held low   |
| counted, and live resampling     |                                | on both chains for 2,500 cycles after its 10th beat, at  |
| resumes from where it stopped.   |                                | the nominal ADC rate. The replay must end early and be   |
| Live resampling stops only when  |                                | counted once in ``EVENT_COUNT``, ``STATUS`` must read    |
| the writes come within one word  |                                | 0x4, and live output must resume at u, bit-exact.        |
| of a word that it still needs    |                                | ``test=overrun`` holds ready low for 40,000 cycles,      |
| (Interface specification, Buffer |                                | which must not set ``STATUS`` bit 0, and then long       |
| capacity and overrun;            |                                | enough to lap live traffic, which must set it.           |
| Specification, Replay)           |                                |                                                          |
+----------------------------------+--------------------------------+----------------------------------------------------------+
| ``MIDDLE`` is any multiple of L  | main ``test=middle_last``      | ``MIDDLE`` = ``SYMBOL_LENGTH`` - 1 at lengths 41, 67 and |
| below ``SYMBOL_LENGTH``          |                                | 320, so that a symbol's middle comes at its last         |
| (Interface specification,        |                                | advance. Each packet's first update has the first symbol |
| Registers), and mid(s) and P'(0) |                                | as its candidate and must request it. Every replay must  |
| follow from it (Specification,   |                                | carry the candidate's own samples from P'(0).            |
| Framing and Replay)              |                                |                                                          |
+----------------------------------+--------------------------------+----------------------------------------------------------+
| Full scan (requirements). Only   | ``make scan-shift`` on the     | Every scan flip-flop of the netlist must be in the chain |
| the asynchronous flip-flops of   | final netlist, and its         | file once, and every chain must shift a pattern in, read |
| the reset synchronizers stay out | self-test                      | it back and shift it out. Unused spare flip-flops are    |
| of the chains.                   |                                | set aside and must be on no chain. A spare flip-flop     |
|                                  |                                | that a change uses, named in that change's list of used  |
|                                  |                                | spares, is held to the chains like any other flip-flop.  |
|                                  |                                | ``make scan-shift-selftest`` lists a spare flip-flop     |
|                                  |                                | that is off the chains and must fail with "used spare    |
|                                  |                                | flop spare_selftest_flop is in no chain".                |
+----------------------------------+--------------------------------+----------------------------------------------------------+

On release 1.5's RTL, ``test=replay_point`` fails with 12 errors, such as
"replay of symbol 6 leaves after 933 live outputs, expected right after live
output 931", ``test=replay_overtaken`` fails with "no live beat in 3,500 cycles
after the stall, STATUS 0x00000001", and ``test=middle_last`` fails with 12
errors (no replay of the first symbol, and sample mismatches). On release
1.5's netlist with its list of used spares, the scan shift check fails with
"used spare flop spare_053_flop_1 is in no chain". Release 1.6 uses no spare
cell, so the check sets every spare flip-flop of its netlist aside.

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

The macro clock testbench (``sct_macro_clock_tb``) runs the main testbench
with a monitor bound into every replay buffer macro, in the sign-off command's
coverage and mutant checks. Its runs are ``test=closes``, ``test=overrun`` and ``test=reset``, the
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

Read-to-clear counters
----------------------

With ``CONTROL`` bit 4 set, a read of ``UPDATE_COUNT``, ``REPLAY_COUNT`` or
``EVENT_COUNT`` returns the register's two counters and clears them, and a
counter that is cleared, by such a read or by ``CLEAR``, starts again from the
events of its clearing cycle (Interface specification, Registers and
Conflicts). ``test=read_clear`` of the main testbench checks both. It runs in
the main testbench's last entry, and you run it alone with
``+test=read_clear`` as in Running a case.

Read-to-clear run
~~~~~~~~~~~~~~~~~

``test=read_clear`` judges the counters at the ports alone. The core cycle in
which a read or a ``CLEAR`` acts moves with the clock periods and the request
synchronizer, so the testbench cannot know how the events split between two
reads (Design review, E2). It therefore adds up the reads of each counter since
the last reset or ``CLEAR`` and compares the sum with the events that it caused
at the ports. Whatever cycle a read lands in, the sum must equal the events
exactly. The testbench knows every event. Updates, replays started and
requests dropped come from its reference. Skipped symbols are symbols whose
decisions all carry one tone, which the reference confirms the floor skips.
Dropped decisions are decisions sent into a full FIFO without a credit, and the
overtaken replay is the one that the testbench stalls.

Sums are compared only at quiet points, with no event on its way to a counter.
The traffic is also quiet around the ``CLEAR`` and before the saturating read,
because the split of events across either would otherwise be unknown. The run
goes through these steps, on 320-sample symbols:

1. After power-on, ``ID`` reads 0x5C70_0201, ``CONTROL`` 0x0000_000F (bit 4
   resets to 0) and every counter 0. ``CONTROL`` written with 0x1F reads 0x1F,
   and written with 0xF reads 0xF.
2. With bit 4 at 0, 4 skips and 3 dropped decisions are caused and every
   counter register is read twice. Both reads return the counts.
3. ``CONTROL`` is set to 0x1F. The next read of each register returns the
   counts and the read after it returns 0, so bit 4 acts at once.
4. A background reader reads a random counter register every 0 to 40
   ``cfg_clk`` cycles while the traffic brings updates, replays, a skip, a drop
   at a full FIFO and a request dropped at ``SHIFT_LIMIT``.
5. 400 symbols of one decision each, all skipped, come with ``UPDATE_COUNT``
   read back to back, then 1,500 dropped decisions, one a cycle, with
   ``EVENT_COUNT`` read back to back, so that every one of these reads meets a
   drop. The six sums must then equal the events.
6. With the reader paused, 2 skips and 40 drops are left unread and ``CLEAR``
   is written. The expected counts restart from 0, and every register must
   read 0.
7. 3 skips are left unread with bit 4 set, and the core is reset. An
   ``UPDATE_COUNT`` read raised while the core is in reset must wait, be
   acknowledged after the release and return 0. The reset values follow, with
   bit 4 at 0.
8. With bit 4 set again, a replay is started and ready is held low inside it
   while 65,635 decisions are dropped with no ``EVENT_COUNT`` read. The drops
   stop 20 cycles before the read, which must return exactly 0xFFFF in bits
   31:16, and the 100 drops beyond it are taken off the expected count. The
   same stall overtakes the replay and laps live traffic (``STATUS`` reads
   01).
9. A new packet brings one more update and replay with every register read at
   random, and the six sums are compared again.

The run simulates about 69 us (96,000 core cycles at 714 ps), most of it for
the saturation. Only one decision FIFO can be held full at a time, because the
estimator keeps taking from the stream that it still waits for, so drops come
at most one a cycle.

The sum check catches a counter that loses the event of a clearing read only
where events are dense. Every back-to-back read of step 5 meets a dropped
decision, and reads meet skips often enough in practice. An update, a replay
start, a dropped request or an overtake meets a read only by chance, because
the cycle in which a read lands cannot be placed. A copy of the RTL
that restarts the update counter at 0 instead of at its cycle's events passes
the run. The two counters of a register share one clear, so a fault in the
clear itself shows through the skips and drops, but a lost update, replay
start, dropped request or overtake at a read is not caught. The netlists are
held to the RTL by the equivalence checks, so this gap concerns the RTL
alone. Two decisions dropped in one cycle are not driven on purpose either,
because the testbench fills one FIFO at a time. On release 1.4, which has no
read-to-clear, the run fails at the ``ID`` read and then at the first sum
(Design review, E1).

Counter reads in the other runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both patched testbenches expect ``ID`` 0x5C70_0201 and a ``CONTROL`` mask of
0x1F. In the main testbench every read of a counter register goes through one
task. While the programmed ``CONTROL`` has bit 4 set, the task adds the reads
up and returns the counts since the last reset or ``CLEAR``. With bit 4 at 0
it returns the read itself, so a run that leaves bit 4 at 0 checks each read
as it is. In the reset testbench a read of ``UPDATE_COUNT`` or ``EVENT_COUNT``
clears that register's expected count when the expected ``CONTROL`` has bit 4
set. Its random ``CONTROL`` writes may set bit 4, and ``CONTROL`` is read
before the counters, so an uncertain bit 4 is settled before a counter is
read. Where a random write leaves bit 4 set before ``test=registers`` reaches
its counters, the reads clear them and the ``CLEAR`` check that follows
compares zeros.

Conflict cases
--------------

The table gives each case of the Interface specification (Conflicts) with the
runs that cover it.

+-----------------------------+--------------------------------------+------------------------------------------------------+
| Case                        | Runs                                 | Coverage                                             |
+=============================+======================================+======================================================+
| Register write while the    | main ``test=reset``,                 | Writes to ``ID``, ``RATIO``, ``UPDATE_COUNT`` and    |
| core updates the same       | ``sct_reset_tb`` ``test=registers``  | every other read-only register change nothing.       |
| register                    |                                      |                                                      |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Counter clear (``CLEAR``)   | ``test=read_clear``, in part         | The ``CLEAR`` of step 6 clears exactly the events    |
| and event in one cycle      |                                      | not yet read, and the counters then read 0. No event |
|                             |                                      | meets it, because the cycle in which a write acts    |
|                             |                                      | cannot be aimed from the ports (Design review, E2),  |
|                             |                                      | so the restart at that cycle's events is not covered |
|                             |                                      | for ``CLEAR``. A clearing read takes the same        |
|                             |                                      | branch, which step 5 exercises. The ``CLEAR`` writes |
|                             |                                      | of main ``test=reset`` and of ``sct_reset_tb``       |
|                             |                                      | ``test=registers`` and ``test=credits`` are quiet    |
|                             |                                      | too.                                                 |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Counter read with           | ``test=read_clear``                  | The sums after step 5 and at the end. Every          |
| ``CONTROL`` bit 4 set and   |                                      | back-to-back read during the 1,500 drops meets one,  |
| event in one cycle          |                                      | and reads meet skips in practice. An update, a       |
|                             |                                      | replay start, a dropped request or an overtake meets |
|                             |                                      | a read only by chance.                               |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Read of a saturated counter | ``test=read_clear``,                 | After 65,635 unread drops the read returns exactly   |
| with bit 4 set              | ``sct_reset_tb`` ``test=credits``    | 0xFFFF in bits 31:16, the excess is lost and the     |
|                             | (bit 4 at 0)                         | final sum is exact. The drops stop 20 cycles before  |
|                             |                                      | the read, so no event meets it and the restart at    |
|                             |                                      | that cycle's events is not covered. ``test=credits`` |
|                             |                                      | saturates the drop counter with bit 4 at 0 and       |
|                             |                                      | clears it.                                           |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Core reset in the cycle of  | ``test=read_clear``, in part         | An ``UPDATE_COUNT`` read with bit 4 set and 3 skips  |
| a counter read or of a      |                                      | unread, raised while the core is in reset, waits, is |
| ``CLEAR``                   |                                      | acknowledged after the release and returns 0, and    |
|                             |                                      | bit 4 and every counter read 0 after it. The reset   |
|                             |                                      | is not aimed at the cycle in which a read or a       |
|                             |                                      | ``CLEAR`` acts. The sweeps (``sct_reset_tb``         |
|                             |                                      | ``test=sweep_core`` and ``test=sweep_both``, main    |
|                             |                                      | ``test=reset``) cut accesses to configuration        |
|                             |                                      | registers only.                                      |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Overrun and W1C clear of    | not covered                          | ``test=overrun``, ``test=read_clear`` and            |
| STATUS bit 0 in one cycle   |                                      | ``sct_reset_tb`` ``test=stall`` write 1 to bit 0     |
|                             |                                      | only after the overrun. A write cannot be aimed at   |
|                             |                                      | the overrun's cycle from the ports, for the reason   |
|                             |                                      | of E2.                                               |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Register write near a live  | not covered                          | The main testbench writes traffic registers only     |
| symbol start                |                                      | where the start at which they act is certain (two    |
|                             |                                      | advances after a start and at least 160 outputs      |
|                             |                                      | before the next), because its reference applies each |
|                             |                                      | write at one start. The reset testbench writes       |
|                             |                                      | ``CONTROL``, ``THRESHOLD``, ``GAINS``, ``DEN_FLOOR`` |
|                             |                                      | and ``SHIFT_LIMIT`` at random times in traffic, but  |
|                             |                                      | its checks do not depend on the symbol at which they |
|                             |                                      | act.                                                 |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Replay request while a      | not covered                          | The main testbench expects a drop when a symbol      |
| replay runs                 |                                      | closes with more than 120 beats of a replay left,    |
|                             |                                      | but none of the sign-off runs reaches that case.     |
|                             |                                      | Requests are dropped only at ``SHIFT_LIMIT``         |
|                             |                                      | (``test=loop``, ``test=read_clear``), and in         |
|                             |                                      | ``test=closes`` the second update finds its          |
|                             |                                      | candidate already replayed. Only the model's own     |
|                             |                                      | tests (``make model``) check the rule.               |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Two updates before a replay | ``test=closes``, ``test=stress``     | Two symbols close back to back while the estimator   |
| request is served           | (seeds 1 to 3)                       | still divides the first, which starts a replay. Both |
|                             |                                      | updates are applied in order, and each is compared   |
|                             |                                      | with the replay candidate in turn (``UPDATE_INDEX``, |
|                             |                                      | ``RATIO``, ``RATIO_INT``, ``ERROR_SUM``,             |
|                             |                                      | ``REPLAY_COUNT``).                                   |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| ADC write and replay or     | ``test=latency``, every run          | ``test=latency`` triggers a replay in each phase     |
| live read on the same macro |                                      | against the word writes, with its first taps in the  |
| in one cycle                |                                      | macro being written, so that one of them puts a      |
|                             |                                      | write on the cycle of the replay's first read. Its   |
|                             |                                      | beats must match the reference within the latency    |
|                             |                                      | bound. Live reads meet writes on the same macro by   |
|                             |                                      | chance in every run. The retry itself is not visible |
|                             |                                      | at the ports.                                        |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Decision while the core is  | ``sct_reset_tb`` ``test=credits``    | Decisions offered in every cycle of a core reset     |
| in reset                    | and ``test=in_reset``, main          | return no credit and change no counter. The credits  |
|                             | ``test=reset``                       | and registers are checked after the release.         |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Decision at a full FIFO     | ``sct_reset_tb`` ``test=credits``    | Decisions sent without a credit are dropped and      |
|                             | and ``test=registers``,              | counted in ``EVENT_COUNT`` bits 31:16, on each       |
|                             | ``test=stress`` (seeds 1 to 3),      | stream and up to saturation.                         |
|                             | ``test=read_clear``                  |                                                      |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Register access while the   | ``sct_reset_tb`` ``test=registers``, | Reads and writes raised in a core reset wait, take   |
| core is in reset            | ``test=first_cycle`` and             | effect after the release and are acknowledged only   |
|                             | ``test=power_up +order=port_first``, | then.                                                |
|                             | main ``test=reset``,                 |                                                      |
|                             | ``test=read_clear``                  |                                                      |
+-----------------------------+--------------------------------------+------------------------------------------------------+
| Packet start during a       | ``test=framing``                     | A packet start 20 cycles into a replay ends it       |
| replay                      |                                      | before the new packet's live beats, and              |
|                             |                                      | ``EVENT_COUNT`` does not count it as overtaken.      |
+-----------------------------+--------------------------------------+------------------------------------------------------+
