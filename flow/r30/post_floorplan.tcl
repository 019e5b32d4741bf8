# ------------------------------------------------------------------
# post_floorplan.tcl  Release 1.0's floorplan hooks around kept cells
# ------------------------------------------------------------------

# The scan swap makes each spare flop anew, and the new cell takes
# dont_touch again once the hooks are done.
source flow/r30/spares.tcl
unlock_spares
source flow/post_floorplan.tcl
lock_spares
