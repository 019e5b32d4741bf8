# ------------------------------------------------------------------
# cts.tcl  Gate repeaters lowered, free branch, advance, repair, taps
# ------------------------------------------------------------------

source flow/r30/spares.tcl
lock_spares
source flow/r31/free_branch.tcl
source flow/r31/gate_roots.tcl
source flow/r31/test_logic.tcl

# The repeaters move before anything reads the tree's latencies. The
# root and free gates are left to the free branch's own balance.
lassign [lower_gate_repeaters [root_gate_cells]] gates moved
puts "Clock gates: $moved repeaters above $gates gates moved below them,\
      $::gate_roots::kept inverters kept above for the clock's sense"
report_gate_roots

# Release 2.0's margins on the SRAM clock advance (100 ps slow, 60 ps
# fast), set as release 1.0's script writes its own targets
trace add variable advance_target write {apply {{name index operation} {
    upvar 1 $name target
    set target [dict create slow 0.80 fast 0.36]
}}}

# The free branch is balanced once the advance's delay cells stand,
# since they move the mean of dsp_clk, and before the repair, which
# must see the final tree. The observation taps follow the hold
# buffers right after the repair. Release 1.0's script runs these
# steps in one, so its repair call is wrapped.
rename repair_timing_helper repair_timing_helper_after_balance
proc repair_timing_helper {args} {
    balance_free_branch
    repair_timing_helper_after_balance {*}$args
    report_tap_move "the clock tree's repair"
}

source flow/cts.tcl

rename repair_timing_helper {}
rename repair_timing_helper_after_balance repair_timing_helper
trace remove variable advance_target write [lindex [trace info variable advance_target] 0 1]

estimate_parasitics -placement
report_port_spread dsp_clk
report_port_spread hclk
report_gate_roots
