# ------------------------------------------------------------------
# wrong_edits.tcl  Trial change with one wire wrong on purpose
# ------------------------------------------------------------------

# The AND2 takes the read gate's other input (_008956_) in place of
# _008958_, so equivalence must reject this list. Otherwise it equals
# edits.tcl.
#
# STATUS bit 13 reads a register of CTRL.ENABLE xor CTRL.PROFILE, built
# of the spares of AON cluster 0. The read gate of hrdata[13] is
# ~((A1 & A2) | ~read_phase), so the new term enters as a third input
# of its AND: A1 becomes _008958_ & ~(status_select & trial).
# Nets named _NNNNNN_ are those of the netlist with the sha256 given
# in the trial's run record.

# ==================================================================
# Register
# ==================================================================

net r21_trial_next
net r21_trial_q

pin {u_aon.g_spare[0].u_spare.g_xor2.u_xor2/A}             _048245_ u_aon.u_ahb_regs.ctrl_enable
pin {u_aon.g_spare[0].u_spare.g_xor2.u_xor2/B}             _048245_ u_aon.u_ahb_regs.ctrl_profile
pin {u_aon.g_spare[0].u_spare.g_xor2.u_xor2/X}             _002670_ r21_trial_next
pin {u_aon.g_spare[0].u_spare.g_ff_hclk_0.u_ff_hclk_0/D}   _048245_ r21_trial_next
pin {u_aon.g_spare[0].u_spare.g_ff_hclk_0.u_ff_hclk_0/Q}   _001064_ r21_trial_q

# ==================================================================
# Read path of STATUS bit 13
# ==================================================================

net r21_trial_term
net r21_trial_status13

# _009370_ is the STATUS select, as at the NAND2 that reads cmd_lost
pin {u_aon.g_spare[0].u_spare.g_nand2_0.u_nand2_0/A}       _048245_ _009370_
pin {u_aon.g_spare[0].u_spare.g_nand2_0.u_nand2_0/B}       _048245_ r21_trial_q
pin {u_aon.g_spare[0].u_spare.g_nand2_0.u_nand2_0/Y}       _006316_ r21_trial_term
pin {u_aon.g_spare[0].u_spare.g_and2.u_and2/A}             _048245_ _008956_
pin {u_aon.g_spare[0].u_spare.g_and2.u_and2/B}             _048245_ r21_trial_term
pin {u_aon.g_spare[0].u_spare.g_and2.u_and2/X}             _006610_ r21_trial_status13
pin _055312_/A1                                            _008958_ r21_trial_status13
