# ------------------------------------------------------------------
# global_routed.tcl  Repair buffers' regions and overflow after global routing
# ------------------------------------------------------------------

source flow/connect_supplies.tcl

# Repair at global routing adds buffers that join no region before
# the flow legalizes them, so they are given their region here and
# placed and routed again where they moved.
global_route -start_incremental
source flow/domains.tcl
detailed_placement
set congestion_file $::env(REPORTS_DIR)/congestion_routed.rpt
file delete -force $congestion_file
source flow/overflow.tcl
clear_overflow_markers
global_route -end_incremental -congestion_report_file $congestion_file

source flow/region_check.tcl

source flow/counts.tcl
report_counts "global routing"

# ==================================================================
# Overflow
# ==================================================================

stop_on_overflow $congestion_file
