eco-1: ECO 1, counters that clear on read, in the metal layers of route-9
=========================================================================

ECO 1 is release 1.5's change: ``CONTROL`` bit 4 selects read-to-clear for
``UPDATE_COUNT``, ``REPLAY_COUNT`` and ``EVENT_COUNT``, a cleared counter
keeps the events of its clearing cycle, and ``ID`` bits 15:8 read the metal
revision 0x01 (see the interface's register tables and conflicts). It is made
on route-9, the layout of release 1.4, with 27 spare gates and one spare flop,
in M1 to M7 and V1 to V6 alone.

.. code-block:: text

   make eco1-src eco1-synth eco1-cone-check eco1-layout eco1-timing
   make eco1-timing ECO1_SIGNOFF_SPEF=<sign-off's SS extraction of the ECO layout>
   make eco1-spare-check eco1-equiv-final

========================= ================== ==================
File (SHA-256, 12 digits) Route-9 (base)     ECO 1
========================= ================== ==================
Synthesis netlist         ``0a68632d4bfb``   ``87f036fbb357``
Final netlist             ``983e8ee503a8``   ``74cadf78b684``
DEF                       ``b80bac3fa438``   ``0ca3a4d704cb``
GDS                       ``4c5489ceb3f3``   ``87e544a85455``
========================= ================== ==================

The patched RTL (``eco/eco1/rtl.patch`` on ``rtl/sct_pkg.sv`` and
``rtl/sct_regs.sv``) synthesizes to 88,002 cells and 15,295 registers
(release 1.4: 87,204 and 15,294; the one register more is the mode bit). The
synthesis is repeatable (same hash twice) and proved equal to the patched RTL
in 43 s.

Changed cone
------------

The released synthesis and the patched one were compared with the
equivalence checker (the job of ``make equiv-synth`` with the two netlists as
golden and candidate, run once in a scratch folder). It found 80 differing
points and listed the first 16: ``core_rdata[4]``, ``core_rdata[8]``, 13 bits of
``update_count`` and one of ``skip_count``, with ``u_regs.read_clear`` as a new
register without partner. The cone is therefore the six counters' next state,
the read multiplexer's bits 4 and 8 and the new bit. On route-9's netlist the
counters' clear is one net, ``_051968_`` (the register file's copy of the core
reset OR the ``CLEAR`` strobe), fanned out by three inverters and buffers into
eight branches that mix the three registers' counters. No other logic reads it.

The patch (``eco/eco1/netlist.patch``, written by hand) keeps that structure.
Each register gets a clear of its own: an OR-AND cell next to the clear tree
gives the inverted clear from the inverted address decode, the inverted read
strobe and the inverted shared clear, and drives that register's inverted
branch itself. The two released inverters below the shared clear now restore
the K polarity for their own register's K-polarity loads, and a spare INVx4
does so for the replay register. 62 existing load pins move so that every
branch serves one register. A NOR of each inverted clear with the reset gives
the clear without the reset, and an AND-OR cell in front of bit 0 of each
counter (and bit 1 of the dropped decisions) loads the cycle's events when
that clear is high. The mode bit is a spare flop on the gated configuration
clock's leaf ``clknet_leaf_1__019391_``, whose gate opens on writes and on the
reset, like ``CONTROL``'s other bits. Every term takes its reset
(``u_core_reset.rst[4]``), strobes and events from nets that the register
file's own logic reads. No branch of the update strobe serves the register
file alone, so ``update0`` joins ``net13608``, the branch that already reaches
the update counter (it also feeds the replay controller, and is timed below).

``make eco1-cone-check`` applies the patch to route-9's netlist and compares
the next state of 463 registers (the register file, the register port and
every register behind a changed net) with the change's rule on 8,192 random
states biased to the counter addresses, saturated counters and the reset:
PASS. Its self-test, a patch that leaves one update load on the event
register's clear, fails as it must at ``update_count[1]``.

Spares used
-----------

From ``make eco1-spare-check`` (reach is the Manhattan distance from the
spare to its farthest load, between cell origins). The spares come from
modules 046, 049, 050, 053, 054 and 057, next to the register file; 050 stands
on the clear tree.

==================== ============== ======= =============== ===== =========================================
Spare                Role           Cell    Place (um)      Reach Farthest load
==================== ============== ======= =============== ===== =========================================
``spare_053_flop_1`` mode           SDFHx1  (333.50, 56.16) 25.43 ``spare_050_nor_0``
``spare_053_nor_0``  mode_kept      NOR2x1  (332.96, 55.89) 0.86  ``spare_053_nand_0``
``spare_053_nand_0`` mode_held_n    NAND2x1 (332.37, 55.62) 0.32  ``spare_053_nand_1``
``spare_050_nand_1`` mode_set_n     NAND2x1 (342.95, 40.50) 25.38 ``spare_053_nand_1``
``spare_053_nand_1`` mode_next      NAND2x1 (332.69, 55.62) 1.35  ``spare_053_flop_1``
``spare_054_inv1_0`` mode_true      INVx1   (350.46, 55.62) 4.27  ``spare_054_ao_1``
``spare_054_ao_1``   read4          AO21x1  (354.73, 55.62) 32.72 ``_099918_``
``spare_046_oa_1``   id_low         OA21x2  (330.10, 25.11) 4.10  ``spare_046_ao_1``
``spare_046_ao_1``   read8          AO21x1  (333.94, 24.84) 18.79 ``_099946_``
``spare_050_nor_0``  read_ok        NOR2x1  (343.28, 40.50) 1.13  ``spare_050_nand_0``
``spare_050_nand_0`` read_n         NAND2x1 (342.68, 39.96) 23.49 ``spare_049_oa_1``
``spare_050_inv4_0`` clear_n        INVx4   (339.88, 39.96) 20.68 ``spare_049_oa_1``
``spare_050_oa_1``   clear_update_n OA21x2  (340.42, 40.50) 22.41 ``spare_053_nor_1``
``spare_050_oa_0``   clear_replay_n OA21x2  (339.98, 40.50) 7.99  ``fanout24350``
``spare_049_oa_1``   clear_event_n  OA21x2  (319.73, 40.50) 19.28 ``rebuffer12779``
``spare_050_inv4_1`` clear_replay   INVx4   (340.20, 39.96) 10.85 ``_145662_``
``spare_053_nor_1``  keep_update    NOR2x1  (332.86, 55.35) 26.51 ``spare_050_ao_1``
``spare_050_nor_1``  keep_replay    NOR2x1  (343.93, 40.50) 25.60 ``spare_054_ao_0``
``spare_049_nor_1``  keep_event     NOR2x1  (322.92, 40.23) 26.84 ``spare_053_ao_1``
``spare_053_ao_0``   update0        AO21x1  (333.61, 55.62) 11.23 ``u_regs.update_count[0]$_DFFE_PP_``
``spare_050_ao_1``   skip0          AO21x1  (344.25, 40.23) 7.56  ``u_regs.skip_count[0]$_DFFE_PP_``
``spare_050_ao_0``   replay0        AO21x1  (343.93, 40.23) 11.18 ``u_regs.replay_count[0]$_DFFE_PP_``
``spare_054_ao_0``   replay_drop0   AO21x1  (354.40, 55.62) 15.12 ``u_regs.replay_drop_count[0]$_DFFE_PP_``
``spare_049_ao_0``   overtaken0     AO21x1  (323.24, 40.23) 8.91  ``u_regs.overtaken_count[0]$_DFFE_PP_``
``spare_050_xor_1``  drop_one       XOR2x1  (341.55, 40.50) 18.25 ``spare_049_ao_1``
``spare_057_nor_0``  drop_two       NOR2x1  (343.22, 71.01) 24.25 ``spare_053_ao_1``
``spare_049_ao_1``   decision_drop0 AO21x1  (323.57, 40.23) 24.52 ``u_regs.decision_drop_count[0]$_DFF_P_``
``spare_053_ao_1``   decision_drop1 AO21x1  (334.10, 55.89) 18.47 ``u_regs.decision_drop_count[1]$_DFF_P_``
==================== ============== ======= =============== ===== =========================================

The spare check passes with the list (98 complete modules, worst reach 17.82 um
of 20) and counts 28 of 2,058 spares used (27 gates and one flop) and 1,148
left in the east column's 56 modules (1,037 gates and 111 flops).

Timing, and the first patch
---------------------------

The first patch built each register's clear from the true address decode
through an AND-OR cell up to 30 um away, hung a long wire on the decode's
INVx1 (128 ps slew) and put the bit-0 cells far from their flops. On the
flow's extraction it failed setup by 24.5 ps at 714 ps and 72.5 ps at 666 ps
(``u_cfg_port.reg_addr[7]`` to ``u_regs.skip_count[0]``). Three reworks
followed, each timed in the stage: the inverted clear as one OR-AND cell on
the tree (-68.8 ps at 666 ps, now on the replay register's K-polarity loads
behind two inverters), strong inverters there (-38.5 ps, now the read strobe
through the slow access buffer), and the read strobe from the access in true
polarity with the write and the mode bit combined first (pass).

Setup and hold through every changed net at both corners and grades, from
``build/eco1/layout/metal_eco_timing.txt``. Sign-off's SS, TT and FF
extractions of the ECO layout equal the flow's byte for byte but for the date
line, and the timing step gives the same figures on them.

================================ ========== ========== ========== ==========
Worst slack through a changed    SS setup   SS hold    FF setup   FF hold
net (ps)
================================ ========== ========== ========== ==========
714 ps                           56.45      97.46      332.78     48.11
666 ps                           8.45       97.46      284.78     48.11
Whole design, 714 ps             53.21      22.50      137.77     3.02
Whole design, 666 ps             5.31       22.50      89.87      3.02
================================ ========== ========== ========== ==========

The worst changed path at 666 ps is ``g_stream[1].u_decision.decision_dropped``
to ``u_regs.decision_drop_count[1]`` (+8.45 ps); the dropped-decision strobes
come 60 to 90 um from the decision inputs, and bit 1 now passes a NOR and an
AND-OR cell. Next are ``update_count[0]`` (+11.25 ps) and ``replay_count[0]``
(+12.35 ps). The design's worst paths are route-9's (``dm1_y_i[10]`` setup,
``dm1_tone[11]`` hold). Sign-off's slack check on the ECO layout (``--only
slack,electrical``): setup +53.08 / +5.18 ps, hold +3.07 ps at FF, both grades
PASS. No path needed a hold cell.

Nets routed
-----------

71 nets changed: 43 of route-9 and 28 new. Global routing already counted the
held wires, which take 10 to 30% of M2 to M7's capacity and 50 to 90% of M2 to
M4's around the spares; the trial's short nets had climbed to M5 to M7 because
both routers prefer the nearly empty upper layers. Each net is now routed in a
layer range set by its pin span (under 10 um M2 to M4, under 20 um M2 to M5,
else M2 to M7), range by range, with every other wire held. No net with a span under 10 um left M4. In all
755.7 um with 1,376 vias before and 1,101.2 um with 1,801 vias after. The
clock leaf ``clknet_leaf_1__019391_`` gains the mode bit's clock pin and is
routed again, the one exception to the frozen clock tree. Lengths in um,
layers from the net's lowest to its highest (from ``metal_eco_changes.tsv``).

============================= ==== ==== ===== ====== ==== ====== ===== ==== ======
Net                           Pins Span Range Before Vias Layers After Vias Layers
============================= ==== ==== ===== ====== ==== ====== ===== ==== ======
``_020330_``                  10   30.3 M2-M7 9.94   20   M1-M4  32.41 38   M1-M6
``_020331_``                  19   29.7 M2-M7 19.34  51   M1-M6  33.20 64   M1-M6
``_020333_``                  10   49.3 M2-M7 33.20  31   M1-M5  62.69 47   M1-M6
``_020767_``                  8    33.1 M2-M7 14.35  25   M1-M5  34.75 32   M1-M5
``_020774_``                  5    9.1  M2-M4 7.96   15   M1-M5  11.65 18   M1-M4
``_020840_``                  2    22.7 M2-M7 25.24  8    M1-M5  22.97 10   M1-M6
``_020868_``                  2    26.2 M2-M7 19.72  10   M1-M5  26.62 8    M1-M5
``_033553_``                  8    89.0 M2-M7 77.78  24   M1-M7  92.11 40   M1-M6
``_034044_``                  11   11.6 M2-M5 5.95   26   M1-M4  13.96 40   M1-M5
``_035724_``                  12   35.4 M2-M7 33.04  37   M1-M7  41.60 53   M1-M6
``_051968_``                  2    1.4  M2-M4 2.20   7    M1-M3  1.25  6    M1-M4
``_051969_``                  17   26.3 M2-M7 10.92  33   M1-M4  32.17 60   M1-M7
``_052021_``                  2    11.2 M2-M5 1.35   3    M1-M3  11.73 8    M1-M5
``_052039_``                  2    6.0  M2-M4 1.19   3    M1-M3  5.88  8    M1-M4
``_062857_``                  2    10.8 M2-M5 1.64   3    M1-M3  10.90 8    M1-M5
``_062881_``                  2    25.7 M2-M7 1.08   3    M1-M3  25.70 10   M1-M6
``_062882_``                  2    19.5 M2-M5 0.83   3    M1-M3  20.05 12   M1-M5
``_062900_``                  2    10.3 M2-M5 1.26   3    M1-M3  10.21 12   M1-M5
``_062930_``                  2    15.6 M2-M5 0.51   5    M1-M3  15.66 8    M1-M5
``clknet_leaf_1__019391_``    35   18.6 M2-M5 37.18  135  M1-M5  37.48 142  M1-M5
``eco1_clear_event``          3    9.4  M2-M4 -      -    -      9.37  10   M1-M4
``eco1_clear_n``              4    21.2 M2-M7 -      -    -      21.40 13   M1-M5
``eco1_clear_replay``         5    14.2 M2-M5 -      -    -      15.43 22   M1-M5
``eco1_clear_replay_n``       18   13.5 M2-M5 -      -    -      21.66 71   M1-M5
``eco1_clear_update``         2    1.5  M2-M4 -      -    -      1.54  6    M1-M4
``eco1_counter_read_n``       4    23.7 M2-M7 -      -    -      24.09 16   M1-M5
``eco1_decision_drop_count0`` 2    24.6 M2-M7 -      -    -      24.84 11   M1-M5
``eco1_decision_drop_count1`` 2    18.6 M2-M5 -      -    -      19.53 13   M1-M5
``eco1_drops_both``           2    24.3 M2-M7 -      -    -      24.90 14   M1-M7
``eco1_drops_odd``            2    18.5 M2-M5 -      -    -      18.55 8    M1-M5
``eco1_id_low``               2    3.9  M2-M4 -      -    -      3.64  6    M1-M4
``eco1_keep_event``           4    26.7 M2-M7 -      -    -      26.76 14   M1-M7
``eco1_keep_replay``          3    25.8 M2-M7 -      -    -      26.33 16   M1-M6
``eco1_keep_update``          3    26.6 M2-M7 -      -    -      26.49 13   M1-M6
``eco1_mode``                 2    4.3  M2-M4 -      -    -      4.28  6    M1-M4
``eco1_mode_held_n``          2    0.4  M2-M4 -      -    -      0.27  2    M1-M2
``eco1_mode_kept``            2    1.0  M2-M4 -      -    -      1.04  6    M1-M4
``eco1_mode_n``               4    33.0 M2-M7 -      -    -      33.27 23   M1-M7
``eco1_mode_next``            2    1.5  M2-M4 -      -    -      1.31  5    M1-M4
``eco1_mode_set_n``           2    25.5 M2-M7 -      -    -      25.96 12   M1-M7
``eco1_overtaken_count0``     2    9.0  M2-M4 -      -    -      8.85  5    M1-M4
``eco1_rdata4``               2    32.8 M2-M7 -      -    -      32.97 8    M1-M5
``eco1_rdata8``               2    18.8 M2-M5 -      -    -      18.91 10   M1-M5
``eco1_read_ok``              2    1.1  M2-M4 -      -    -      1.12  6    M1-M4
``eco1_replay_count0``        2    11.1 M2-M5 -      -    -      11.44 9    M1-M5
``eco1_replay_drop_count0``   2    15.0 M2-M5 -      -    -      15.24 7    M1-M5
``eco1_skip_count0``          2    7.5  M2-M4 -      -    -      7.75  9    M1-M4
``eco1_update_count0``        2    11.1 M2-M5 -      -    -      11.31 7    M1-M5
``net11813``                  6    6.1  M2-M4 3.40   11   M1-M3  7.04  16   M1-M4
``net11815``                  6    19.8 M2-M5 2.57   11   M1-M3  21.88 25   M1-M5
``net12761``                  6    19.3 M2-M5 0.67   7    M1-M3  19.69 20   M1-M5
``net12762``                  7    14.5 M2-M5 31.00  43   M1-M5  15.65 30   M1-M5
``net12763``                  13   8.2  M2-M4 16.30  57   M1-M4  11.89 38   M1-M4
``net13608``                  11   41.9 M2-M7 45.32  35   M1-M7  47.20 54   M1-M6
``net15319``                  4    94.7 M2-M7 87.84  15   M1-M7  96.84 27   M1-M7
``net16366``                  18   14.4 M2-M5 13.75  46   M1-M4  21.63 70   M1-M5
``net2106``                   12   41.8 M2-M7 23.62  31   M1-M5  52.32 69   M1-M7
``net2107``                   26   19.3 M2-M5 29.16  70   M1-M4  34.71 112  M1-M5
``net24326``                  21   20.6 M2-M7 20.07  68   M1-M4  30.05 97   M1-M6
``net24334``                  19   7.7  M2-M4 16.90  57   M1-M4  13.50 58   M1-M4
``net29644``                  4    64.2 M2-M7 55.92  11   M1-M7  65.43 28   M1-M6
``net3882``                   5    6.8  M2-M4 1.08   8    M1-M3  7.40  15   M1-M4
``net3883``                   18   21.6 M2-M7 21.93  44   M1-M5  28.90 86   M1-M7
``net3890``                   7    6.7  M2-M4 2.38   15   M1-M4  7.62  24   M1-M4
``net3897``                   10   20.5 M2-M7 7.79   24   M1-M4  23.01 43   M1-M5
``spare_046_tie_net``         36   5.4  M2-M4 9.91   58   M1-M3  9.08  66   M1-M4
``spare_049_tie_net``         31   5.4  M2-M4 11.10  59   M1-M4  7.96  59   M1-M4
``spare_050_tie_net``         18   6.9  M2-M4 12.99  71   M1-M4  8.49  44   M1-M4
``spare_053_tie_net``         26   5.4  M2-M4 13.59  64   M1-M3  7.64  49   M1-M4
``spare_054_tie_net``         35   5.6  M2-M4 9.80   56   M1-M4  9.12  61   M1-M4
``spare_057_tie_net``         40   6.5  M2-M4 13.90  70   M1-M4  11.16 86   M1-M4
============================= ==== ==== ===== ====== ==== ====== ===== ==== ======

Comparisons
-----------

.. code-block:: text

   header: identical (912 rows, 32 track patterns, die area and grid)
   components: 880739 entries identical
   specialnets: 2 entries identical
   vias: 7 base definitions identical, 0 added
   nets: 115684 in the base, 115712 patched, 115641 held identical, 71 differ
   result: PASS
   base layers: result: PASS, 0 differences on 18 base layers

The saved database carries 4,010 dont_touch marks, as the base does (1,960
spare gates and ties and 98 tie nets protected, 196 spare flops free), checked
in a fresh session. The router found 0 violations on the routed nets and the
rule and antenna checks 0 on the whole layout.

Equivalence
-----------

The direct proof of the ECO's netlist against the patched RTL (``make
equiv-final`` with the patched RTL) ended with no answer three times, after
875, 871 and 817 s of its 900 s budget, with the patched synthesis's stages,
both synthesis's stages and the released ones as hints; about 350 registers
found no partner. ``make eco1-equiv-final`` therefore proves the chain: the
patched synthesis against the patched RTL (43 s) and the ECO's netlist against
the patched synthesis (25 s), both decided. The self-test of the second proof
plants a buffer before ``dm0_credit`` and is found different there (19 s).

Step times
----------

========================= ==========
Step                      Wall time
========================= ==========
Route 71 nets             0m 41.5s
Splice, protect, save     0m 12.0s
DEF comparison            0m 21.8s
GDS merge                 3m 59.0s
Base layer comparison     0m 46.3s
Extraction                2m 09.4s
Timing, 4 runs            1m 06.3s
Total                     9m 16.3s
========================= ==========

Not checked here
----------------

- The sum check of ``test=read_clear`` reliably catches a lost event only for
  the dropped decisions and the skipped symbols. A copy of the patched RTL
  that drops an update at a read passed it, because single updates, replay
  starts, dropped requests and overtakes meet a read only by chance.
- ``update0`` joins the update strobe's branch ``net13608``, which also feeds
  the replay controller; its paths are timed above, but the net is rerouted.
