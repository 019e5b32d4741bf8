# ------------------------------------------------------------------
# scan_stitch.tcl  Chains stitched with the spare flops among them
# ------------------------------------------------------------------

source flow/r20/spares.tcl
unlock_spares
source flow/scan_stitch.tcl
lock_spares
