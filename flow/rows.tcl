# ------------------------------------------------------------------
# rows.tcl  Rows cut around the macros
# ------------------------------------------------------------------

# The kit has no tap cells. Rows are cut a side gap around each
# macro, so that no narrow row piece is left between two macros,
# where its rails would meet no strap.
cut_rows -halo_width_x $::env(FP_SIDE_GAP) -halo_width_y $::env(FP_SIDE_GAP) \
    -row_min_width 40
