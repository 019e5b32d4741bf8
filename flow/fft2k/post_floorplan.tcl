# ------------------------------------------------------------------
# post_floorplan.tcl  Floorplan hooks of release 3.1 on the 2K geometry
# ------------------------------------------------------------------

source flow/fft2k/redirect.tcl
source flow/r31/post_floorplan.tcl
