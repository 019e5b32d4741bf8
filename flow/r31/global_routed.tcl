# ------------------------------------------------------------------
# global_routed.tcl  Observation taps after repair, then 3.0's steps
# ------------------------------------------------------------------

# Repair at global routing puts further hold buffers in front of the
# macros, so the taps follow them, in a route session of their own.
source flow/r31/test_logic.tcl
global_route -start_incremental
report_tap_move "global routing's repair"
global_route -end_incremental

source flow/r30/global_routed.tcl
