Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below shows a failing case that was worked through the plan. The plan
was then fixed, and the fix stands in the Specification and the Interface
specification. A second reading of the fixed plan gave the cases S1 to S5.
Release 1.1, which gates the clock of every replay buffer macro, was reviewed against the
released design (P1 to P4), and the review of release 1.0 gave the findings
V1 to V5. The review of release 1.1 gave W1 to W4, which release 1.2 fixes.
The review of release 1.2 for the 1.50 GHz grade gave G1 to G6, and O1 to O4
are the points that the records of release 1.2 left open; release 1.3 covers
them. The review of release 1.3 for the spare cells gave its own cases S1 to
S5 (not those of the first review), and T1 to T4 are the open points of
release 1.3 that release 1.4 takes up. The review of the first plan of ECO 1,
the metal-only change of release 1.5, gave E1 to E8. The verification of
release 1.5 at its ports gave the design faults F1 to F4 and the weak checks
C1 and C2, which release 1.6 mends.

The last column names the test or run that covers each case. Bench runs are
named by their plusargs (``test=workload``), and the reset bench by its top
(``sct_reset_tb``).

First review
------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
R1    At L = 2 the lanes made two samples a cycle  serious  The FFT port carries L samples per beat, goal ``replay_overhead_cycles`` from
      and the FFT port moved one, so a 5,120-               and symbol lengths are multiples of L    ``FIGURE replay_cycles`` of
      sample replay took about 5,144 cycles                                                          ``test=workload``
R2    A replay moved only the start and ran at the serious  Each record keeps its window middle; a   ``test=loop`` (ratio step, then a
      current ratio, so the window middle missed            replay runs at the integral ratio from   replay, bit-exact), model check
      by 0.094 samples (37% of the correction)              the start that puts its middle at the    ``test_replay_middle_lands_exactly_at_mid_plus_diff``
                                                            corrected position
R3    Decisions of a replayed symbol entered the   serious  ``dmN_replay`` tags them; they are taken ``test=loop``
      loop and the error sum                                and credited but never accumulated
R4    Nothing tied the symbol grid to a sample,    serious  ``adcN_start`` frames packets; traffic   ``test=stress`` (start off a word
      and register writes landed anywhere in a              registers are shadowed to the next       boundary, writes in mid-symbol)
      symbol                                                symbol start, in the model too
R5    Clock gates stayed shut through a            serious  Every gate's enable is ORed with its     ``sct_reset_tb`` ``test=stall`` and
      synchronous reset, so stale samples left              domain's registered reset; minimum       ``test=reset`` (gates closed), the
      after release                                         reset lengths are stated                 four-state check after reset
R6    The write pointer could overtake a running   serious  Wrap-bit pointers compared every cycle;  ``test=overrun``
      replay or lap live traffic unnoticed                  overtaken replays end at a beat
                                                            boundary, live overrun is sticky
R7    A core reset alone returned 8 more credits,  serious  The demapper's counter is cleared by the ``sct_reset_tb`` ``test=credits``
      or lost them, and the link deadlocked                 same reset; the block returns the FIFO   (mid-traffic, both release orders)
                                                            depth a fixed time after reset
R8    The replay goal fitted L = 2 only            serious  The goal subtracts 5,120 / L; every run  goal ``replay_overhead_cycles``
                                                            prints ``FIGURE lanes``
R9    The latency goals bound only the workload,   serious  Goals on the worst latency over all      ``test=latency`` with the
      and the worst case (a write winning the               runs; 8 cycles for reload and fill       directed case in ``tests/cases``
      first read, taps across two words) reached
      61 cycles against a budget built without it
R10   The cell limit of 160,000 was read as a      none     Not changed. It is a ceiling at twice    first synthesis count in ``runs/``
      misstated planned size                                the estimate; the planned 80,000 is
                                                            held by the project's own records
R11   A ratio update across 2.0 selected an        minor    The advance pair is prepared from the    ``test=loop`` (ratios across 2.0)
      advance pair prepared from the old step               step that the adder uses next
R12   The window flag was stale for one cycle      minor    Reload clears the flag and the prepared  ``test=workload`` (every replay and
      after a reload                                        advances on the same edge                return to live)
R13   A symbol with one tone index gave a zero     minor    Denominator floor, saturated quotient,   ``test=loop``
      denominator and a wrapped ratio                       clamped ratio and shift
R14   Pooling over both streams deadlocked a       minor    Closing follows the streams that carry   ``test=loop``, ``test=stress``
      one-stream packet                                     the symbol (see S1)
R15   Number formats were open                     minor    Q2.30 ratio, 33-bit step, signed tone    model vectors checked at time zero in
                                                            index, 48-bit sums                       every bench run
R16   Each symbol at the 3.2 us guard interval     minor    The gap is stated in the specification   no test: the gap follows from the
      has a short gap with no whole candidate                                                        buffer size
R17   The north budgets are about 210 ps inside    minor    Port registers stand under their pins    ``signoff`` slack and clocks with the
      the block, not 230 and 250                                                                     port budgets, run ``signoff-1``
===== ============================================ ======== ======================================== =====================================

Second review
-------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
S1    Stream enables applied at an ADC symbol      serious  Each decision carries ``dmN_streams``,   ``test=framing``, ``test=stress``
      start, while decisions of an older one-               the streams that carry its symbol; a
      stream symbol were still due, left that               symbol closes on those. Enables only
      symbol waiting for a second stream forever            select what enters the sums
S2    A replay took its length and guard interval  serious  Each record keeps its own length and     ``test=framing`` (length changed
      from the current register, 768 samples late           middle offset; the replay uses them      before a replay)
      and 768 samples short after a length change
S3    The error-sum snapshot had no defined time;  serious  The snapshot is the error sum in effect  ``test=latency``, model check
      taken at the window middle it corrected a             at the symbol's last advance             ``test_snapshot_at_last_advance_gives_one_correction``
      symbol twice
S4    Two candidate rules chose different symbols  serious  The candidate is the latest symbol whose ``test=framing`` (ready low near a
      while live resampling caught up after a               live resampling ended before the update  symbol's end)
      stall                                                 point; the choice is fixed at the
                                                            request
S5    The scale of the equalized tone was open,    serious  A decision level of 1 is 256 LSB of y;   every bench run (the demapper model
      so the slope constant was right for only one          the slope constant 20861 is derived      uses the stated scale), model check
      scale                                                 from it                                  ``test_recovers_a_known_window_delay``,
                                                                                                     ``test=loop``
===== ============================================ ======== ======================================== =====================================

Release 1.1 review
------------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
P1    The project's gate cell (ICGx1) cannot drive serious  The macro gate is the strong cell        own check ``clock_slew`` and
      a macro clock pin: about 184 ps of delay and          (ICGx8DC, ``DRIVE`` = 8 in               sign-off's clocks and electrical
      357 ps of rise slew at SS into the 25 fF pin          ``sct_clock_gate``), placed at the       checks on ``route-6``
      alone, over the slew limit                            mouth of the macro's pin channel
P2    The macro clock cannot arrive where it did   serious  The tap search runs again with the gate  own check ``macro_clock_offset`` and
      in 1.0, since the gate adds its delay, and            in the clock path and measures at the    sign-off's slack check on
      one tap level more or less moves the lead             macro pin behind it; the lead, read      ``route-6``
      by 30 to 40 ps against the 100 ps bar                 paths and gate enables are budgeted
                                                            from that layout's figures
P3    The first power targets passed a design with serious  Targets of 45 mW for the macros and 76   sign-off's power check and the goals
      one gate stuck open, and could not be met by          mW for the block, derived from the IR    ``macro_power_mw`` and ``power_mw``
      any design once the fixed IR allowance of             allowance, the Liberty and the access    on the workload run (``signoff-7``);
      2.5 mW per macro was counted                          rates; one open gate adds 3.77 mW        ``make macro-clock``, which fails
                                                                                                     with one gate held open
                                                                                                     (``macro-clock-1``)
P4    A gate with another test enable or without   serious  The macro gates keep the block's rules:  own checks ``scan-shift`` and
      the reset term would break the documented             test enable ``scan_en``, enable ORed     ``fourstate-final`` on the 1.1
      behaviour in shift and reset, and no                  with the registered reset. The macro's   netlist, Interface specification
      sign-off check would see it                           enable and write inputs are unchanged
===== ============================================ ======== ======================================== =====================================

Review of release 1.0
---------------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
V1    Synthesis warns that the pair read at the    minor    Four assertions check the ranges at      every bench run; each assertion seen
      first-tap offset and the lane's tap read in           every load and advance                   to fire on a broken copy
      ``sct_window`` can pass the end of their              (``load_in_word``, ``shift_in_range``,   (``random-start-1``)
      arrays                                                ``pair_in_range``, ``lane_in_range``).
                                                            Neither read can pass the end at an
                                                            advance; the netlist is unchanged
V2    From a random start the window's assertions  minor    Every assertion of ``sct_window`` and    ``make random-starts``: 140 runs on
      judged the reset copies' start values at              ``sct_output`` skips the first edge      seeds 1 to 20, and its self-test
      the first edge and fired on 9 of 20 seeds             (``$past`` of a constant bit), with no   (``random-start-1``)
                                                            register added
V3    Sign-off setup at SS was +2.7 ps on a        minor    The ECO repairs to a 7 ps setup margin,  sign-off's slack check on
      decision input that the flow read 3.5 ps              the 3 ps kept in hand plus the largest   ``route-6``: +10.6 ps (``signoff-7``)
      better                                                port-path difference of route-5 (3.8
                                                            ps), rounded up. The worst path kept
                                                            +5.0 ps in the flow
V4    The GDS was not byte-reproducible, because   minor    The GDS merge writes zeros in the date   a clean rebuild of release 1.1
      its headers held the run's time                       fields                                   compared byte for byte
                                                                                                     (``release-2``)
V5    CI took 34.0 minutes against the aim of      minor    No cut made, since no report justified   ``ci-3``: 29.3 minutes on release
      about 30                                              one                                      1.1
===== ============================================ ======== ======================================== =====================================

Review of release 1.1
---------------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
W1    Synthesis still warned that two reads in     minor    Both reads are selects over the offsets  the synthesis log of ``route-7``,
      ``sct_window`` can pass the end of their              that occur (0 to 9, and lane offset 0),  which the synthesis target now fails
      arrays, and the netlist kept logic for                with the assertions kept: 84,770 cells   on; the check fails on the log of
      offsets that never occur                              against 87,497                           1.1; equivalence and every bench run
W2    A mutant that holds the gate of one macro    serious  The testbench ``sct_macro_clock_tb``     sign-off's mutant check
      open survived: no port shows it                       holds every macro's clock edges to the   (``signoff-8``); ``make
                                                            accesses (Specification, Buffer),        macro-clock-bench-selftest`` fails
                                                            judged against the chain's other         on the gate held open and held
                                                            accesses and the write order; ``make     shut; ``make macro-clock`` in
                                                            macro-clock`` joins ``make signoff``     ``make signoff``
W3    The tap search rested on a correction of     minor    Every stage estimates from the kit's     ``make tap-compare`` on ``route-7``:
      0.35 ps per um fitted to one layout, because          extraction rules, where it priced every  the 16 macros within -7.7 to +5.5 ps
      the estimate put the north row's macro pins           wire at the signal figure of 32 ohm/um   of extraction, registers within
      51 to 80 ps late                                      against about 14 on M6 and M7, and the   10.1 ps; own check
                                                            search's second pass takes the gate      ``macro_clock_offset``
                                                            wires' layers from global routes (M7,
                                                            not M4); the correction is gone
W4    The flow read port paths 3.8 ps better to    minor    The flow picks the reference per corner  ``make correlate`` on ``route-7``
      28 ps worse than sign-off, so the ECO aimed           as sign-off does and sets output delays  against ``signoff-8``; sign-off's
      at 7 ps and missed it                                 from it; the ECO margin is 11 ps, for    slack check (``signoff-8``)
                                                            7.7 ps of extraction difference left
===== ============================================ ======== ======================================== =====================================

Review of release 1.2 (the 1.50 GHz grade)
------------------------------------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
G1    The demapper budget was scaled with the      serious  The 1.50 GHz limits and the SDC keep     sign-off's port budget and slack
      period although it is top-level wire, and             464 ps each way. The path's hold need    checks of ``sct_1500`` on
      route-7's decision inputs read -33.2 ps at            (36.8 ps at FF: 22.9 ps of clock, 8 ps   ``route-8`` (``signoff-10``);
      666 ps behind a hold buffer of 101 to                 of uncertainty, 5.9 ps of hold time) was ``make port-paths`` on route-7 and
      105 ps at SS                                          met with 15.7 ps to spare by the tree    route-8 (``grade-1``,
                                                            stage; the ECO now repairs on sign-off's ``route-8``)
                                                            extraction and leaves 3.5 ps
G2    Lane stages beyond the count in flight could serious  Every stage is counted in                the locked bench's stall and overrun
      stall the advance or overflow the output              ``WINDOW_LATENCY`` or ``LANE_LATENCY``;  cases and the replay goal
      FIFO                                                  the depth is the power of two that       (``signoff-9``, ``signoff-10``);
                                                            keeps a space limit of at least 4 (16),  ``make output-depth-selftest``
                                                            and elaboration fails below 1            fails at 8 entries
G3    The plan took the memory read and gate       minor    Both were timed on route-7 at 666 ps:    ``grade-1``
      enable margins from route-6                           gate enable -20.2 ps, memory read
                                                            +3.7 ps
G4    The integration notes gave the top's share   minor    The notes give the share at each         sign-off's ir check at both grades
      of the IR drop at the 1.40 GHz current only           grade's current                          (``signoff-9``, ``signoff-10``)
G5    ``fftN_ready`` must act on the pop and the   minor    The space flag counts the beats before   every bench run; sign-off's slack
      port register in its own cycle                        the cycle's pop, so ready reaches only   check of ``sct_1500``
                                                            the pop, the pointers and the port       (``signoff-10``): the FFT ready
                                                            registers                                inputs keep +35.9 ps at 666 ps
                                                                                                     (-3.05 ps on route-7)
G6    The 1.50 GHz grade needs its own design      minor    ``design_1500.json`` is generated from   sign-off's design check of
      description, and the bench's ADC rate is              ``design.json`` by                       ``sct_1500``; ``grade_design.py
      686 Msps at 666 ps                                    ``scripts/grade_design.py``; the rate is --check``; the integration notes
                                                            listed, not changed
O1    Register skew rose from 27.5 to 39.5 ps and  minor    Cause: 11 memory feeds on one level-3    ``make skew-tree`` on route-7 and
      port skew from 13.8 to 25.3 ps on route-7             branch (``clknet_leaf_0_core_clk``). A   route-6 (``grade-1``); own check
                                                            rule of two feeds a branch with pads     ``clock_skew`` on route-8, 28.2 ps
                                                            raised insertion to 312.7 ps and ended
                                                            66.4 ps short at the read gather (ECO
                                                            without repeaters), so it was not kept;
                                                            the tap rule is unchanged
O2    The tree stage's -96.9 ps before its repair  minor    Traced to the memory gate enables and    route-7's tree log (``grade-1``)
      was not traced                                        write data, which placement times on an
                                                            ideal clock
O3    The flow read scan outputs 11.5 ps faster,   minor    The first two are the router's           ``make correlate`` on route-8
      register setup 4.3 ps slower and register             extraction; the ECO now extracts as      against ``signoff-10``: every
      hold at FF 6.2 ps slower than sign-off                sign-off does, and its SPEF equals       interface within 0.8 ps of setup
                                                            sign-off's. The hold gap is the          but the FFT ready inputs (flow
                                                            router's timer on full adders whose      2.6 ps low), register hold 1.2 ps
                                                            arcs have negative delays                low (``route-8``)
O4    The decision inputs carried an HB4xp67 hold  minor    See G1. The insertion delay and the port ``make port-paths`` (``route-8``)
      buffer that set the block's worst setup               registers' clock were not changed, so
      path                                                  21.1 ps of the 35.2 ps need remain
                                                            clock
===== ============================================ ======== ======================================== =====================================

Review of release 1.3 (spare cells and the rebuilt base)
--------------------------------------------------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
S1    About 200 spare scan flip-flops on no chain  serious  The scan shift check, the floorplan and  ``make scan-shift``,
      and with a tied clock would fail the                  scan check and the clock measurements    ``check_floorplan`` and
      project's scan and clock checks                       set ``spare_*`` aside by name, count     ``make own-checks`` on ``route-9``
                                                            them, and fail on a spare on a chain or  with their self-tests
                                                            a clock net                              (``scan-shift-selftest``,
                                                                                                     ``floorplan-check-selftest``,
                                                                                                     ``own-checks-selftest``)
S2    A protected spare flip-flop stops the clock  serious  Only the spare gates, ties and tie nets  the spare check after placement,
      tree builder                                          are protected; the spare flip-flops are  tree, routing and ECO of ``route-9``
                                                            left free and counted after every stage  (``make spare-check`` and its
                                                                                                     self-test, which fails with one
                                                                                                     module removed)
S3    Chain 1's read pins faced the die edge, so   serious  The south row is mirrored (R180 and MX); ``make read-paths`` on route-8 and
      its read wires ran up to 205 um, 78 to 84 um          each gather is held under its row's      ``route-9`` at both grades; the ECO
      of it where no repeater can stand                     middle in placement; read wires of 90 um log of ``route-9`` (no repeater on a
                                                            or more are buffered at the channel      memory output wire)
                                                            mouth in placement
S4    A better wire model alone would not make     serious  Each stage's error was split out: the    ``make tap-compare`` on ``route-9``
      ``make tap-compare`` pass                             feed wire's coupling at minimum spacing  (worst 5.3 ps), and the three
                                                            and the lumped extractor, not repair.    attempts in ``route-9``
                                                            The feed and gate wires take the tree's
                                                            spacing rule, and the search's last pass
                                                            is corrected by a trial route extracted
                                                            as sign-off extracts
S5    The clock pin is frozen 282 um from the      minor    Insertion is cut in the trunk, branches, ``make tree-stages`` on route-8 and
      band's centre, so a root nearer the centre            gates and leaves, not at the root        ``route-9``; the attempts in
      is no lever                                                                                    ``route-9``
T1    ``make tap-compare`` failed on route-8       minor    See S4                                   ``make tap-compare`` on ``route-9``
      (31.8 ps)
T2    The VSS drop rose from 0.62% to 1.03% at     minor    Four BUFx12f cells loaded one 5.4 um     sign-off's ir check at both grades
      1.40 GHz, worst at a memory feed buffer               rail segment with 175 uA. The tree's     (``signoff-11``, ``signoff-12``)
                                                            strong cells are spread so that none
                                                            shares a segment between strap crossings
                                                            with another
T3    The ECO's repeaters on memory read wires     minor    See S3. A read wire that ends on a mouth the ECO log of ``route-9``
      were placed on an assumed L route                     buffer takes none
T4    The insertion delay (301.5 ps at SS) was     minor    Counted level by level; three attempts   ``make tree-stages`` and the attempts
      not shortened                                         at the tree stage did not shorten it     in ``route-9``; listed open
                                                            without failing the skew, the lead or
                                                            the decision inputs, so the tree is
                                                            unchanged
===== ============================================ ======== ======================================== =====================================

Review of the first plan of ECO 1 (release 1.5)
-----------------------------------------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
E1    Keeping only the events that meet a          serious  Read-to-clear (``CONTROL`` bit 4), in    ``test=read_clear``: fails on release
      ``CLEAR`` moves the clear by a cycle, which           which a read returns a register's        1.4's RTL (ID read, then the first
      the ports cannot see, and software still              counters and leaves each with its        sum), passes on ECO 1's RTL and both
      loses about 80 decisions between a read and           cycle's events; ``ID`` bits 15:8 read    netlists at both grades (``eco-1``,
      a ``CLEAR``                                           the metal revision                       ``signoff-13``, ``signoff-14``)
E2    A test of the exact clear cycle cannot be    serious  The sum of all reads is compared with    ``test=read_clear``, the 12th run of
      written: the benches may not look inside,             the events caused at the ports, at quiet the ECO's design description, on the
      and the access's core cycle moves with the            points, in one run                       RTL and both netlists at both grades
      period                                                                                         (``signoff-13``, ``signoff-14``)
E3    The own equivalence would prove the ECO      serious  The rule takes its RTL list and hints as ``make eco1-equiv-final``: the direct
      against the released RTL, and its proof               variables. The direct proof against the  proof ended with no answer three times
      ended undecided                                       patched RTL still ended undecided, so    (817 to 875 s); the chain is decided
                                                            the ECO's netlist is proved against the  (43 s and 25 s, ``eco-1``)
                                                            patched synthesis, and that against the
                                                            patched RTL
E4    Synthesizing the patched RTL would overwrite serious  Synthesis takes its result folder, RTL   the release run rebuilding route-9
      route-9's netlist and re-place the base               list, report folder and design           byte for byte before ECO 1
                                                            description as variables; ECO 1          (``release-6``); ``make -n`` of the
                                                            synthesizes into ``build/eco1/synth``    default targets unchanged
E5    The ECO's configurations could not include   serious  ``signoff/sct.common.toml`` holds the    ``--only lock,design`` of both base
      the shared settings, which fixed the files            shared settings, and each layout has a   configurations before and after (same
                                                            file of files and benches                report and hashes); the ECO whole
                                                                                                     runs (``signoff-13``, ``signoff-14``)
E6    A term on another unit's reset copy fails a  minor    Every term takes the register file's     ``make eco1-cone-check`` (463
      register-by-register proof                            reset copy, strobes and events; a        registers, saturated counters and the
                                                            cleared counter takes its cycle's events reset among the states), sign-off's
                                                            whatever its count                       equiv check (``signoff-13``)
E7    Four whole runs at once do not fit the       minor    ``make signoff`` runs the two ECO        ``release-6``; CI (``ci-6``)
      machine's memory                                      configurations side by side, the base
                                                            ones only as ``make signoff-base``; CI
                                                            benches the patched design too
E8    An event tapped at its driver would reroute  minor    New loads join branches local to the     the change list of ``eco-1`` (71 nets);
      a branch to other units                               register file; the update strobe has no  ``update0`` on ``net13608``, which also
                                                            such branch, so ``net13608``, the branch feeds the replay controller, timed
                                                            that reaches the update counter, is used with every changed net
===== ============================================ ======== ======================================== =====================================

Verification of release 1.5
---------------------------

===== ============================================ ======== ======================================== =====================================
Case  Failing case                                 Severity Fix                                      Covered by
===== ============================================ ======== ======================================== =====================================
F1    At L = 1 with the ADC valid in every cycle,  serious  A flop set by the load (``decide_wait``  ``test=replay_point``: 20 replays,
      replays left after live outputs u, u+1 and            in ``sct_nco``) holds live advances for  each right after live output u - 1
      u+2, which use r' (``UPDATE_INDEX`` 895 with          the three decision cycles.               (12 errors on release 1.5)
      897 live outputs before the replay). The              ``UPDATE_INDEX`` is still the first live
      accumulator takes the replay four cycles              advance after the load
      after the load, and live advances went ahead
      in between
F2    A replay overtaken while ready was low for   serious  The live guard selects the live word on  ``test=replay_overtaken``: ``STATUS``
      2,500 cycles left ``STATUS`` at 0x1 and no            a registered flag that also covers that  0x4, one overtaken replay, live
      live beat until the next packet. In the               cycle. Packet start and replay start     output resumes at u (``STATUS`` 0x1
      cycle after the replay's end the live guard           load the settle count in the restart     on release 1.5)
      compared the write pointer with the window            cycle, and the replay guard has no such
      word, which still held the replay's oldest            gap
      word
F3    At L = 1 with ``MIDDLE`` one below           serious  The candidate record, its valid bit and  ``test=middle_last`` at lengths 41,
      ``SYMBOL_LENGTH`` (lengths 40 to 69), a               the prepare and decide stages take this  67 and 320 (12 errors on release 1.5)
      replay sent the symbol before its candidate,          advance's own position when both events
      2N samples early, and a packet's first                come together. Length and middle come
      symbol was never requested. The middle and            from the accumulator's record
      the end came in one advance, and the
      candidate took the previous symbol's record
F4    ECO 1's read-to-clear flip-flop              serious  Read-to-clear is in the RTL, and         the scan shift check with the
      (``spare_053_flop_1``) kept SE and SI on its          ``route-10`` is laid out from it.        used-spare rule (``make scan-shift``)
      tie net and was on no chain, so the clear             Synthesis and the stitching stage put    on ``route-10``
      logic behind ``CONTROL`` bit 4 lost its               that flip-flop on a chain like every
      stuck-at coverage                                     other: 15,250 of 15,273 flip-flops in 16
                                                            chains
C1    The reset testbench judged ``cfg_ack`` only  serious  The check judges from the 5th            ``sct_reset_tb`` ``cfg_ack`` monitor:
      while a core reset was low and from 8                 ``cfg_clk`` cycle of every core reset,   ``test=sweep_core`` judges 107
      ``core_clk`` edges plus 4 ``cfg_clk`` cycles          the allowance that the Interface         minimum-length resets, and fails on a
      after its assertion (25.7 ns), so no                  specification states, until the first    port that holds its acknowledge one
      minimum-length core reset (11.4 ns) was               acknowledge after the release. The read  cycle longer
      judged                                                and write expectations are split at the
                                                            same cycle
C2    The scan shift check set every spare         serious  Only unused spares stay aside. A used    ``make scan-shift-selftest`` (a used
      flip-flop aside, used ones included, so the           spare flip-flop must be on a chain, and  spare flip-flop off the chains must
      flip-flop of F4 passed                                each one that is not is named            fail); release 1.5's netlist with its
                                                                                                     used list fails
===== ============================================ ======== ======================================== =====================================
