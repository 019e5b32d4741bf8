# ------------------------------------------------------------------
# edits.tcl  Spare cell connections of release 2.1
# ------------------------------------------------------------------

# Each line moves one pin from the net it is on in the final 2.0
# layout to its 2.1 net. Nets named _NNNNNN_ come from synthesis and
# tie_lo_N_net from the layout's tie step, as in the 2.0 layout whose
# 6_final.def has the sha256 cbebd5633bb13686388ebf4e044b5d2ca1c894f4
# 472525debf1f14c9e6956130. The list stops at the first pin that does
# not fit another layout.

# Three kinds of 2.0 flop are stored inverted, since their reset value
# is 1 and the kit's flops reset to 0: channel_state[1] (_000005_), the
# answer synchronizers and SW's request synchronizer (_000010_).

# ==================================================================
# cmd_busy in SW, cluster 29 beside the command receiver
# ==================================================================

# cmd_busy <= cmd_req_sync | cmd_accepted[0] | cmd_accepted[1] | cmd_accepted[2]
# _002770_ is cmd_req_sync, the inverter after the synchronizer.
pin {u_sw.g_spare[29].u_spare.g_nor2_0.u_nor2_0/A}      tie_lo_156_net {u_sw.u_cmd_rx.cmd_accepted[0]}
pin {u_sw.g_spare[29].u_spare.g_nor2_0.u_nor2_0/B}      tie_lo_156_net _002770_
pin {u_sw.g_spare[29].u_spare.g_nor2_1.u_nor2_1/A}      tie_lo_156_net {u_sw.u_cmd_rx.cmd_accepted[1]}
pin {u_sw.g_spare[29].u_spare.g_nor2_1.u_nor2_1/B}      tie_lo_156_net {u_sw.u_cmd_rx.cmd_accepted[2]}
pin {u_sw.g_spare[29].u_spare.g_nand2_0.u_nand2_0/A}    tie_lo_156_net _002450_
pin {u_sw.g_spare[29].u_spare.g_nand2_0.u_nand2_0/B}    tie_lo_153_net _007006_
pin {u_sw.g_spare[29].u_spare.g_ff_dsp_0.u_ff_dsp_0/D}  tie_lo_154_net _006975_

# ==================================================================
# Clamp and synchronizer of cmd_busy, AON cluster 8
# ==================================================================

# cmd_busy (_000997_) and the status clamp enable through the
# cluster's tap. The synchronizer's first stage is ff_hclk_1, whose Q
# already feeds ff_hclk_0 on the scan chain, so that it drives the
# second stage and nothing else.
pin {u_aon.g_spare[8].u_spare.g_and2.u_and2/A}           tie_lo_32_net _000997_
pin {u_aon.g_spare[8].u_spare.g_and2.u_and2/B}           tie_lo_32_net _022129_
pin {u_aon.g_spare[8].u_spare.g_ff_hclk_1.u_ff_hclk_1/D} tie_lo_30_net _005273_
pin {u_aon.g_spare[8].u_spare.g_ff_hclk_0.u_ff_hclk_0/D} tie_lo_30_net _000960_

# ==================================================================
# Next state of the command channel, AON cluster 7
# ==================================================================

# n1' = n1 | s1 & (cmd_busy_sync | s0), stored inverted:
#   _007023_ = s1, _001752_ = ~(s1 & (cmd_busy_sync | s0)),
#   _001679_ = ~n1 & _001752_, where _017347_ is ~n1 of release 2.0
pin {u_aon.g_spare[7].u_spare.g_inv_1.u_inv_1/A}         tie_lo_29_net _000005_
pin {u_aon.g_spare[7].u_spare.g_o21ai.u_o21ai/A1}        tie_lo_28_net _001101_
pin {u_aon.g_spare[7].u_spare.g_o21ai.u_o21ai/A2}        tie_lo_28_net {u_aon.u_ahb_regs.channel_state[0]}
pin {u_aon.g_spare[7].u_spare.g_o21ai.u_o21ai/B1}        tie_lo_28_net _007023_
pin {u_aon.g_spare[7].u_spare.g_and2.u_and2/A}           tie_lo_28_net _017347_
pin {u_aon.g_spare[7].u_spare.g_and2.u_and2/B}           tie_lo_28_net _001752_

# n0' = s1 & s0 ? ~cmd_busy_sync & link : n0 | channel_abort
#   _009142_ = ~link, _025628_ = n0, _017346_ = channel_abort,
#   _001528_ = ~cmd_busy_sync & link, _002407_ = n0 | channel_abort,
#   _001515_ = ~(s1 & s0), the MUX2's select, so A0 is taken in WITHDRAWN
pin {u_aon.g_spare[7].u_spare.g_nor2_0.u_nor2_0/A}       tie_lo_29_net _001101_
pin {u_aon.g_spare[7].u_spare.g_nor2_0.u_nor2_0/B}       tie_lo_29_net _009142_
pin {u_aon.g_spare[7].u_spare.g_nor2_1.u_nor2_1/A}       tie_lo_29_net _025628_
pin {u_aon.g_spare[7].u_spare.g_nor2_1.u_nor2_1/B}       tie_lo_29_net _017346_
pin {u_aon.g_spare[7].u_spare.g_inv_4.u_inv_4/A}         tie_lo_27_net _001543_
pin {u_aon.g_spare[7].u_spare.g_nand2_0.u_nand2_0/A}     tie_lo_29_net _007023_
pin {u_aon.g_spare[7].u_spare.g_nand2_0.u_nand2_0/B}     tie_lo_28_net {u_aon.u_ahb_regs.channel_state[0]}
pin {u_aon.g_spare[7].u_spare.g_mux2.u_mux2/S}           tie_lo_26_net _001515_
pin {u_aon.g_spare[7].u_spare.g_mux2.u_mux2/A0}          tie_lo_27_net _001528_
pin {u_aon.g_spare[7].u_spare.g_mux2.u_mux2/A1}          tie_lo_27_net _002407_

# The channel's flops take the new next state, and cmd_req is bit 0
# of it. The 2.0 gate of cmd_req (_071917_) keeps its net, now
# without a load.
pin {u_aon.u_ahb_regs.channel_state[1]$_DFF_PN1_/D}      _017347_ _001679_
pin {u_aon.u_ahb_regs.channel_state[0]$_DFF_PN0_/D}      _025628_ _005224_
pin {u_aon.u_ahb_regs.cmd_req$_DFF_PN0_/D}               _025643_ _005224_

# ==================================================================
# Revision 0x21: ID bit 8 from its high tie
# ==================================================================

# Not an edit of this list. After routing, flow/r21/id_switch.tcl
# moves bit 0 of the revision (_002908_) from its low tie to its high
# tie on Metal2 alone, and the low tie takes the high tie's open net
# (_001604_).
