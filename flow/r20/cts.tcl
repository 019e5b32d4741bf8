# ------------------------------------------------------------------
# cts.tcl  Spares locked again, then release 1.0's clock tree steps
# ------------------------------------------------------------------

source flow/r20/spares.tcl
lock_spares
source flow/cts.tcl
