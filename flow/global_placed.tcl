# ------------------------------------------------------------------
# global_placed.tcl  Port buffers and checks after global placement
# ------------------------------------------------------------------

# The flow strips buffers before its timing-driven placement, so the
# port buffers are added after it.
buffer_ports

source flow/domains.tcl
source flow/checks.tcl

source flow/counts.tcl
report_counts "global placement"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
