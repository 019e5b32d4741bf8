# ------------------------------------------------------------------
# cts_start.tcl  Spares and root gates opened to the clock tree
# ------------------------------------------------------------------

# The tree builder moves every clock pin onto a leaf net, so the kept
# cells leave dont_touch for the build and take it again after it.
source flow/r30/spares.tcl
unlock_spares
