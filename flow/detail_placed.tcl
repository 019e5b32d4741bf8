# ------------------------------------------------------------------
# detail_placed.tcl  Checks and DEF of the legal placement
# ------------------------------------------------------------------

source flow/region_check.tcl

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
