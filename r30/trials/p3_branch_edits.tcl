# ------------------------------------------------------------------
# p3_branch_edits.tcl  The P3 change with its spare behind the root gate
# ------------------------------------------------------------------

# The change of p3_edits.tcl, with the spare group's gate moved to
# the gated clock sw_clk, where the dsp_clk spares sat before the
# review. It is applied to the netlist alone, and its power-up must
# fail: the closed root gate stops the spare stage, which then holds
# the gate closed.

join  {u_aon.g_dsp_spare[1].u_spare.g_ff[6].g_drive_2.u_ff/D} {u_aon.u_root_sync.q$_DFF_PP0_/Q}
loads {u_aon.u_root_sync.q$_DFF_PP0_/Q}                      {u_aon.g_dsp_spare[1].u_spare.g_ff[6].g_drive_2.u_ff/Q}

# The tie swap of flow/r30/trial_switch.tcl, as a connection
join  {u_aon.g_dsp_spare[1].u_spare.u_gate.u_cell/GATE}     {u_aon.g_dsp_spare[1].u_spare.u_gate_tie_hi/L_HI}

# Spare gate on the root gate's output
join  {u_aon.g_dsp_spare[1].u_spare.u_gate.u_cell/CLK}      {u_aon.u_root_gate.u_cell/GCLK}
