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
global_route -end_incremental -congestion_report_file $congestion_file

source flow/region_check.tcl

source flow/counts.tcl
report_counts "global routing"

# ==================================================================
# Overflow
# ==================================================================

# Each gcell edge over the adjusted capacity is listed in the report,
# which is left unwritten when there is none.
set edges    0
set overflow 0
if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    foreach {- tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr edges
        incr overflow $tracks
    }
    close $report
}
puts "Global route: $edges gcell edges over capacity by $overflow tracks"
