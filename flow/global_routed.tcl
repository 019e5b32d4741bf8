# ------------------------------------------------------------------
# global_routed.tcl  Regions of repair buffers after global routing
# ------------------------------------------------------------------

source flow/connect_supplies.tcl

# Repair at global routing adds buffers that join no region before
# the flow legalizes them, so they are given their region here and
# placed and routed again where they moved.
global_route -start_incremental
source flow/domains.tcl
detailed_placement
global_route -end_incremental

source flow/region_check.tcl

source flow/counts.tcl
report_counts "global routing"
