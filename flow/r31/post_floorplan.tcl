# ------------------------------------------------------------------
# post_floorplan.tcl  Test flops opened to the scan swap, then 3.0's
# ------------------------------------------------------------------

# The scan swap makes every flop anew, which a cell under dont_touch
# refuses. Once they are scan flops on scan_en, nothing removes them.
source flow/r31/test_logic.tcl
unlock_test_flops
source flow/r30/post_floorplan.tcl
