# ECO 1: counters that clear on read, on the spare cells of release 1.4 (layout route-9)
# Every term takes its reset, strobes and events from nets of the register file's own logic, and a moved
# load changes from another counter register's clear branch to its own register's branch.

# Inverters below the shared clear, freed for their register's K-polarity branch
net eco1_clear_update
net eco1_clear_event
connect _127504_/Y eco1_clear_update
connect rebuffer12777/Y eco1_clear_event

# Read-to-clear bit: a spare flop on the register file's gated configuration clock, written with CONTROL
# bit 4 and cleared by the core reset (the clock gate is enabled by writes and by the reset)
use spare_053_flop_1 as mode
net eco1_mode_n
use spare_053_nor_0 as mode_kept
net eco1_mode_kept
use spare_053_nand_0 as mode_held_n
net eco1_mode_held_n
use spare_050_nand_1 as mode_set_n
net eco1_mode_set_n
use spare_053_nand_1 as mode_next
net eco1_mode_next
use spare_054_inv1_0 as mode_true
net eco1_mode
connect mode/D eco1_mode_next
connect mode/CLK clknet_leaf_1__019391_
connect mode/QN eco1_mode_n
connect mode_kept/A _020333_
connect mode_kept/B eco1_mode_n
connect mode_kept/Y eco1_mode_kept
connect mode_held_n/A eco1_mode_kept
connect mode_held_n/B net2107
connect mode_held_n/Y eco1_mode_held_n
connect mode_set_n/A _020333_
connect mode_set_n/B _035724_
connect mode_set_n/Y eco1_mode_set_n
connect mode_next/A eco1_mode_set_n
connect mode_next/B eco1_mode_held_n
connect mode_next/Y eco1_mode_next
connect mode_true/A eco1_mode_n
connect mode_true/Y eco1_mode

# Read data: CONTROL bit 4, and the metal revision 0x01 in ID bits 15:8
use spare_054_ao_1 as read4
net eco1_rdata4
use spare_046_oa_1 as id_low
net eco1_id_low
use spare_046_ao_1 as read8
net eco1_rdata8
connect read4/A1 _020333_
connect read4/A2 eco1_mode
connect read4/B _020840_
connect read4/Y eco1_rdata4
connect _099918_/A2 eco1_rdata4
connect id_low/A1 _020330_
connect id_low/A2 _020330_
connect id_low/B _020767_
connect id_low/Y eco1_id_low
connect read8/A1 eco1_id_low
connect read8/A2 _020331_
connect read8/B _020868_
connect read8/Y eco1_rdata8
connect _099946_/A1 eco1_rdata8

# Counter read strobe, low for a read while the bit is set
use spare_050_nor_0 as read_ok
net eco1_read_ok
use spare_050_nand_0 as read_n
net eco1_counter_read_n
connect read_ok/A net3883
connect read_ok/B eco1_mode_n
connect read_ok/Y eco1_read_ok
connect read_n/A net3882
connect read_n/B eco1_read_ok
connect read_n/Y eco1_counter_read_n

# One clear per counter register, the shared clear or a read of that register, low where the branch is
# inverted. The two inverters below the shared clear now restore the K polarity of their own register.
use spare_050_inv4_0 as clear_n
net eco1_clear_n
use spare_050_oa_1 as clear_update_n
use spare_050_oa_0 as clear_replay_n
net eco1_clear_replay_n
use spare_049_oa_1 as clear_event_n
use spare_050_inv4_1 as clear_replay
net eco1_clear_replay
connect clear_n/A _051968_
connect clear_n/Y eco1_clear_n
connect clear_update_n/A1 eco1_counter_read_n
connect clear_update_n/A2 net11813
connect clear_update_n/B eco1_clear_n
connect clear_update_n/Y _051969_
connect _127504_/A _051969_
connect clear_replay_n/A1 eco1_counter_read_n
connect clear_replay_n/A2 _020774_
connect clear_replay_n/B eco1_clear_n
connect clear_replay_n/Y eco1_clear_replay_n
connect fanout24350/A eco1_clear_replay_n
connect _137473_/B eco1_clear_replay_n
connect _137474_/B eco1_clear_replay_n
connect _137476_/B eco1_clear_replay_n
connect _137479_/B eco1_clear_replay_n
connect _137480_/D eco1_clear_replay_n
connect _137482_/B eco1_clear_replay_n
connect _137486_/B eco1_clear_replay_n
connect _137488_/A2 eco1_clear_replay_n
connect _137489_/B eco1_clear_replay_n
connect _137465_/A2 eco1_clear_replay_n
connect _137466_/A1 eco1_clear_replay_n
connect _137467_/A2 eco1_clear_replay_n
connect _137468_/A2 eco1_clear_replay_n
connect _137469_/A2 eco1_clear_replay_n
connect clear_event_n/A1 eco1_counter_read_n
connect clear_event_n/A2 net11815
connect clear_event_n/B eco1_clear_n
connect clear_event_n/Y net12761
connect rebuffer12777/A net12761
connect clear_replay/A eco1_clear_replay_n
connect clear_replay/Y eco1_clear_replay
connect _137463_/C eco1_clear_replay
connect _137485_/A eco1_clear_replay
connect _137491_/C eco1_clear_replay
connect _145662_/A eco1_clear_replay

# The same clears without the core reset
use spare_053_nor_1 as keep_update
net eco1_keep_update
use spare_050_nor_1 as keep_replay
net eco1_keep_replay
use spare_049_nor_1 as keep_event
net eco1_keep_event
connect keep_update/A _051969_
connect keep_update/B net2106
connect keep_update/Y eco1_keep_update
connect keep_replay/A eco1_clear_replay_n
connect keep_replay/B net2106
connect keep_replay/Y eco1_keep_replay
connect keep_event/A net12761
connect keep_event/B net2106
connect keep_event/Y eco1_keep_event

# Bit 0 of each counter, and bit 1 of the dropped decisions, take the cycle's events when cleared
use spare_053_ao_0 as update0
net eco1_update_count0
use spare_050_ao_1 as skip0
net eco1_skip_count0
use spare_050_ao_0 as replay0
net eco1_replay_count0
use spare_054_ao_0 as replay_drop0
net eco1_replay_drop_count0
use spare_049_ao_0 as overtaken0
net eco1_overtaken_count0
use spare_050_xor_1 as drop_one
net eco1_drops_odd
use spare_057_nor_0 as drop_two
net eco1_drops_both
use spare_049_ao_1 as decision_drop0
net eco1_decision_drop_count0
use spare_053_ao_1 as decision_drop1
net eco1_decision_drop_count1
connect update0/A1 eco1_keep_update
connect update0/A2 net13608
connect update0/B _052021_
connect update0/Y eco1_update_count0
connect u_regs.update_count\[0\]$_DFFE_PP_/D eco1_update_count0
connect skip0/A1 eco1_keep_update
connect skip0/A2 net3890
connect skip0/B _052039_
connect skip0/Y eco1_skip_count0
connect u_regs.skip_count\[0\]$_DFFE_PP_/D eco1_skip_count0
connect replay0/A1 eco1_keep_replay
connect replay0/A2 _034044_
connect replay0/B _062900_
connect replay0/Y eco1_replay_count0
connect u_regs.replay_count\[0\]$_DFFE_PP_/D eco1_replay_count0
connect replay_drop0/A1 eco1_keep_replay
connect replay_drop0/A2 net3897
connect replay_drop0/B _062930_
connect replay_drop0/Y eco1_replay_drop_count0
connect u_regs.replay_drop_count\[0\]$_DFFE_PP_/D eco1_replay_drop_count0
connect overtaken0/A1 eco1_keep_event
connect overtaken0/A2 _033553_
connect overtaken0/B _062857_
connect overtaken0/Y eco1_overtaken_count0
connect u_regs.overtaken_count\[0\]$_DFFE_PP_/D eco1_overtaken_count0
connect drop_one/A net15319
connect drop_one/B net29644
connect drop_one/Y eco1_drops_odd
connect drop_two/A net15319
connect drop_two/B net29644
connect drop_two/Y eco1_drops_both
connect decision_drop0/A1 eco1_keep_event
connect decision_drop0/A2 eco1_drops_odd
connect decision_drop0/B _062881_
connect decision_drop0/Y eco1_decision_drop_count0
connect u_regs.decision_drop_count\[0\]$_DFF_P_/D eco1_decision_drop_count0
connect decision_drop1/A1 eco1_keep_event
connect decision_drop1/A2 eco1_drops_both
connect decision_drop1/B _062882_
connect decision_drop1/Y eco1_decision_drop_count1
connect u_regs.decision_drop_count\[1\]$_DFF_P_/D eco1_decision_drop_count1

# K-polarity loads of the update register behind rebuffer12778
connect rebuffer12778/A eco1_clear_update

# K-polarity loads of the event register
connect _137375_/B1 eco1_clear_event
connect remap30234/C eco1_clear_event

# Dropped decision loads onto the event register's inverted branch
connect _137448_/C1 net24326
connect _137449_/C net24326
connect _137450_/B net24326
connect _137451_/C1 net24326
connect _137452_/B net24326
connect _137453_/B net24326
connect _137454_/C1 net24326
connect _137455_/C net24326
connect _137456_/C1 net24326
connect _137457_/B net24326
connect _137458_/C1 net24326
connect _137459_/C net24326
connect _137462_/B net24326
connect _137446_/B net24326
connect _137447_/C1 net24326

# Update count loads onto the update register's inverted branch
connect _127556_/A2 net16366
connect _127557_/A3 net16366
connect _127558_/A3 net16366
connect _127559_/A3 net16366
connect _127560_/A3 net16366
connect _127563_/B net16366
connect _127564_/B net16366
connect _127567_/B net16366
connect _127568_/A net16366
connect _127570_/C net16366
connect _146542_/B net16366
connect _146543_/B net16366
connect _146544_/A1 net16366
connect _146544_/B1 net16366
