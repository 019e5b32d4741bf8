# ------------------------------------------------------------------
# cts_start.tcl  Spare flops opened to the clock tree
# ------------------------------------------------------------------

# The tree builder moves every clock pin onto a leaf net, so the
# spares leave dont_touch for the build and take it again after it.
source flow/r20/spares.tcl
unlock_spares
