# ------------------------------------------------------------------
# post_pdn.tcl  Supply pins, 2K spare grid, clock entry
# ------------------------------------------------------------------

source flow/fft2k/redirect.tcl
source flow/r31/post_pdn.tcl
