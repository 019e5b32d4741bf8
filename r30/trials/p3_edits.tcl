# ------------------------------------------------------------------
# p3_edits.tcl  AON dsp_clk spare flop in the root gate's enable
# ------------------------------------------------------------------

# The spare flop becomes a third stage after u_root_sync, and every
# functional load of u_root_sync.q (the enable term of the root gate
# and the hclk synchronizer u_root_on_sync) moves to its output. The
# spare takes the stream gate's reset, which gate_request_n asserts at
# once, so a supply fault or the stop timeout still closes the root
# gate with no dsp_clk edge. Its group gate is switched to the high
# tie on Metal2 by flow/r30/trial_switch.tcl after routing.

# ==================================================================
# Third stage of the root gate's enable
# ==================================================================

join  {u_aon.g_dsp_spare[1].u_spare.g_ff[6].g_drive_2.u_ff/D} {u_aon.u_root_sync.q$_DFF_PP0_/Q}
loads {u_aon.u_root_sync.q$_DFF_PP0_/Q}                      {u_aon.g_dsp_spare[1].u_spare.g_ff[6].g_drive_2.u_ff/Q}
