# ------------------------------------------------------------------
# power_grid.tcl  Full part's supply grids on the 2K geometry
# ------------------------------------------------------------------

source flow/fft2k/redirect.tcl
source flow/power_grid.tcl
