# ------------------------------------------------------------------
# detail_placed.tcl  Checks and DEF of the legal placement
# ------------------------------------------------------------------

source flow/region_check.tcl

source flow/counts.tcl
report_counts "detailed placement"

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
