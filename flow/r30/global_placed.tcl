# ------------------------------------------------------------------
# global_placed.tcl  Port buffers with spares at chain ends
# ------------------------------------------------------------------

# A spare flop can open or close a scan chain, and its port then
# gets a buffer like any other, so the kept cells are open for the
# step.
source flow/r30/spares.tcl
unlock_spares
source flow/global_placed.tcl
lock_spares
