# ------------------------------------------------------------------
# floorplan.tcl  Release 3.0's kept cells, and the test logic
# ------------------------------------------------------------------

# The test flops have no load until the chains are stitched, so the
# floorplan's removal of logic without loads would take them and
# their trees. Both are put under dont_touch first.
source flow/r30/floorplan.tcl
source flow/r31/test_logic.tcl
lassign [lock_test_logic] gates flops cells
if {$gates == 0 || $flops == 0 || $cells == 0} {
    error "r31 floorplan: $gates test gates, $flops test flops and $cells observation cells found"
}
puts "Test logic: $gates gates on test_mode, $flops flops below them, $cells observation cells under dont_touch"
