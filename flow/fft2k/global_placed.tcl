# ------------------------------------------------------------------
# global_placed.tcl  Release 3.1's steps after global placement
# ------------------------------------------------------------------

source flow/fft2k/redirect.tcl
source flow/r31/global_placed.tcl
