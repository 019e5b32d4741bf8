# ------------------------------------------------------------------
# cts.tcl  Free branch balance, SRAM clock advance and repair
# ------------------------------------------------------------------

source flow/r30/spares.tcl
lock_spares
source flow/r30/free_branch.tcl

# Release 2.0's margins on the SRAM clock advance (100 ps slow, 60 ps
# fast), set as release 1.0's script writes its own targets
trace add variable advance_target write {apply {{name index operation} {
    upvar 1 $name target
    set target [dict create slow 0.80 fast 0.36]
}}}

# The free branch is balanced once the advance's delay cells stand,
# since they move the mean of dsp_clk, and before the repair, which
# must see the final tree. Release 1.0's script runs both steps in
# one, so its repair call is wrapped.
rename repair_timing_helper repair_timing_helper_after_balance
proc repair_timing_helper {args} {
    balance_free_branch
    repair_timing_helper_after_balance {*}$args
}

source flow/cts.tcl

rename repair_timing_helper {}
rename repair_timing_helper_after_balance repair_timing_helper
trace remove variable advance_target write [lindex [trace info variable advance_target] 0 1]

estimate_parasitics -placement
report_port_spread dsp_clk
report_port_spread hclk
report_gate_roots
